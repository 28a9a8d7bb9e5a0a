// Sizes, field constants and packet codes shared by every unit.
package qe_pkg;

  // SIZING
  localparam int LANES = 2;  // set from the first synthesis count, see runs
  localparam int GROUP = 4;
  localparam int INGRESS_ENTRIES = 8;
  localparam int LINK_INIT_DELAY = 16;

  // FIELD
  localparam logic [255:0] MODULUS  = 256'h30644e72e131a029b85045b68181585d2833e84879b9709143e1f593f0000001;
  localparam logic [255:0] MONT_ONE = 256'h0e0a77c19a07df2f666ea36f7879462e36fc76959f60cd29ac96341c4ffffffb;
  localparam logic [255:0] NEG_ONE  = 256'h2259d6b14729c0fa51e1a2470908122ef13771b2da58a367974bc177a0000006;
  localparam logic [31:0]  N_PRIME  = 32'hefffffff;  // -q^-1 mod 2^32

  // PACKET TYPES
  localparam logic [3:0] PKT_LINK_INIT  = 4'd0;
  localparam logic [3:0] PKT_ENUM       = 4'd1;
  localparam logic [3:0] PKT_BATCH      = 4'd2;
  localparam logic [3:0] PKT_POINT      = 4'd3;
  localparam logic [3:0] PKT_MASK       = 4'd4;
  localparam logic [3:0] PKT_EVAL       = 4'd5;
  localparam logic [3:0] PKT_SETUP_GO   = 4'd6;
  localparam logic [3:0] PKT_CHUNK_HEAD = 4'd7;
  localparam logic [3:0] PKT_POWER      = 4'd8;
  localparam logic [3:0] PKT_COEF       = 4'd9;
  localparam logic [3:0] PKT_Z          = 4'd10;
  localparam logic [3:0] PKT_LPOWER     = 4'd11;
  localparam logic [3:0] PKT_HCOEF      = 4'd12;
  localparam logic [3:0] PKT_WCOEF      = 4'd13;
  localparam logic [3:0] PKT_STATUS     = 4'd14;

  // STATUS CODES
  localparam logic [7:0] ST_SETUP_DONE    = 8'd1;
  localparam logic [7:0] ST_HALF_FREE     = 8'd2;
  localparam logic [7:0] ST_QUOTIENT_DONE = 8'd3;
  localparam logic [7:0] ST_LPOWER_FREE   = 8'd4;
  localparam logic [7:0] ST_BATCH_DONE    = 8'd5;

  // CHUNK KINDS
  localparam logic [1:0] CHUNK_QUOTIENT = 2'd0;
  localparam logic [1:0] CHUNK_LINEAR   = 2'd1;
  localparam logic [1:0] CHUNK_H        = 2'd2;

  // BATCH PHASES
  typedef enum logic [3:0] {
    PH_IDLE    = 4'd0,
    PH_CLEAR   = 4'd1,
    PH_SETUP   = 4'd2,
    PH_NEWTON  = 4'd3,
    PH_QPASS   = 4'd4,
    PH_QCHECK  = 4'd5,
    PH_LSCALAR = 4'd6,
    PH_LPASS   = 4'd7
  } phase_t;

  // HALF STATES
  typedef enum logic [1:0] {
    HALF_FREE    = 2'd0,
    HALF_FILLING = 2'd1,
    HALF_LOADED  = 2'd2,
    HALF_BUSY    = 2'd3
  } half_state_t;

  // RESULT TAG OWNERS, bits [15:14]
  localparam logic [1:0] TAG_REMAINDER = 2'd0;
  localparam logic [1:0] TAG_DIVIDER   = 2'd1;
  localparam logic [1:0] TAG_ACCUM     = 2'd2;
  localparam logic [1:0] TAG_WDIV      = 2'd3;

  // POOL CLIENTS
  localparam int CLIENT_REMAINDER = 0;
  localparam int CLIENT_DIVIDER   = 1;
  localparam int CLIENT_MERGE     = 2;

endpackage
