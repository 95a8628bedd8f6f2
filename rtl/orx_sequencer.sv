// Update sequencer

module orx_sequencer #(
  parameter int TAP_PAIRS = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Configuration and commands
  input  logic        ctrl_auto_update,
  input  logic        ctrl_auto_swap,
  input  logic [10:0] config_capture_delay,
  input  logic [23:0] config_lambda,
  input  logic [2:0]  config_tap_center,
  input  logic        cmd_start_capture,
  input  logic        cmd_start_update,
  input  logic        cmd_swap,
  input  logic        cmd_abort,
  input  logic        apb_shadow_write,

  // Status and events
  output logic [2:0]  phase,
  output logic        status_busy,
  output logic        status_shadow_owner,
  output logic        status_shadow_ready,
  output logic        status_capture_valid,
  output logic        status_active_set,
  output logic        event_capture_done,
  output logic        event_update_done,
  output logic        event_swap_done,
  output logic        event_error,
  output logic [15:0] update_cycles,
  output logic [8:0]  singular_bins,
  output logic        target_singular,

  // Units
  output logic        unit_abort,
  output logic        capture_start,
  output logic [10:0] capture_delay,
  input  logic        capture_done,
  output logic        fft_start,
  output logic        fft_inverse,
  output logic [2:0]  fft_frame,
  input  logic        fft_done,
  output logic        xspec_start,
  output logic [2:0]  xspec_frame,
  input  logic        xspec_done,
  output logic        solver_start,
  output logic [23:0] solver_lambda,
  input  logic        solver_done,
  input  logic [8:0]  solver_singular_bins,
  input  logic        solver_target_singular,

  // Tap extraction
  output logic        spec_ce,
  output logic [7:0]  spec_addr,
  input  logic [33:0] spec_obs1_rdata,
  input  logic [33:0] spec_ref1_rdata,
  output logic        shadow_write,
  output logic [2:0]  shadow_tap,
  output logic        shadow_select,
  output logic [27:0] shadow_value,
  output logic        swap
);

  // Phases
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_CAPTURE = 3'd1;
  localparam logic [2:0] PHASE_FORWARD = 3'd2;
  localparam logic [2:0] PHASE_ACCUMULATE = 3'd3;
  localparam logic [2:0] PHASE_SOLVE = 3'd4;
  localparam logic [2:0] PHASE_INVERSE = 3'd5;
  localparam logic [2:0] PHASE_LOAD = 3'd6;

  // Schedule of the load
  // Tap m is read at count 2m and its data returns at 2m + 4, where h1 is written, and h2 follows at 2m + 5.
  // The last write reaches the FIR in the count after it is loaded, which ends the load.
  localparam logic [3:0] LOAD_READS = 4'(2 * TAP_PAIRS);
  localparam logic [3:0] LOAD_WRITE_START = 4'd4;
  localparam logic [3:0] LOAD_LAST_COUNT = 4'(2 * TAP_PAIRS + 4);

  // Round a Q13 inverse output to a 14-bit Q11 tap
  function automatic logic [13:0] round_tap(input logic signed [16:0] value);
    logic signed [17:0] rounded;
    logic        [13:0] tap;
    rounded = (18'(value) + 18'sd2) >>> 2;
    if (rounded > 18'sd8191) begin
      tap = 14'h1FFF;
    end else if (rounded < -18'sd8192) begin
      tap = 14'h2000;
    end else begin
      tap = rounded[13:0];
    end
    return tap;
  endfunction

  // Clock gate
  logic launch;
  logic auto_swap_pending;
  logic load_running;
  logic pulse_active;
  logic command_present;
  logic clock_enable;
  logic gated_clk;

  assign command_present = cmd_start_capture | cmd_start_update | cmd_swap | cmd_abort | apb_shadow_write;
  assign pulse_active = launch | auto_swap_pending | unit_abort | capture_start | fft_start | xspec_start
                        | solver_start | swap | event_capture_done | event_update_done | event_swap_done
                        | event_error;
  assign clock_enable = rst | (phase != PHASE_IDLE) | command_present | pulse_active;

  orx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Find the end of the load
  logic [3:0] load_count;
  logic       load_finished;

  assign load_finished = load_running & (load_count == LOAD_LAST_COUNT);

  // Judge the commands and the units' completions
  // The commands of one write are judged in the order abort, swap, start_capture, start_update, each in the
  // phase that the ones before it left. A completion counts only if no command moved the phase in that
  // cycle. The automatic swap is judged with the commands of the cycle after the load, so a swap command in
  // that cycle gives one swap, and the swap reaches the FIR after it has formed the last coefficients.
  logic [2:0] frame;
  logic       capture_valid;
  logic       shadow_ready;
  logic [2:0] phase_next;
  logic [2:0] frame_next;
  logic       capture_valid_next;
  logic       shadow_ready_next;
  logic       abort_taken;
  logic       swap_taken;
  logic       capture_taken;
  logic       update_taken;
  logic       error_seen;
  logic       command_moved;
  logic       capture_finished;
  logic       solve_finished;
  logic       update_finished;
  logic       phase_entered;

  always_comb begin
    phase_next = phase;
    frame_next = frame;
    capture_valid_next = capture_valid;
    shadow_ready_next = shadow_ready;
    abort_taken = 1'b0;
    swap_taken = 1'b0;
    capture_taken = 1'b0;
    update_taken = 1'b0;
    error_seen = 1'b0;
    capture_finished = 1'b0;
    solve_finished = 1'b0;
    update_finished = 1'b0;
    phase_entered = 1'b0;

    // Take an abort outside idle
    if (cmd_abort && (phase != PHASE_IDLE)) begin
      abort_taken = 1'b1;
      if (phase == PHASE_CAPTURE) begin
        capture_valid_next = 1'b0;
      end
      shadow_ready_next = 1'b0;
      phase_next = PHASE_IDLE;
    end

    // Take a swap in idle or capture
    if (cmd_swap || auto_swap_pending) begin
      if ((phase_next == PHASE_IDLE) || (phase_next == PHASE_CAPTURE)) begin
        swap_taken = 1'b1;
      end else begin
        error_seen = 1'b1;
      end
    end

    // Start a capture from idle
    if (cmd_start_capture) begin
      if (phase_next == PHASE_IDLE) begin
        capture_taken = 1'b1;
        capture_valid_next = 1'b0;
        phase_next = PHASE_CAPTURE;
      end else begin
        error_seen = 1'b1;
      end
    end

    // Start an update from idle with a valid capture
    if (cmd_start_update) begin
      if ((phase_next == PHASE_IDLE) && capture_valid_next) begin
        update_taken = 1'b1;
      end else begin
        error_seen = 1'b1;
      end
    end

    // Advance on a unit's completion
    command_moved = abort_taken | capture_taken | update_taken;
    if (!command_moved) begin
      case (phase)
        PHASE_CAPTURE: begin
          if (capture_done) begin
            capture_finished = 1'b1;
            capture_valid_next = 1'b1;
            if (ctrl_auto_update) begin
              update_taken = 1'b1;
            end else begin
              phase_next = PHASE_IDLE;
            end
          end
        end
        PHASE_FORWARD: begin
          if (fft_done) begin
            phase_next = PHASE_ACCUMULATE;
          end
        end
        PHASE_ACCUMULATE: begin
          if (xspec_done) begin
            if (frame == 3'd7) begin
              phase_next = PHASE_SOLVE;
            end else begin
              frame_next = frame + 3'd1;
              phase_next = PHASE_FORWARD;
            end
          end
        end
        PHASE_SOLVE: begin
          if (solver_done) begin
            solve_finished = 1'b1;
            phase_next = PHASE_INVERSE;
          end
        end
        PHASE_INVERSE: begin
          if (fft_done) begin
            phase_next = PHASE_LOAD;
          end
        end
        PHASE_LOAD: begin
          if (load_finished) begin
            update_finished = 1'b1;
            shadow_ready_next = 1'b1;
            phase_next = PHASE_IDLE;
          end
        end
        default: begin
        end
      endcase
    end

    // Enter the forward phase of frame 0
    if (update_taken) begin
      frame_next = 3'd0;
      phase_next = PHASE_FORWARD;
    end

    // Clear shadow_ready on a swap or an APB write of the shadow set
    if (swap_taken || apb_shadow_write) begin
      shadow_ready_next = 1'b0;
    end

    // Launch the next phase's unit in the following cycle
    phase_entered = (phase_next != PHASE_IDLE) & ((phase_next != phase) | capture_taken | update_taken);
  end

  // Register the state
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      frame <= 3'd0;
      capture_valid <= 1'b0;
      shadow_ready <= 1'b0;
      status_active_set <= 1'b0;
      launch <= 1'b0;
      auto_swap_pending <= 1'b0;
    end else begin
      phase <= phase_next;
      frame <= frame_next;
      capture_valid <= capture_valid_next;
      shadow_ready <= shadow_ready_next;
      status_active_set <= status_active_set ^ swap_taken;
      launch <= phase_entered;
      auto_swap_pending <= update_finished & ctrl_auto_swap;
    end
  end

  // Start the unit of a new phase
  // A start goes out one cycle after the phase is entered, so it never meets the abort of a command that
  // restarts the phase in the same write.
  logic launch_now;

  assign launch_now = launch & ~command_moved;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      unit_abort <= 1'b0;
      capture_start <= 1'b0;
      fft_start <= 1'b0;
      xspec_start <= 1'b0;
      solver_start <= 1'b0;
    end else begin
      unit_abort <= abort_taken;
      capture_start <= launch_now & (phase == PHASE_CAPTURE);
      fft_start <= launch_now & ((phase == PHASE_FORWARD) | (phase == PHASE_INVERSE));
      xspec_start <= launch_now & (phase == PHASE_ACCUMULATE);
      solver_start <= launch_now & (phase == PHASE_SOLVE);
    end
  end

  assign fft_inverse = (phase == PHASE_INVERSE);
  assign fft_frame = frame;
  assign xspec_frame = frame;

  // Register the events
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      event_capture_done <= 1'b0;
      event_update_done <= 1'b0;
      event_swap_done <= 1'b0;
      event_error <= 1'b0;
      swap <= 1'b0;
    end else begin
      event_capture_done <= capture_finished;
      event_update_done <= update_finished;
      event_swap_done <= swap_taken;
      event_error <= error_seen;
      swap <= swap_taken;
    end
  end

  // Latch the configuration
  // CAPTURE_DELAY is taken when a capture starts, LAMBDA and TAP_CENTER when an update starts.
  logic [2:0] tap_center;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      capture_delay <= '0;
      solver_lambda <= '0;
      tap_center <= 3'(TAP_PAIRS / 2);
    end else begin
      if (capture_taken) begin
        capture_delay <= config_capture_delay;
      end
      if (update_taken) begin
        solver_lambda <= config_lambda;
        tap_center <= config_tap_center;
      end
    end
  end

  // Count the update's cycles
  // The count runs from the first cycle of the forward phase to the cycle in which the load ends, both
  // included, and saturates.
  logic [15:0] update_count;
  logic [15:0] update_count_next;

  assign update_count_next = (update_count == 16'hFFFF) ? update_count : update_count + 16'd1;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      update_count <= '0;
      update_cycles <= '0;
    end else begin
      if (update_taken) begin
        update_count <= '0;
      end else if (status_shadow_owner) begin
        update_count <= update_count_next;
      end
      if (update_finished) begin
        update_cycles <= update_count_next;
      end
    end
  end

  // Keep the solver's results of the last update
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      singular_bins <= '0;
      target_singular <= 1'b0;
    end else if (solve_finished) begin
      singular_bins <= solver_singular_bins;
      target_singular <= solver_target_singular;
    end
  end

  // Run the load
  always_ff @(posedge gated_clk) begin
    if (rst | abort_taken) begin
      load_running <= 1'b0;
      load_count <= '0;
    end else if (launch_now & (phase == PHASE_LOAD)) begin
      load_running <= 1'b1;
      load_count <= '0;
    end else if (load_running) begin
      load_count <= load_count + 4'd1;
      if (load_finished) begin
        load_running <= 1'b0;
      end
    end
  end

  // Read the inverse outputs of each tap
  logic       load_read;
  logic [3:0] load_write_item;
  logic       load_write;
  logic [2:0] load_tap;

  assign load_read = load_running & (load_count < LOAD_READS) & ~load_count[0];
  assign load_write_item = load_count - LOAD_WRITE_START;
  assign load_write = load_running & (load_count >= LOAD_WRITE_START) & (load_write_item < LOAD_READS);
  assign load_tap = load_write_item[3:1];

  always_ff @(posedge gated_clk) begin
    if (rst | abort_taken) begin
      spec_ce <= 1'b0;
    end else begin
      spec_ce <= load_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    spec_addr <= {5'd0, load_count[3:1]} - {5'd0, tap_center};
  end

  // Write the rounded taps into the shadow set
  // h1 comes from the observation RAM and h2 from the reference RAM, one coefficient a cycle.
  logic [33:0] tap_word;

  assign tap_word = load_write_item[0] ? spec_ref1_rdata : spec_obs1_rdata;

  always_ff @(posedge gated_clk) begin
    if (rst | abort_taken) begin
      shadow_write <= 1'b0;
    end else begin
      shadow_write <= load_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    shadow_tap <= load_tap;
    shadow_select <= load_write_item[0];
    shadow_value <= {round_tap(tap_word[33:17]), round_tap(tap_word[16:0])};
  end

  // Report the status
  assign status_busy = (phase != PHASE_IDLE);
  assign status_shadow_owner = (phase >= PHASE_FORWARD) & (phase <= PHASE_LOAD);
  assign status_shadow_ready = shadow_ready;
  assign status_capture_valid = capture_valid;

endmodule
