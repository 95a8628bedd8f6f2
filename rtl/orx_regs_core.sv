// Core half of the register block

module orx_regs_core #(
  parameter int TAP_PAIRS = 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    request,
  input  logic [9:0]              request_address,
  input  logic                    request_write,
  input  logic [31:0]             request_wdata,
  output logic                    acknowledge,
  output logic [31:0]             response_rdata,
  output logic                    response_error,
  output logic                    core_irq,
  output logic                    core_in_reset,
  output logic                    ctrl_auto_update,
  output logic                    ctrl_auto_swap,
  output logic                    ctrl_bypass,
  output logic [10:0]             capture_delay,
  output logic [23:0]             lambda,
  output logic [2:0]              tap_center,
  output logic                    cmd_start_capture,
  output logic                    cmd_start_update,
  output logic                    cmd_swap,
  output logic                    cmd_abort,
  output logic                    apb_shadow_write,
  output logic [2:0]              apb_shadow_tap,
  output logic                    apb_shadow_select,
  output logic [27:0]             apb_shadow_value,
  input  logic                    status_busy,
  input  logic [2:0]              status_phase,
  input  logic                    status_shadow_owner,
  input  logic                    status_shadow_ready,
  input  logic                    status_capture_valid,
  input  logic                    status_active_set,
  input  logic                    event_capture_done,
  input  logic                    event_update_done,
  input  logic                    event_swap_done,
  input  logic                    event_error,
  input  logic [15:0]             update_cycles,
  input  logic [8:0]              singular_bins,
  input  logic                    target_singular,
  input  logic [15:0]             capture_ref_start,
  input  logic [15:0]             capture_obs_start,
  input  logic                    fir_saturated,
  input  logic [TAP_PAIRS*56-1:0] shadow_taps,
  input  logic [TAP_PAIRS*56-1:0] active_taps
);

  localparam logic [2:0] CENTER = 3'(TAP_PAIRS / 2);
  localparam logic [2:0] LAST_TAP = 3'(TAP_PAIRS - 1);
  localparam logic [31:0] ID_VALUE = {16'h7E0B, 8'h01, 8'(TAP_PAIRS)};

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_CMD = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h004;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] ADDRESS_CAPTURE_DELAY = 10'h006;
  localparam logic [9:0] ADDRESS_LAMBDA = 10'h007;
  localparam logic [9:0] ADDRESS_TAP_CENTER = 10'h008;
  localparam logic [9:0] ADDRESS_UPDATE_CYCLES = 10'h009;
  localparam logic [9:0] ADDRESS_SINGULAR_BINS = 10'h00A;
  localparam logic [9:0] ADDRESS_SATURATION = 10'h00B;
  localparam logic [9:0] ADDRESS_CAPTURE_START = 10'h00C;
  localparam logic [3:0] WINDOW_SHADOW = 4'h1;
  localparam logic [3:0] WINDOW_ACTIVE = 4'h2;

  // Request synchronizer
  logic request_sync;

  orx_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Core-in-reset flag for the APB half
  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

  // Handshake
  // A request is taken only on a rise that was seen low since this half's reset, so a request left high from
  // before a core reset is never performed. An access takes the cycle after the take, and the acknowledge
  // rises one cycle later, once the response is held.
  logic armed;
  logic take;
  logic access_valid;
  logic response_valid;

  assign take = armed & request_sync & ~acknowledge & ~access_valid & ~response_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      access_valid <= 1'b0;
      response_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed | ~request_sync;
      access_valid <= take;
      response_valid <= access_valid;
      if (response_valid) begin
        acknowledge <= 1'b1;
      end else if (~request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Capture the held request
  logic [9:0]  access_address;
  logic        access_write;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (take) begin
      access_address <= request_address;
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  // Decode
  logic       write;
  logic [4:0] tap_index;
  logic       tap_present;
  logic       shadow_word;
  logic       active_word;

  assign write = access_valid & access_write;
  assign tap_index = access_address[5:1];
  assign tap_present = tap_index < 5'(TAP_PAIRS);
  assign shadow_word = (access_address[9:6] == WINDOW_SHADOW) & tap_present;
  assign active_word = (access_address[9:6] == WINDOW_ACTIVE) & tap_present;

  // Register file clock gate
  logic register_clk;
  logic register_enable;

  assign register_enable = rst | access_valid | response_valid | event_capture_done | event_update_done |
                           event_swap_done | event_error | fir_saturated;

  orx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (register_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // Register file
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [15:0] saturation;
  logic [3:0]  irq_events;
  logic [3:0]  irq_cleared;
  logic [2:0]  center_written;

  assign irq_events = {event_error, event_swap_done, event_update_done, event_capture_done};
  assign irq_cleared = (write & (access_address == ADDRESS_IRQ_STATUS)) ? access_wdata[3:0] : 4'd0;
  assign center_written = (access_wdata[2:0] > LAST_TAP) ? LAST_TAP : access_wdata[2:0];

  always_ff @(posedge register_clk) begin
    if (rst) begin
      ctrl_auto_update <= 1'b0;
      ctrl_auto_swap <= 1'b0;
      ctrl_bypass <= 1'b0;
      irq_enable <= 4'd0;
      capture_delay <= 11'd0;
      lambda <= 24'd256;
      tap_center <= CENTER;
    end else if (write) begin
      case (access_address)
        ADDRESS_CTRL: begin
          ctrl_auto_update <= access_wdata[0];
          ctrl_auto_swap <= access_wdata[1];
          ctrl_bypass <= access_wdata[2];
        end
        ADDRESS_IRQ_ENABLE: irq_enable <= access_wdata[3:0];
        ADDRESS_CAPTURE_DELAY: capture_delay <= access_wdata[10:0];
        ADDRESS_LAMBDA: lambda <= access_wdata[23:0];
        ADDRESS_TAP_CENTER: tap_center <= center_written;
        default: ;
      endcase
    end
  end

  // Interrupt status
  // An event in the cycle of a clearing write keeps its bit set.
  always_ff @(posedge register_clk) begin
    if (rst) begin
      irq_status <= 4'd0;
    end else begin
      irq_status <= (irq_status & ~irq_cleared) | irq_events;
    end
  end

  // Saturation counter
  // A write restarts the count, and a saturated sample in the same cycle is not counted.
  always_ff @(posedge register_clk) begin
    if (rst) begin
      saturation <= 16'd0;
    end else if (write & (access_address == ADDRESS_SATURATION)) begin
      saturation <= 16'd0;
    end else if (fir_saturated & (saturation != 16'hFFFF)) begin
      saturation <= saturation + 16'd1;
    end
  end

  // Command pulses
  logic shadow_pending;

  always_ff @(posedge register_clk) begin
    if (rst) begin
      cmd_start_capture <= 1'b0;
      cmd_start_update <= 1'b0;
      cmd_swap <= 1'b0;
      cmd_abort <= 1'b0;
      shadow_pending <= 1'b0;
    end else begin
      cmd_start_capture <= write & (access_address == ADDRESS_CMD) & access_wdata[0];
      cmd_start_update <= write & (access_address == ADDRESS_CMD) & access_wdata[1];
      cmd_swap <= write & (access_address == ADDRESS_CMD) & access_wdata[2];
      cmd_abort <= write & (access_address == ADDRESS_CMD) & access_wdata[3];
      shadow_pending <= write & shadow_word;
    end
  end

  // Shadow write
  // Ownership is judged in the cycle of the write itself, so an update that starts after the access was decoded
  // still turns the write into an error.
  assign apb_shadow_write = shadow_pending & ~status_shadow_owner;
  assign apb_shadow_tap = access_address[3:1];
  assign apb_shadow_select = access_address[0];
  assign apb_shadow_value = {access_wdata[29:16], access_wdata[13:0]};

  // Tap words
  logic [27:0] shadow_tap_word [TAP_PAIRS*2];
  logic [27:0] active_tap_word [TAP_PAIRS*2];

  for (genvar k = 0; k < TAP_PAIRS * 2; k++) begin : tap_word
    assign shadow_tap_word[k] = shadow_taps[28*k +: 28];
    assign active_tap_word[k] = active_taps[28*k +: 28];
  end

  // Read multiplexer
  logic [27:0] tap_value;
  logic [31:0] read_value;

  always_comb begin
    tap_value = 28'd0;
    for (int k = 0; k < TAP_PAIRS * 2; k++) begin
      if (access_address[5:0] == 6'(k)) begin
        tap_value = access_address[7] ? active_tap_word[k] : shadow_tap_word[k];
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (access_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CTRL: read_value = {29'd0, ctrl_bypass, ctrl_auto_swap, ctrl_auto_update};
      ADDRESS_STATUS: read_value = {23'd0, status_active_set, irq_status[3], status_capture_valid,
                                    status_shadow_ready, status_shadow_owner, status_phase, status_busy};
      ADDRESS_IRQ_STATUS: read_value = {28'd0, irq_status};
      ADDRESS_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      ADDRESS_CAPTURE_DELAY: read_value = {21'd0, capture_delay};
      ADDRESS_LAMBDA: read_value = {8'd0, lambda};
      ADDRESS_TAP_CENTER: read_value = {29'd0, tap_center};
      ADDRESS_UPDATE_CYCLES: read_value = {16'd0, update_cycles};
      ADDRESS_SINGULAR_BINS: read_value = {15'd0, target_singular, 7'd0, singular_bins};
      ADDRESS_SATURATION: read_value = {16'd0, saturation};
      ADDRESS_CAPTURE_START: read_value = {capture_obs_start, capture_ref_start};
      default: begin
        if (shadow_word | active_word) begin
          read_value = {{2{tap_value[27]}}, tap_value[27:14], {2{tap_value[13]}}, tap_value[13:0]};
        end
      end
    endcase
  end

  // Hold the response while the acknowledge is up
  always_ff @(posedge clk) begin
    if (access_valid) begin
      response_rdata <= access_write ? 32'd0 : read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      response_error <= shadow_pending & status_shadow_owner;
    end
  end

  // Interrupt level for the APB half
  always_ff @(posedge clk) begin
    if (rst) begin
      core_irq <= 1'b0;
    end else begin
      core_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
