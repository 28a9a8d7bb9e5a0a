// 256x64 memory with registered inputs and registered read data.
module qe_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic         ce_q;
  logic         we_q;
  logic         read_q;
  logic [7:0]   addr_q;
  logic [63:0] wdata_q;
  logic [63:0] macro_rdata;
  logic         address_clk;
  logic         write_clk;
  logic         read_clk;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    ce_q   <= ce;
    we_q   <= we;
    read_q <= ce_q;
  end

  // The macro reads its address and data only with ce_in, so they load only
  // for an access.
  qe_clock_gate u_address_gate (
    .clk,
    .enable    (ce),
    .scan_en,
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk)
    addr_q <= addr;

  qe_clock_gate u_write_gate (
    .clk,
    .enable    (ce & we),
    .scan_en,
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk)
    wdata_q <= wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // READ DATA REGISTER
  // The macro's output changes only in the cycle after an access, so the
  // register loads only then and holds the same word as one loaded every
  // cycle.
  qe_clock_gate u_read_gate (
    .clk,
    .enable    (read_q),
    .scan_en,
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk)
    rdata <= macro_rdata;

endmodule
