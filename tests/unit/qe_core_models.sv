// Behavioural lane pool for unit benches: mont(a, b) + c after a fixed latency and a random spread.
module qe_pool_model
  import qe_pkg::*;
#(
  parameter int LATENCY = 290,
  parameter int SPREAD  = 20,
  parameter int DEPTH   = 8
)
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // CLIENT JOBS, index 0 remainder, 1 divider, 2 merge
  input  logic [2:0]            job_valid,
  output logic [2:0]            job_ready,
  input  logic [2:0][255:0]     job_a,
  input  logic [2:0][255:0]     job_b,
  input  logic [2:0][255:0]     job_c,
  input  logic [2:0][15:0]      job_tag,

  // RESULT BUS
  output logic                  result_valid,
  output logic [255:0]          result_data,
  output logic [15:0]           result_tag
);

  localparam logic [255:0] R_INVERSE = 256'h15ebf95182c5551cc8260de4aeb85d5d090ef5a9e111ec87dc5ba0056db1194e;

  function automatic logic [255:0] mont_add(logic [255:0] a, logic [255:0] b, logic [255:0] c);
    logic [511:0] wide;
    wide = ({256'd0, a} * {256'd0, b}) % {256'd0, MODULUS};
    wide = ({256'd0, wide[255:0]} * {256'd0, R_INVERSE}) % {256'd0, MODULUS};
    wide = (wide + {256'd0, c}) % {256'd0, MODULUS};
    return wide[255:0];
  endfunction

  // JOBS IN FLIGHT
  logic [DEPTH-1:0] busy;
  longint           due [DEPTH];
  logic [255:0]     value [DEPTH];
  logic [15:0]      tag [DEPTH];
  longint           cycle;
  int               in_flight;

  always_comb begin
    in_flight = 0;
    for (int i = 0; i < DEPTH; i++)
      in_flight += int'(busy[i]);
  end

  // Fixed priority 2, 1, 0, one job a cycle.
  always_comb begin
    job_ready = '0;
    if (in_flight < DEPTH) begin
      if (job_valid[2])
        job_ready[2] = 1'b1;
      else if (job_valid[1])
        job_ready[1] = 1'b1;
      else
        job_ready[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    int     taken;
    int     pick;
    longint best;

    if (rst) begin
      busy         <= '0;
      cycle        <= 0;
      result_valid <= 1'b0;
    end else begin
      cycle <= cycle + 1;

      // RESULT, earliest due first
      pick = -1;
      best = 0;
      for (int i = 0; i < DEPTH; i++)
        if (busy[i] && due[i] <= cycle && (pick < 0 || due[i] < best)) begin
          pick = i;
          best = due[i];
        end
      result_valid <= (pick >= 0);
      if (pick >= 0) begin
        result_data <= value[pick];
        result_tag  <= tag[pick];
        busy[pick]  <= 1'b0;
      end

      // JOB
      taken = -1;
      for (int c = 0; c < 3; c++)
        if (job_valid[c] && job_ready[c])
          taken = c;
      if (taken >= 0) begin
        for (int i = DEPTH - 1; i >= 0; i--)
          if (!busy[i])
            pick = i;
        assert (job_a[taken] < MODULUS && job_b[taken] < MODULUS && job_c[taken] < MODULUS)
          else $error("pool: operand not reduced from client %0d", taken);
        busy[pick]  <= 1'b1;
        due[pick]   <= cycle + longint'(LATENCY) + longint'($urandom_range(SPREAD, 0));
        value[pick] <= mont_add(job_a[taken], job_b[taken], job_c[taken]);
        tag[pick]   <= job_tag[taken];
      end
    end
  end

endmodule
