// RAM wrapper, 256 x 64

module orx_sram_256x64 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [63:0]  wdata_q;
  logic         macro_ce;
  logic         read_q;
  logic [63:0]  rd_out;

  // Register the request
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // Keep the macro idle during scan shift
  // The chip enable flop is itself on a scan chain, so the mask sits after it.
  assign macro_ce = ce_q & ~scan_en;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rd_out)
  );

  // Hold the read data until the next read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= macro_ce & ~we_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= rd_out;
    end
  end

endmodule
