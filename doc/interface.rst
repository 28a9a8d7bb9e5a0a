Glasgow-QE interface
====================

Glasgow-QE computes the Shplonk quotient h and the opening witness W of up to
32 polynomials over the BN254 scalar field. It sits on two stream chains that
run west to east through a row of eight instances. The command chain brings
configuration and coefficients, the result chain carries coefficients of h and
W and status reports back to the row's sink. This page is what the ports and
packets do, fully enough to build a testbench from.

All field elements are 256-bit integers in Montgomery form (R = 2^256) and
fully reduced, below q::

   q = 0x30644e72e131a029b85045b68181585d2833e84879b9709143e1f593f0000001

The Montgomery product of a and b is ``mont(a, b) = a * b * R^-1 mod q``. One
in Montgomery form is ``R mod q``.

Ports
-----

Every chain and credit port has a register at the pin. The west pins of
instance k+1 abut the east pins of instance k.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - the only clock, 690 ps in ``func``, 10 ns in ``shift``
   * - ``rst``
     - in
     - 1
     - south
     - synchronous reset, active high
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in ``func``
   * - ``cmd_in_valid``
     - in
     - 1
     - west
     - a command packet is on ``cmd_in_header`` and ``cmd_in_payload``
   * - ``cmd_in_header``
     - in
     - 16
     - west
     - packet header
   * - ``cmd_in_payload``
     - in
     - 256
     - west
     - packet payload
   * - ``cmd_in_credit``
     - out
     - 1
     - west
     - one pulse for each freed command ingress entry
   * - ``cmd_out_valid``
     - out
     - 1
     - east
     - twin of ``cmd_in_valid``
   * - ``cmd_out_header``
     - out
     - 16
     - east
     - twin of ``cmd_in_header``
   * - ``cmd_out_payload``
     - out
     - 256
     - east
     - twin of ``cmd_in_payload``
   * - ``cmd_out_credit``
     - in
     - 1
     - east
     - credit pulses from the east neighbor
   * - ``res_in_valid``, ``res_in_header``, ``res_in_payload``, ``res_in_credit``
     - as cmd
     - 1, 16, 256, 1
     - west
     - result chain, as the command chain
   * - ``res_out_valid``, ``res_out_header``, ``res_out_payload``, ``res_out_credit``
     - as cmd
     - 1, 16, 256, 1
     - east
     - result chain, as the command chain
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs

A packet is one beat: valid high for one cycle with its header and payload.
While ``scan_en`` is low, ``scan_out`` carries the last flop of each chain and
is data: it is not defined, and may be unknown after reset.
The east port registers load only with a packet, so ``*_out_header`` and
``*_out_payload`` hold their last packet's value while ``*_out_valid`` is low.
Credit outputs are high for one cycle per credit.

Packet header
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:12
     - type
   * - 11:8
     - address: the destination instance on the command chain, the source
       instance on the result chain
   * - 7:0
     - index, whose meaning depends on the type

Command packets
~~~~~~~~~~~~~~~

Only an addressed packet whose address equals the instance number is taken.
An instance has no number after reset and takes no addressed packet until it
is enumerated. Other packets are forwarded unchanged, except as noted.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - index
     - payload
     - action
   * - 0
     - ``LINK_INIT``
     - 0, address 0
     - 0
     - taken by the next west port register and never forwarded; sent on both
       chains (see Link initialization)
   * - 1
     - ``ENUM``
     - number n
     - 0
     - the instance takes n[3:0] as its number and forwards ``ENUM`` with
       index n+1 (mod 256)
   * - 2
     - ``BATCH``
     - 0
     - [5:0] P, the number of polynomials (1 to 32); [10:8] NT, the number of
       points in T (1 to 4); [31:16] NB, from 1 to 16,384, with N = 256 NB
       the padded length
     - starts a batch
   * - 3
     - ``POINT``
     - [3] kind; [1:0] j for a point, [2:0] pair for a weight
     - t_j when kind is 0; when kind is 1, the weight 1 / (t_a - t_b) of the
       pair (a, b) = (1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2) for pair
       0 to 5
     - loads a point or a pair weight
   * - 4
     - ``MASK``
     - p
     - [3:0] the mask of S_p, a nonzero subset of the NT points
     - loads S_p
   * - 5
     - ``EVAL``
     - [6:2] p, [1:0] j
     - the claimed evaluation f_p(t_j)
     - loads one evaluation; needed for each j in S_p
   * - 6
     - ``SETUP_GO``
     - 0
     - 0
     - starts the remainder computation
   * - 7
     - ``CHUNK_HEAD``
     - 0
     - [1:0] kind (0 quotient, 1 linearization, 2 h); [6:4] group g;
       [31:16] range r
     - binds the next chunk to a free coefficient half
   * - 8
     - ``POWER``
     - k (0 to 3)
     - gamma^(4g+k)
     - power k of the chunk's group, quotient chunks only
   * - 9
     - ``COEF``
     - entry e
     - one coefficient
     - written to entry e of the bound half
   * - 10
     - ``Z``
     - 0
     - z
     - loads z
   * - 11
     - ``LPOWER``
     - [4:2] g, [1:0] k
     - gamma^(4g+k)
     - power for the linearization scalars of group g

Types 12 to 15 on the command chain are forwarded and never taken.

Result packets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - type
     - name
     - index
     - payload
   * - 0
     - ``LINK_INIT``
     - 0, address 0
     - 0
   * - 12
     - ``HCOEF``
     - position mod 256
     - coefficient of h
   * - 13
     - ``WCOEF``
     - position mod 256
     - coefficient of W
   * - 14
     - ``STATUS``
     - code
     - see Status reports

Instances forward every result packet except ``LINK_INIT`` unchanged.

Batch
-----

A batch opens the P polynomials f_p (p < P), each of N = 256 NB coefficients,
on subsets S_p of the points T = {t_0 .. t_(NT-1)}. Polynomials form groups of
four, so group g holds polynomials 4g to 4g+3 and there are ceil(P/4) groups.
The last group is short when P is not a multiple of 4, and its missing
polynomials are skipped.

Results are the quotient

   h = sum over p of gamma^p (f_p - r_p) / Z_(S_p)

and the witness W = L / (X - z), where

   L = sum over p of c_p (f_p - r_p(z)) - Z_T(z) h,
   c_p = gamma^p Z_(T \\ S_p)(z),

r_p is the polynomial of degree below |S_p| that takes the claimed
evaluations on S_p, and Z_S is the product of (X - t_j) over t_j in S. The
points of T must be distinct. The row source sends the weight of each pair of
points of T, 1 / (t_a - t_b) for a > b, which are the barycentric weights of
the two-point subsets; the instance derives every other subset's
interpolation from them.

The row source drives a batch as follows.

#. ``BATCH``, then ``POINT`` for each t_j and each pair weight of the NT
   points, ``MASK`` for each
   polynomial and ``EVAL`` for each point of each mask, in any order.
#. ``SETUP_GO``. The instance computes the remainders and reports
   ``SETUP_DONE``, then ``HALF_FREE`` for each of the two coefficient halves.
#. The quotient pass: chunks in range-major order. For range r = 0 to
   N/64 - 1 and group g in increasing order, one quotient chunk, each sent only
   against a ``HALF_FREE`` report. The instance emits h as it completes, 64
   ``HCOEF`` packets for each range, then ``QUOTIENT_DONE``.
#. ``Z`` at any time after ``BATCH`` and before the first ``LPOWER``.
#. After ``QUOTIENT_DONE``: four ``LPOWER`` packets of group 0. The instance
   reports ``LPOWER_FREE`` when it has used them, and the source then sends the
   next group's four. The last group is reported too, and then the instance
   reports ``HALF_FREE`` for each half.
#. The linearization pass: for each range r, one linearization chunk for each
   group, then one h chunk of that range, each against a ``HALF_FREE``
   report. The instance emits W as it completes, then ``BATCH_DONE``.

After ``BATCH_DONE``, and after reset, the instance clears its state memory
(64 cycles; after reset also the quotient ring, 256 cycles). Every own packet
that arrives before the previous batch has ended and the clear is done waits
until then. After a reset the row source sends no own packet that reaches the
west pins before cycle U+258, and it sends the next ``BATCH`` no earlier than
64 cycles after ``BATCH_DONE`` reaches the row's east end.

Chunks
~~~~~~

A chunk is a ``CHUNK_HEAD``, then for a quotient chunk four ``POWER`` packets,
then its ``COEF`` packets. The packets of one chunk for one instance come in
that order, though packets for other instances may come between them. A
quotient or linearization chunk has 256 ``COEF`` packets and an h chunk 64.

Range r covers positions N-1-64r down to N-64-64r. In a quotient or
linearization chunk, entry e = 4s + k holds the coefficient at position
N-1-64r-s of polynomial 4g+k (s = 0 to 63, k = 0 to 3). Entries of missing
polynomials in a short group are ignored. In an h chunk, entry s holds h at
position N-1-64r-s. The ``COEF`` packets of a chunk may come in any order of
entries.

The ``POWER`` packets of a quotient chunk carry gamma^(4g) to gamma^(4g+3) for
its group. Each half has its own set of powers, so powers for one half never
disturb a chunk in the other. A ``CHUNK_HEAD`` that arrives with no half free
waits until a half is free, and the row source avoids this by sending a chunk
only against a report.

A half is reported free only after the last multiply that reads its
coefficients or its powers has been issued and every stage result of its
chunk is written, so that the next chunk's powers can never reach a product
of the last one. A ``CHUNK_HEAD`` binds the free half with the lower index.
Each pass opens with one ``HALF_FREE`` report for each half, half 0 first,
and a half that becomes free again is reported only while the pass has given
fewer reports than it has chunks, so a pass of C chunks gives exactly C
reports. Reports that wait behind a stalled result chain are counted, never
merged. A
``CHUNK_HEAD`` is taken only in the quotient and linearization passes. A chunk is complete after its 256 (or 64) ``COEF`` packets;
the row source sends each entry once.

Quotient pass
~~~~~~~~~~~~~

Each polynomial is divided by (X - t_j) for each t_j in S_p, in increasing
j, one linear factor per stage. A stage keeps a carry c, which starts at 0.
For each input coefficient a, from the top position down, the stage computes
c = a + t_j c. The output of the step is the quotient coefficient one
position lower, and the last step's carry is the stage's remainder. The
outputs of one stage are the inputs of the next, and the outputs of the last
stage are the coefficients of the quotient of f_p by Z_(S_p), which equals
(f_p - r_p) / Z_(S_p). Each such coefficient q at position i is multiplied by
gamma^p and added to h at position i.

The remainder of stage k is the divided difference f_p[s_0 .. s_k] over the
first k+1 points of S_p. The instance computes the same divided differences
of the claimed evaluations, which are the Newton coefficients of r_p, and
compares the two for every stage of every polynomial. A mismatch in any stage
marks the polynomial as failed in ``QUOTIENT_DONE``. Checking every stage, not
only the last, catches claimed evaluations that are wrong by a common offset.

h has N positions. Positions at or above N - min |S_p| are zero and are still
emitted. h leaves in windows of 64 positions, window w being the positions of
range w, top position first; window w leaves once every chunk of ranges up to
w has been multiplied and added. The ``HCOEF`` index is the position mod 256.

Linearization pass
~~~~~~~~~~~~~~~~~~

After ``QUOTIENT_DONE`` and each group's ``LPOWER`` packets, the instance
computes Z_T(z), and for each polynomial c_p and c_p r_p(z). Each
linearization chunk adds c_p f_p into L, each h chunk adds -Z_T(z) h, and the
sum of c_p r_p(z) is subtracted at position 0. Once a range of L is complete,
it is divided by (X - z) from the top down, with the carry c = L_i + z c. The
step at position i emits the carry as W at position i-1, so W has positions
N-2 down to 0, and the step at position 0 gives L(z), which must be zero.
The ``WCOEF`` index is the position mod 256.

Status reports
--------------

A ``STATUS`` packet has the instance number as its address and the code as
its index. Payload bits outside a report's field are zero. A result carries
the number that the instance held when it formed the packet.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - payload
     - sent
   * - 1
     - ``SETUP_DONE``
     - 0
     - the remainders of all polynomials are computed
   * - 2
     - ``HALF_FREE``
     - [0] the half
     - a coefficient half can take a chunk
   * - 3
     - ``QUOTIENT_DONE``
     - [31:0] bit p set where polynomial p failed its stage check
     - after the last h window, once every stage is checked
   * - 4
     - ``LPOWER_FREE``
     - [2:0] the group whose powers were used
     - the next group's ``LPOWER`` packets may be sent
   * - 5
     - ``BATCH_DONE``
     - [0] set where L(z) was not zero
     - after the last ``WCOEF``

The order of reports and coefficients from one instance is the order in which
their events happen. ``HALF_FREE`` reports of one instance may come between
its ``HCOEF`` packets.

Credits
-------

Each chain has an ingress buffer of K = 8 entries behind its west port
register, and a credit stands for one entry. A sender may send a packet only
with a credit, except ``LINK_INIT``, which needs none. The receiver sends one
credit pulse upstream for each entry that leaves its ingress buffer, at most
one a cycle, and counts pulses not yet sent.

The head of the buffer is either taken (an own packet), or launched east, and
it is launched only with a credit for the east neighbor. A launched packet
passes two spine registers and the east port register, so a packet that is
launched as soon as it arrives leaves on the east pins 4 cycles after it
arrived on the west pins. A credit pulse on the east pins in cycle c can
launch a packet in cycle c+4, which is on the east pins in cycle c+7. An own
packet that cannot take effect yet waits in the command queue. When the queue
holds two, the next own packet waits at the head and stalls the chain.

On the result chain, the east end asks the west end for a slot when it has a
packet to send. The west end reserves a credit, launches an empty slot into
the spine, and the packet fills the slot at the east port register. A slot
takes a cycle in which no forwarded packet can launch. Once a forwarded packet
has launched while a slot waits, the next credit goes to the slot, so the two
take the credits in turn.

Forwarding takes exactly 4 cycles whenever the packet finds a credit that is
not a waiting slot's turn, and no own packet waiting at the head ahead of it. Own packets fill the command queue
only when the row source breaks a rule of the Batch section (a chunk without a
report, an early ``LPOWER``, a ``BATCH`` during a batch, an own packet during a
clear).

The east terminator of a row announces 8 credits after it receives
``LINK_INIT`` and returns one credit for every packet it receives, like an
instance.

Link initialization
~~~~~~~~~~~~~~~~~~~

After reset, an instance holds no credits and announces none. Exactly 16
cycles after its reset ends (cycle U+18 at the pin, see Reset), it sends one
``LINK_INIT`` east on each chain. Call that cycle T.

The east neighbor sees ``LINK_INIT`` on its west pins in cycle T, and its west
port register holds it in cycle T+1. The neighbor then sets its count of
unsent credits to the number of free entries of its ingress buffer at the end
of that cycle, dropping any pulses that it had counted but not yet sent; an
entry that leaves in that cycle is counted once, as free. Its credit output is low in
cycles T+2 to T+7, and it sends the announced credits from cycle T+8 on, one a
cycle, together with the credits of entries freed since.

The instance that sent ``LINK_INIT`` ignores every credit pulse on its east
pins from its reset through cycle T+4, and counts pulses from cycle T+5 on. Pulses that the neighbor sent before it
took ``LINK_INIT`` appear there no later than cycle T+1, so none is counted
together with the announcement that covers the same entries.

The row source sends ``LINK_INIT`` to instance 0 on both chains after a row
reset, as an instance would.

Enumeration
~~~~~~~~~~~

The instance number is held beside the west decode. It is loaded at the edge
that moves an ``ENUM`` packet out of the west port register, so the very next
packet is decoded against it. The instance forwards ``ENUM`` with index n+1
as a normal packet, using a credit. A later ``ENUM`` renumbers the instance.

Reset
-----

``rst`` is synchronous. It passes one port register at the pin and one
register in each unit, so when rst is first high at the pin in cycle A and
first low again in cycle U, the units see reset in cycles A+2 to U+1 and are
held at their reset values at the edges that end those cycles. Outputs are
quiet from cycle A+3 to cycle U+2; a packet or credit pulse on the input pins
in cycles A+1 to U+1 is dropped, and one in cycle U+2 or later is taken
normally. The minimum length is 4 cycles at the pin.

In reset the instance drives no valid and no credit, takes no packet and no
credit pulse, and drops all that it holds: ingress buffers, spines, the
command queue, coefficient halves, the batch and its results. Its number is
cleared. Points, weights, masks and z are undefined after a reset and are
written again before ``SETUP_GO``.

Reset of one instance alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The upstream neighbor keeps the credits it holds. The reset instance never
announces credits to it again until the upstream neighbor itself sends
``LINK_INIT``, so the neighbor can never overrun it. Credits spent on packets
that the reset dropped stay lost until the row is reset. The downstream
neighbor receives ``LINK_INIT`` 16 cycles after the reset ends and announces
its free entries again, as above. Packets, results and reports that the reset
instance held are lost. If the upstream neighbor still holds credits, the row
source can enumerate the row again and start the batch again; if the dropped
packets took all its credits, the link stays closed until the row is reset.

Reset of a row
~~~~~~~~~~~~~~

Every link is initialized again, provided that neighbors leave reset fewer than
16 cycles apart.

Collisions and order
--------------------

- Own packets are taken in arrival order, and each takes effect before the
  next. A ``POINT``, ``MASK``, ``EVAL`` or ``Z`` written twice keeps the later
  value.
- ``BATCH``, ``POINT``, ``MASK`` and ``EVAL`` during a batch's passes change
  what the batch computes; the row source sends them only before
  ``SETUP_GO``. ``BATCH`` itself waits until the previous batch has ended.
- ``BATCH`` clears every evaluation to zero. Points, weights, masks and z
  keep their values until they are written again or the instance is reset.
- An ``EVAL`` at a point outside the polynomial's mask is stored and never
  read. The mask of a polynomial at or above P keeps whatever value it had,
  also bits at or above NT, and is never used. Mask bits at or above NT, h-chunk entries of 64 or more, and entries of
  a chunk sent twice are not allowed. ``SETUP_GO`` before all
  evaluations of a mask have arrived takes the missing ones as zero.
- ``LPOWER`` packets of the next group that arrive before ``LPOWER_FREE`` wait
  until the current group's powers are used.
- A ``COEF`` before any ``CHUNK_HEAD``, or after a chunk's last entry, is
  discarded.
- When forwarded packets and a local result wait for the same slot, they
  alternate.
- An ``ENUM`` directly followed by an addressed packet: the second packet is
  decoded against the new number.
- A credit pulse and a launch in the same cycle: the counter takes both.
- Entries freed faster than pulses can be sent, as after a stall: every
  pulse is sent, one a cycle, from the count of unsent pulses.
