// Register block

module orx_regs #(
  parameter int TAP_PAIRS = 3
) (
  input  logic                    pclk,
  input  logic                    presetn,
  input  logic                    psel,
  input  logic                    penable,
  input  logic                    pwrite,
  input  logic [11:0]             paddr,
  input  logic [31:0]             pwdata,
  output logic [31:0]             prdata,
  output logic                    pready,
  output logic                    pslverr,
  output logic                    irq,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic                    clk,
  input  logic                    rst,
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

  // Bridge between the halves
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_irq;
  logic        core_in_reset;

  orx_regs_apb u_apb (
    .pclk            (pclk),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .irq             (irq),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .core_irq        (core_irq),
    .core_in_reset   (core_in_reset)
  );

  orx_regs_core #(
    .TAP_PAIRS (TAP_PAIRS)
  ) u_core (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .request              (request),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_wdata        (request_wdata),
    .acknowledge          (acknowledge),
    .response_rdata       (response_rdata),
    .response_error       (response_error),
    .core_irq             (core_irq),
    .core_in_reset        (core_in_reset),
    .ctrl_auto_update     (ctrl_auto_update),
    .ctrl_auto_swap       (ctrl_auto_swap),
    .ctrl_bypass          (ctrl_bypass),
    .capture_delay        (capture_delay),
    .lambda               (lambda),
    .tap_center           (tap_center),
    .cmd_start_capture    (cmd_start_capture),
    .cmd_start_update     (cmd_start_update),
    .cmd_swap             (cmd_swap),
    .cmd_abort            (cmd_abort),
    .apb_shadow_write     (apb_shadow_write),
    .apb_shadow_tap       (apb_shadow_tap),
    .apb_shadow_select    (apb_shadow_select),
    .apb_shadow_value     (apb_shadow_value),
    .status_busy          (status_busy),
    .status_phase         (status_phase),
    .status_shadow_owner  (status_shadow_owner),
    .status_shadow_ready  (status_shadow_ready),
    .status_capture_valid (status_capture_valid),
    .status_active_set    (status_active_set),
    .event_capture_done   (event_capture_done),
    .event_update_done    (event_update_done),
    .event_swap_done      (event_swap_done),
    .event_error          (event_error),
    .update_cycles        (update_cycles),
    .singular_bins        (singular_bins),
    .target_singular      (target_singular),
    .capture_ref_start    (capture_ref_start),
    .capture_obs_start    (capture_obs_start),
    .fir_saturated        (fir_saturated),
    .shadow_taps          (shadow_taps),
    .active_taps          (active_taps)
  );

endmodule
