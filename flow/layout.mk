include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CORNERS
# Clock tree, repair and routing time the slow and the fast corner together.
# The memories have one view, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYOUT_SDC = $(SDC_FILE)

# CLOCK TREE
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/clock_finish.tcl
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                      BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_L
export CLOCK_TRUNK_BUFFERS = 3
export MEMORY_CLOCK_CELL = BUFx4f_ASAP7_75t_L
# One level above the register leaves, a memory came as late as its
# registers and its inputs took 4,638 hold buffers (layout r8). Two levels
# up the memories came at 290.8 to 346.5 ps after routing, against 336.7 to
# 353.4 ps one level up (layouts t12 and t11).
export MEMORY_CLOCK_LEVELS = 2
# The estimate reads the memories 17 to 23 ps later than extraction after
# routing (layout u1), so no memory goes where the estimate puts it before
# 322 ps, about 303 ps routed. One later than 325 ps goes one level further
# up, where its inputs need fewer hold buffers.
export MEMORY_CLOCK_EARLIEST = 322
export MEMORY_CLOCK_LATEST = 325
export CLOCK_FLOOR_CELL = BUFx4f_ASAP7_75t_L
export CLOCK_FLOOR_MARGIN = 28
export SKIP_CTS_REPAIR_TIMING = 1

# REPAIR
# Detailed routing left the worst setup path 18 ps worse than the same
# netlist on a grid with a few more M5 straps had it, so repair keeps a
# margin for the router.
export SETUP_SLACK_MARGIN = 15
# Hold kept 10 ps in repair and 2.6 ps at sign-off (layout r5), so repair
# keeps 15.
export HOLD_SLACK_MARGIN = 15

# CLOCK BALANCE
# Most threshold voltage swaps that each clock balance may make, on the
# tree's estimate before repair and on the routed layout.
export CLOCK_BALANCE_SWAPS = 400
# Insertion aims in ps at SS on extracted wires: the port registers' window
# and the cap on every other register, 5 ps and 10 ps inside the targets.
export CLOCK_PORT_WINDOW = 305 375
export CLOCK_CAP = 370
# Skew in ps that a memory may stand before the latest register.
export CLOCK_SKEW = 48

# HOLD TRIM
# Hold slack in ps that a chain of hold buffers keeps after the trim on the
# routed layout, and what is kept in hand for the change in load and slew.
export HOLD_TRIM_MARGIN = 11
# Ends behind an input port keep more, and are repaired to it: pair layout
# q16 timed the west instance's outer inputs at 4.9 ps of hold at FF, flat,
# and pair q21 at -0.4 ps on an end that the repair had left at the
# general floor.
export HOLD_TRIM_PORT_MARGIN = 18
export HOLD_TRIM_GUARD = 2

# ROUTING
# Clock nets above the leaves, the trunk among them, stay on M6 and M7.
export MIN_CLK_ROUTING_LAYER = M6
