// UPDATE_CYCLES at its limit

module update_cycles_checker (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic        cmd_abort,
  input logic [2:0]  phase,
  input logic [15:0] update_cycles,
  input logic [15:0] update_count,
  input logic [2:0]  frame,
  input logic        capture_valid,
  input logic        shadow_ready,
  input logic        status_active_set,
  input logic        launch,
  input logic        auto_swap_pending,
  input logic        unit_abort,
  input logic        capture_start,
  input logic        fft_start,
  input logic        xspec_start,
  input logic        solver_start,
  input logic        event_capture_done,
  input logic        event_update_done,
  input logic        event_swap_done,
  input logic        event_error,
  input logic        swap,
  input logic [8:0]  singular_bins,
  input logic        target_singular,
  input logic        load_running,
  input logic [3:0]  load_count,
  input logic        spec_ce,
  input logic [7:0]  spec_addr,
  input logic [2:0]  tap_center,
  input logic        shadow_write,
  input logic [2:0]  shadow_tap,
  input logic        shadow_select
);

  localparam logic [2:0] PHASE_FORWARD = 3'd2;
  localparam logic [2:0] PHASE_INVERSE = 3'd5;
  localparam logic [2:0] PHASE_LOAD = 3'd6;
  localparam logic [15:0] LIMIT = 16'hFFFF;
  localparam logic [16:0] COUNT_TOP = 17'h1FFFF;

  // Keep the previous cycle
  logic        prior_valid = 1'b0;
  logic [2:0]  prior_phase;
  logic        prior_abort;
  logic [15:0] prior_update_cycles;

  always_ff @(posedge clk) begin
    prior_valid <= !rst;
    prior_phase <= phase;
    prior_abort <= cmd_abort;
    prior_update_cycles <= update_cycles;
  end

  // Count the cycles of the update
  // The count starts at 1 in the first cycle of the forward phase, which an update enters from idle or
  // capture, or from any phase of an aborted update when the same write starts a new one. It saturates at
  // COUNT_TOP, far enough above LIMIT to tell a held register from a wrapped one.
  logic        owned;
  logic        prior_owned;
  logic        update_start;
  logic [16:0] counted;
  logic [16:0] elapsed;

  assign owned = (phase >= PHASE_FORWARD) & (phase <= PHASE_LOAD);
  assign prior_owned = (prior_phase >= PHASE_FORWARD) & (prior_phase <= PHASE_LOAD);
  assign update_start = prior_valid & (phase == PHASE_FORWARD) & (!prior_owned | prior_abort);
  assign elapsed = update_start ? 17'd1 : ((counted == COUNT_TOP) ? counted : counted + 17'd1);

  always_ff @(posedge clk) begin
    counted <= owned ? elapsed : 17'd0;
  end

  // Find the end of the update
  // An update completes when its load phase ends without an abort.
  logic        load_completed;
  logic [15:0] cycles_expected;

  assign load_completed = prior_valid & (prior_phase == PHASE_LOAD) & (phase != PHASE_LOAD) & !prior_abort;
  assign cycles_expected = (counted > 17'(LIMIT)) ? LIMIT : counted[15:0];

  // Start from reset, or in a long update
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

`ifdef START_NEAR_LIMIT
  // Start in the inverse phase of the first update after reset, with 65,530 of its cycles counted.
  // Reset, a capture, a start_update and eight frames reach this state when the transform's done stays low
  // long enough.
  always_comb begin
    if (!started) begin
      assume (!rst);
      assume (phase == PHASE_INVERSE);
      assume (frame == 3'd7);
      assume (update_count == 16'd65530);
      assume (counted == 17'(update_count));
      assume (update_cycles == 16'd0);
      assume (singular_bins == 9'd0);
      assume (!target_singular);
      assume (capture_valid);
      assume (!shadow_ready);
      assume (!status_active_set);
      assume (!launch);
      assume (!auto_swap_pending);
      assume (!unit_abort);
      assume (!capture_start);
      assume (!fft_start);
      assume (!xspec_start);
      assume (!solver_start);
      assume (!event_capture_done);
      assume (!event_update_done);
      assume (!event_swap_done);
      assume (!event_error);
      assume (!swap);
      assume (!load_running);
      assume (load_count == 4'd0);
      assume (!spec_ce);
      assume (spec_addr == 8'(8'd0 - {5'd0, tap_center}));
      assume (!shadow_write);
      assume (shadow_tap == 3'd6);
      assume (!shadow_select);
    end
  end
`else
  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end
`endif

  always_comb begin
    assume (!scan_en);
  end

`ifndef START_NEAR_LIMIT
  // Check the running count against the cycles seen
  // This ties the count to the checker's own so that induction closes. The bounded runs leave it out, so that
  // a wrong count shows at UPDATE_CYCLES itself.
  always_comb begin
    if (prior_valid && owned) begin
      assert (update_count == ((elapsed > 17'(LIMIT)) ? LIMIT : 16'(elapsed - 17'd1)));
    end
  end
`endif

  // Check UPDATE_CYCLES when an update completes and hold it otherwise
  always_comb begin
    if (load_completed) begin
      assert (update_cycles == cycles_expected);
      if (counted > 17'(LIMIT)) begin
        assert (update_cycles == LIMIT);
      end
    end else if (prior_valid) begin
      assert (update_cycles == prior_update_cycles);
    end
  end

  // Reach the end of an update longer than the limit
  always_comb begin
    cover (load_completed && (counted > 17'(LIMIT)));
  end

endmodule

bind orx_sequencer update_cycles_checker u_update_cycles_checker (.*);
