// Automatic swap against a swap command

module swap_checker (
  input logic       clk,
  input logic       rst,
  input logic       scan_en,
  input logic       ctrl_auto_swap,
  input logic       cmd_swap,
  input logic       cmd_abort,
  input logic [2:0] phase,
  input logic       swap,
  input logic       event_swap_done,
  input logic       status_active_set
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_CAPTURE = 3'd1;
  localparam logic [2:0] PHASE_LOAD = 3'd6;

  // Start from reset in functional mode
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (rst);
    end
  end

  // Keep the previous cycle
  logic       prior_valid = 1'b0;
  logic [2:0] prior_phase;
  logic       prior_abort;
  logic       prior_auto_swap;

  always_ff @(posedge clk) begin
    prior_valid <= !rst;
    prior_phase <= phase;
    prior_abort <= cmd_abort;
    prior_auto_swap <= ctrl_auto_swap;
  end

  // Find the automatic swap
  // An update completes when its load phase ends without an abort, and with CTRL.auto_swap set its swap is
  // judged in the next cycle, like a swap command of that cycle.
  logic load_completed;
  logic auto_swap_due;

  assign load_completed = prior_valid & (prior_phase == PHASE_LOAD) & (phase != PHASE_LOAD) & !prior_abort;
  assign auto_swap_due = load_completed & prior_auto_swap;

  // Judge the swap after the abort of the same write
  logic [2:0] judged_phase;
  logic       swap_expected;
  logic       meet;

  assign judged_phase = (cmd_abort && (phase != PHASE_IDLE)) ? PHASE_IDLE : phase;
  assign swap_expected = (cmd_swap | auto_swap_due)
                         & ((judged_phase == PHASE_IDLE) | (judged_phase == PHASE_CAPTURE));
  assign meet = auto_swap_due & cmd_swap & !rst;

  // Keep the expected outcome for the next two cycles
  logic earlier_valid = 1'b0;
  logic prior_expected;
  logic prior_meet;
  logic earlier_meet;
  logic prior_swap_command;
  logic prior_active_set;

  always_ff @(posedge clk) begin
    earlier_valid <= prior_valid & !rst;
    prior_expected <= swap_expected;
    prior_meet <= meet;
    earlier_meet <= prior_meet;
    prior_swap_command <= cmd_swap;
    prior_active_set <= status_active_set;
  end

  // Check every swap decision
  always_comb begin
    if (prior_valid) begin
      assert (swap == prior_expected);
      assert (event_swap_done == prior_expected);
      assert (status_active_set == (prior_active_set ^ prior_expected));
    end
  end

  // Check one swap where the automatic swap meets a swap command
  // The cycle after the meeting holds the swap, and the one after that none unless a new command came.
  always_comb begin
    if (prior_valid && prior_meet) begin
      assert (swap);
      assert (event_swap_done);
      assert (status_active_set != prior_active_set);
    end
    if (earlier_valid && earlier_meet && !prior_swap_command) begin
      assert (!swap);
      assert (!event_swap_done);
      assert (status_active_set == prior_active_set);
    end
  end

  // Reach the meeting
  always_comb begin
    cover (meet);
  end

endmodule

bind orx_sequencer swap_checker u_swap_checker (
  .clk               (clk),
  .rst               (rst),
  .scan_en           (scan_en),
  .ctrl_auto_swap    (ctrl_auto_swap),
  .cmd_swap          (cmd_swap),
  .cmd_abort         (cmd_abort),
  .phase             (phase),
  .swap              (swap),
  .event_swap_done   (event_swap_done),
  .status_active_set (status_active_set)
);
