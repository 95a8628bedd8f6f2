// Correlation RAM accesses of the accumulator

module corr_access_checker (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic start,
  input logic abort,
  input logic busy,
`ifdef CORR_TWO_PORTS
  input logic corr_pow_ce,
  input logic corr_ref_ce
`else
  input logic corr_ce,
  input logic corr_we
`endif
);

  // Start from reset in functional mode, with a pass started only while the unit is idle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (rst);
    end
    assume (!(start && (busy || abort)));
  end

  // Count the accesses of each cycle
  // Release 1.5's accumulator drives two RAMs, so both of its chip enables count.
  logic [1:0] accesses;

`ifdef CORR_TWO_PORTS
  assign accesses = 2'(corr_pow_ce) + 2'(corr_ref_ce);
`else
  assign accesses = 2'(corr_ce);
`endif

  always_comb begin
    if (started) begin
      assert (accesses <= 2'd1);
    end
  end

`ifndef CORR_TWO_PORTS
  // Check that reads and write-backs alternate
  // Two reads, or two write-backs, never come in consecutive cycles.
  logic read;
  logic write;
  logic prior_read;
  logic prior_write;

  assign read = corr_ce & ~corr_we;
  assign write = corr_ce & corr_we;

  always_ff @(posedge clk) begin
    prior_read <= read & !rst;
    prior_write <= write & !rst;
  end

  always_comb begin
    if (started && !rst) begin
      assert (!(read && prior_read));
      assert (!(write && prior_write));
    end
  end

  // Reach a write-back straight after a read, and a read straight after a write-back
  always_comb begin
    cover (started && !rst && write && prior_read);
    cover (started && !rst && read && prior_write);
  end
`endif

endmodule

`ifdef CORR_TWO_PORTS
bind orx_xspec corr_access_checker u_corr_access_checker (
  .clk         (clk),
  .rst         (rst),
  .scan_en     (scan_en),
  .start       (start),
  .abort       (abort),
  .busy        (busy),
  .corr_pow_ce (corr_pow_ce),
  .corr_ref_ce (corr_ref_ce)
);
`else
bind orx_xspec corr_access_checker u_corr_access_checker (
  .clk     (clk),
  .rst     (rst),
  .scan_en (scan_en),
  .start   (start),
  .abort   (abort),
  .busy    (busy),
  .corr_ce (corr_ce),
  .corr_we (corr_we)
);
`endif
