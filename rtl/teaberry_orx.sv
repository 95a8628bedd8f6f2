// TEABERRY-ORX top level

module teaberry_orx #(
  parameter int TAP_PAIRS = 3
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Observation stream
  input  logic        obs_valid,
  input  logic [15:0] obs_i,
  input  logic [15:0] obs_q,

  // Reference stream
  input  logic        ref_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,

  // Corrected stream
  output logic        cor_valid,
  output logic [15:0] cor_i,
  output logic [15:0] cor_q,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam logic [2:0] PHASE_CAPTURE = 3'd1;
  localparam logic [2:0] PHASE_FORWARD = 3'd2;
  localparam logic [2:0] PHASE_ACCUMULATE = 3'd3;
  localparam logic [2:0] PHASE_SOLVE = 3'd4;
  localparam logic [2:0] PHASE_INVERSE = 3'd5;
  localparam logic [2:0] PHASE_LOAD = 3'd6;

  // Core reset synchronizer
  // In test mode the port drives the reset directly, so scan controls it.
  logic rst_n_synced;
  logic core_rst_n;
  logic rst;

  orx_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  assign core_rst_n = test_mode ? rst_n : rst_n_synced;
  assign rst = ~core_rst_n;

  // Scan ports
  // The scan chains are stitched after placement, which rewires scan_out.
  assign scan_out = 8'd0;

  // Stream input registers
  logic        obs_valid_q;
  logic [15:0] obs_i_q;
  logic [15:0] obs_q_q;
  logic        ref_valid_q;
  logic [15:0] ref_i_q;
  logic [15:0] ref_q_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      obs_valid_q <= 1'b0;
      ref_valid_q <= 1'b0;
    end else begin
      obs_valid_q <= obs_valid;
      ref_valid_q <= ref_valid;
    end
  end

  always_ff @(posedge clk) begin
    obs_i_q <= obs_i;
    obs_q_q <= obs_q;
    ref_i_q <= ref_i;
    ref_q_q <= ref_q;
  end

  // Register block
  logic                    ctrl_auto_update;
  logic                    ctrl_auto_swap;
  logic                    ctrl_bypass;
  logic [10:0]             config_capture_delay;
  logic [23:0]             config_lambda;
  logic [2:0]              config_tap_center;
  logic                    cmd_start_capture;
  logic                    cmd_start_update;
  logic                    cmd_swap;
  logic                    cmd_abort;
  logic                    apb_shadow_write;
  logic [2:0]              apb_shadow_tap;
  logic                    apb_shadow_select;
  logic [27:0]             apb_shadow_value;
  logic [2:0]              phase;
  logic                    status_busy;
  logic                    status_shadow_owner;
  logic                    status_shadow_ready;
  logic                    status_capture_valid;
  logic                    status_active_set;
  logic                    event_capture_done;
  logic                    event_update_done;
  logic                    event_swap_done;
  logic                    event_error;
  logic [15:0]             update_cycles;
  logic [8:0]              singular_bins;
  logic                    target_singular;
  logic [15:0]             capture_ref_start;
  logic [15:0]             capture_obs_start;
  logic                    fir_saturated;
  logic [TAP_PAIRS*56-1:0] shadow_taps;
  logic [TAP_PAIRS*56-1:0] active_taps;

  orx_regs #(
    .TAP_PAIRS (TAP_PAIRS)
  ) u_regs (
    .pclk                 (pclk),
    .presetn              (presetn),
    .psel                 (psel),
    .penable              (penable),
    .pwrite               (pwrite),
    .paddr                (paddr),
    .pwdata               (pwdata),
    .prdata               (prdata),
    .pready               (pready),
    .pslverr              (pslverr),
    .irq                  (irq),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .clk                  (clk),
    .rst                  (rst),
    .ctrl_auto_update     (ctrl_auto_update),
    .ctrl_auto_swap       (ctrl_auto_swap),
    .ctrl_bypass          (ctrl_bypass),
    .capture_delay        (config_capture_delay),
    .lambda               (config_lambda),
    .tap_center           (config_tap_center),
    .cmd_start_capture    (cmd_start_capture),
    .cmd_start_update     (cmd_start_update),
    .cmd_swap             (cmd_swap),
    .cmd_abort            (cmd_abort),
    .apb_shadow_write     (apb_shadow_write),
    .apb_shadow_tap       (apb_shadow_tap),
    .apb_shadow_select    (apb_shadow_select),
    .apb_shadow_value     (apb_shadow_value),
    .status_busy          (status_busy),
    .status_phase         (phase),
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

  // Sequencer
  logic        unit_abort;
  logic        capture_start;
  logic [10:0] capture_delay;
  logic        capture_done;
  logic        fft_start;
  logic        fft_inverse;
  logic [2:0]  fft_frame;
  logic        fft_done;
  logic        xspec_start;
  logic [2:0]  xspec_frame;
  logic        xspec_done;
  logic        solver_start;
  logic [23:0] solver_lambda;
  logic        solver_done;
  logic [8:0]  solver_singular_bins;
  logic        solver_target_singular;
  logic        seq_spec_ce;
  logic [7:0]  seq_spec_addr;
  logic        seq_shadow_write;
  logic [2:0]  seq_shadow_tap;
  logic        seq_shadow_select;
  logic [27:0] seq_shadow_value;
  logic        swap;
  logic [33:0] spec_ref1_rdata;
  logic [33:0] spec_obs1_rdata;

  orx_sequencer #(
    .TAP_PAIRS (TAP_PAIRS)
  ) u_sequencer (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .ctrl_auto_update       (ctrl_auto_update),
    .ctrl_auto_swap         (ctrl_auto_swap),
    .config_capture_delay   (config_capture_delay),
    .config_lambda          (config_lambda),
    .config_tap_center      (config_tap_center),
    .cmd_start_capture      (cmd_start_capture),
    .cmd_start_update       (cmd_start_update),
    .cmd_swap               (cmd_swap),
    .cmd_abort              (cmd_abort),
    .apb_shadow_write       (apb_shadow_write),
    .phase                  (phase),
    .status_busy            (status_busy),
    .status_shadow_owner    (status_shadow_owner),
    .status_shadow_ready    (status_shadow_ready),
    .status_capture_valid   (status_capture_valid),
    .status_active_set      (status_active_set),
    .event_capture_done     (event_capture_done),
    .event_update_done      (event_update_done),
    .event_swap_done        (event_swap_done),
    .event_error            (event_error),
    .update_cycles          (update_cycles),
    .singular_bins          (singular_bins),
    .target_singular        (target_singular),
    .unit_abort             (unit_abort),
    .capture_start          (capture_start),
    .capture_delay          (capture_delay),
    .capture_done           (capture_done),
    .fft_start              (fft_start),
    .fft_inverse            (fft_inverse),
    .fft_frame              (fft_frame),
    .fft_done               (fft_done),
    .xspec_start            (xspec_start),
    .xspec_frame            (xspec_frame),
    .xspec_done             (xspec_done),
    .solver_start           (solver_start),
    .solver_lambda          (solver_lambda),
    .solver_done            (solver_done),
    .solver_singular_bins   (solver_singular_bins),
    .solver_target_singular (solver_target_singular),
    .spec_ce                (seq_spec_ce),
    .spec_addr              (seq_spec_addr),
    .spec_obs1_rdata        (spec_obs1_rdata),
    .spec_ref1_rdata        (spec_ref1_rdata),
    .shadow_write           (seq_shadow_write),
    .shadow_tap             (seq_shadow_tap),
    .shadow_select          (seq_shadow_select),
    .shadow_value           (seq_shadow_value),
    .swap                   (swap)
  );

  // Phase decode for the RAM multiplexers
  logic phase_capture;
  logic phase_forward;
  logic phase_accumulate;
  logic phase_solve;
  logic phase_inverse;
  logic phase_load;
  logic phase_transform;

  assign phase_capture = (phase == PHASE_CAPTURE);
  assign phase_forward = (phase == PHASE_FORWARD);
  assign phase_accumulate = (phase == PHASE_ACCUMULATE);
  assign phase_solve = (phase == PHASE_SOLVE);
  assign phase_inverse = (phase == PHASE_INVERSE);
  assign phase_load = (phase == PHASE_LOAD);
  assign phase_transform = phase_forward | phase_inverse;

  // Capture unit
  logic [3:0]  cap_ref_ce;
  logic        cap_ref_we;
  logic [7:0]  cap_ref_addr;
  logic [63:0] cap_ref_wdata;
  logic [3:0]  cap_obs_ce;
  logic        cap_obs_we;
  logic [7:0]  cap_obs_addr;
  logic [63:0] cap_obs_wdata;

  orx_capture u_capture (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .ref_valid (ref_valid_q),
    .ref_i     (ref_i_q),
    .ref_q     (ref_q_q),
    .obs_valid (obs_valid_q),
    .obs_i     (obs_i_q),
    .obs_q     (obs_q_q),
    .start     (capture_start),
    .abort     (unit_abort),
    .delay     (capture_delay),
    .busy      (),
    .done      (capture_done),
    .ref_start (capture_ref_start),
    .obs_start (capture_obs_start),
    .ref_ce    (cap_ref_ce),
    .ref_we    (cap_ref_we),
    .ref_addr  (cap_ref_addr),
    .ref_wdata (cap_ref_wdata),
    .obs_ce    (cap_obs_ce),
    .obs_we    (cap_obs_we),
    .obs_addr  (cap_obs_addr),
    .obs_wdata (cap_obs_wdata)
  );

  // FFT engine
  logic        fft_src_ce;
  logic [7:0]  fft_src_addr;
  logic [63:0] fft_src_ref_rdata;
  logic [63:0] fft_src_obs_rdata;
  logic        fft_spec_ref0_ce;
  logic        fft_spec_ref0_we;
  logic [7:0]  fft_spec_ref0_addr;
  logic [33:0] fft_spec_ref0_wdata;
  logic        fft_spec_ref1_ce;
  logic        fft_spec_ref1_we;
  logic [7:0]  fft_spec_ref1_addr;
  logic [33:0] fft_spec_ref1_wdata;
  logic        fft_spec_obs0_ce;
  logic        fft_spec_obs0_we;
  logic [7:0]  fft_spec_obs0_addr;
  logic [33:0] fft_spec_obs0_wdata;
  logic        fft_spec_obs1_ce;
  logic        fft_spec_obs1_we;
  logic [7:0]  fft_spec_obs1_addr;
  logic [33:0] fft_spec_obs1_wdata;
  logic [33:0] spec_ref0_rdata;
  logic [33:0] spec_obs0_rdata;

  orx_fft u_fft (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (fft_start),
    .abort           (unit_abort),
    .inverse         (fft_inverse),
    .frame           (fft_frame),
    .busy            (),
    .done            (fft_done),
    .src_ce          (fft_src_ce),
    .src_addr        (fft_src_addr),
    .src_ref_rdata   (fft_src_ref_rdata),
    .src_obs_rdata   (fft_src_obs_rdata),
    .spec_ref0_ce    (fft_spec_ref0_ce),
    .spec_ref0_we    (fft_spec_ref0_we),
    .spec_ref0_addr  (fft_spec_ref0_addr),
    .spec_ref0_wdata (fft_spec_ref0_wdata),
    .spec_ref0_rdata (spec_ref0_rdata),
    .spec_ref1_ce    (fft_spec_ref1_ce),
    .spec_ref1_we    (fft_spec_ref1_we),
    .spec_ref1_addr  (fft_spec_ref1_addr),
    .spec_ref1_wdata (fft_spec_ref1_wdata),
    .spec_ref1_rdata (spec_ref1_rdata),
    .spec_obs0_ce    (fft_spec_obs0_ce),
    .spec_obs0_we    (fft_spec_obs0_we),
    .spec_obs0_addr  (fft_spec_obs0_addr),
    .spec_obs0_wdata (fft_spec_obs0_wdata),
    .spec_obs0_rdata (spec_obs0_rdata),
    .spec_obs1_ce    (fft_spec_obs1_ce),
    .spec_obs1_we    (fft_spec_obs1_we),
    .spec_obs1_addr  (fft_spec_obs1_addr),
    .spec_obs1_wdata (fft_spec_obs1_wdata),
    .spec_obs1_rdata (spec_obs1_rdata)
  );

  // Cross-spectrum accumulator
  logic         xspec_spec_ref1_ce;
  logic [7:0]   xspec_spec_ref1_addr;
  logic         xspec_spec_obs1_ce;
  logic [7:0]   xspec_spec_obs1_addr;
  logic         xspec_corr_pow_ce;
  logic         xspec_corr_pow_we;
  logic [7:0]   xspec_corr_pow_addr;
  logic [127:0] xspec_corr_pow_wdata;
  logic         xspec_corr_ref_ce;
  logic         xspec_corr_ref_we;
  logic [7:0]   xspec_corr_ref_addr;
  logic [127:0] xspec_corr_ref_wdata;
  logic [127:0] corr_pow_rdata;
  logic [127:0] corr_ref_rdata;

  orx_xspec u_xspec (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (xspec_start),
    .abort           (unit_abort),
    .frame           (xspec_frame),
    .busy            (),
    .done            (xspec_done),
    .spec_ref1_ce    (xspec_spec_ref1_ce),
    .spec_ref1_addr  (xspec_spec_ref1_addr),
    .spec_ref1_rdata (spec_ref1_rdata),
    .spec_obs1_ce    (xspec_spec_obs1_ce),
    .spec_obs1_addr  (xspec_spec_obs1_addr),
    .spec_obs1_rdata (spec_obs1_rdata),
    .corr_pow_ce     (xspec_corr_pow_ce),
    .corr_pow_we     (xspec_corr_pow_we),
    .corr_pow_addr   (xspec_corr_pow_addr),
    .corr_pow_wdata  (xspec_corr_pow_wdata),
    .corr_pow_rdata  (corr_pow_rdata),
    .corr_ref_ce     (xspec_corr_ref_ce),
    .corr_ref_we     (xspec_corr_ref_we),
    .corr_ref_addr   (xspec_corr_ref_addr),
    .corr_ref_wdata  (xspec_corr_ref_wdata),
    .corr_ref_rdata  (corr_ref_rdata)
  );

  // Solver
  logic        solver_corr_ce;
  logic [7:0]  solver_corr_addr;
  logic        solver_weight_ce;
  logic        solver_weight_we;
  logic [7:0]  solver_weight_addr;
  logic [63:0] solver_weight_wdata;
  logic [63:0] weight_rdata;

  orx_solver u_solver (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (solver_start),
    .abort           (unit_abort),
    .lambda          (solver_lambda),
    .busy            (),
    .done            (solver_done),
    .singular_bins   (solver_singular_bins),
    .target_singular (solver_target_singular),
    .corr_ce         (solver_corr_ce),
    .corr_addr       (solver_corr_addr),
    .corr_pow_rdata  (corr_pow_rdata),
    .corr_ref_rdata  (corr_ref_rdata),
    .weight_ce       (solver_weight_ce),
    .weight_we       (solver_weight_we),
    .weight_addr     (solver_weight_addr),
    .weight_wdata    (solver_weight_wdata)
  );

  // Widely linear FIR
  // The sequencer owns the shadow port while an update runs, the register block otherwise.
  logic        fir_shadow_write;
  logic [2:0]  fir_shadow_tap;
  logic        fir_shadow_select;
  logic [27:0] fir_shadow_value;
  logic        fir_out_valid;
  logic [15:0] fir_out_i;
  logic [15:0] fir_out_q;

  assign fir_shadow_write = status_shadow_owner ? seq_shadow_write : apb_shadow_write;
  assign fir_shadow_tap = status_shadow_owner ? seq_shadow_tap : apb_shadow_tap;
  assign fir_shadow_select = status_shadow_owner ? seq_shadow_select : apb_shadow_select;
  assign fir_shadow_value = status_shadow_owner ? seq_shadow_value : apb_shadow_value;

  orx_fir #(
    .TAP_PAIRS (TAP_PAIRS)
  ) u_fir (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (obs_valid_q),
    .in_i          (obs_i_q),
    .in_q          (obs_q_q),
    .bypass        (ctrl_bypass),
    .shadow_write  (fir_shadow_write),
    .shadow_tap    (fir_shadow_tap),
    .shadow_select (fir_shadow_select),
    .shadow_value  (fir_shadow_value),
    .swap          (swap),
    .out_valid     (fir_out_valid),
    .out_i         (fir_out_i),
    .out_q         (fir_out_q),
    .saturated     (fir_saturated),
    .shadow_taps   (shadow_taps),
    .active_taps   (active_taps)
  );

  // Stream output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cor_valid <= 1'b0;
    end else begin
      cor_valid <= fir_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    cor_i <= fir_out_i;
    cor_q <= fir_out_q;
  end

  // Capture RAMs
  // Write data always comes from the capture, because the forward transform only reads.
  logic [3:0]  source_read;
  logic [3:0]  cap_ref_ram_ce;
  logic [3:0]  cap_obs_ram_ce;
  logic        cap_ref_ram_we;
  logic        cap_obs_ram_we;
  logic [7:0]  cap_ref_ram_addr;
  logic [7:0]  cap_obs_ram_addr;
  logic [3:0][63:0] cap_ref_rdata;
  logic [3:0][63:0] cap_obs_rdata;

  assign source_read = (phase_forward & fft_src_ce) ? 4'(1 << fft_frame[2:1]) : 4'd0;
  assign cap_ref_ram_ce = phase_capture ? cap_ref_ce : source_read;
  assign cap_obs_ram_ce = phase_capture ? cap_obs_ce : source_read;
  assign cap_ref_ram_we = phase_capture & cap_ref_we;
  assign cap_obs_ram_we = phase_capture & cap_obs_we;
  assign cap_ref_ram_addr = phase_capture ? cap_ref_addr : fft_src_addr;
  assign cap_obs_ram_addr = phase_capture ? cap_obs_addr : fft_src_addr;

  orx_sram_256x64 u_cap_ref0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (cap_ref_ram_ce[0]),
    .we      (cap_ref_ram_we),
    .addr    (cap_ref_ram_addr),
    .wdata   (cap_ref_wdata),
    .rdata   (cap_ref_rdata[0])
  );

  orx_sram_256x64 u_cap_ref1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (cap_ref_ram_ce[1]),
    .we      (cap_ref_ram_we),
    .addr    (cap_ref_ram_addr),
    .wdata   (cap_ref_wdata),
    .rdata   (cap_ref_rdata[1])
  );

  orx_sram_256x64 u_cap_ref2 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (cap_ref_ram_ce[2]),
    .we      (cap_ref_ram_we),
    .addr    (cap_ref_ram_addr),
    .wdata   (cap_ref_wdata),
    .rdata   (cap_ref_rdata[2])
  );

  orx_sram_256x64 u_cap_ref3 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (cap_ref_ram_ce[3]),
    .we      (cap_ref_ram_we),
    .addr    (cap_ref_ram_addr),
    .wdata   (cap_ref_wdata),
    .rdata   (cap_ref_rdata[3])
  );

  orx_sram_256x64 u_cap_obs0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (cap_obs_ram_ce[0]),
    .we      (cap_obs_ram_we),
    .addr    (cap_obs_ram_addr),
    .wdata   (cap_obs_wdata),
    .rdata   (cap_obs_rdata[0])
  );

  orx_sram_256x64 u_cap_obs1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (cap_obs_ram_ce[1]),
    .we      (cap_obs_ram_we),
    .addr    (cap_obs_ram_addr),
    .wdata   (cap_obs_wdata),
    .rdata   (cap_obs_rdata[1])
  );

  orx_sram_256x64 u_cap_obs2 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (cap_obs_ram_ce[2]),
    .we      (cap_obs_ram_we),
    .addr    (cap_obs_ram_addr),
    .wdata   (cap_obs_wdata),
    .rdata   (cap_obs_rdata[2])
  );

  orx_sram_256x64 u_cap_obs3 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (cap_obs_ram_ce[3]),
    .we      (cap_obs_ram_we),
    .addr    (cap_obs_ram_addr),
    .wdata   (cap_obs_wdata),
    .rdata   (cap_obs_rdata[3])
  );

  // Transform source data
  assign fft_src_ref_rdata = phase_inverse ? weight_rdata : cap_ref_rdata[fft_frame[2:1]];
  assign fft_src_obs_rdata = phase_inverse ? weight_rdata : cap_obs_rdata[fft_frame[2:1]];

  // Spectra RAMs A
  orx_sram_256x34 u_spec_ref0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (phase_transform & fft_spec_ref0_ce),
    .we      (phase_transform & fft_spec_ref0_we),
    .addr    (fft_spec_ref0_addr),
    .wdata   (fft_spec_ref0_wdata),
    .rdata   (spec_ref0_rdata)
  );

  orx_sram_256x34 u_spec_obs0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (phase_transform & fft_spec_obs0_ce),
    .we      (phase_transform & fft_spec_obs0_we),
    .addr    (fft_spec_obs0_addr),
    .wdata   (fft_spec_obs0_wdata),
    .rdata   (spec_obs0_rdata)
  );

  // Spectra RAMs B
  // Only the transform writes them, so write enable and data come from it alone.
  logic       spec_ref1_ce;
  logic [7:0] spec_ref1_addr;
  logic       spec_obs1_ce;
  logic [7:0] spec_obs1_addr;

  always_comb begin
    spec_ref1_ce = 1'b0;
    spec_ref1_addr = fft_spec_ref1_addr;
    spec_obs1_ce = 1'b0;
    spec_obs1_addr = fft_spec_obs1_addr;
    if (phase_transform) begin
      spec_ref1_ce = fft_spec_ref1_ce;
      spec_obs1_ce = fft_spec_obs1_ce;
    end else if (phase_accumulate) begin
      spec_ref1_ce = xspec_spec_ref1_ce;
      spec_ref1_addr = xspec_spec_ref1_addr;
      spec_obs1_ce = xspec_spec_obs1_ce;
      spec_obs1_addr = xspec_spec_obs1_addr;
    end else if (phase_load) begin
      spec_ref1_ce = seq_spec_ce;
      spec_ref1_addr = seq_spec_addr;
      spec_obs1_ce = seq_spec_ce;
      spec_obs1_addr = seq_spec_addr;
    end
  end

  orx_sram_256x34 u_spec_ref1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (spec_ref1_ce),
    .we      (phase_transform & fft_spec_ref1_we),
    .addr    (spec_ref1_addr),
    .wdata   (fft_spec_ref1_wdata),
    .rdata   (spec_ref1_rdata)
  );

  orx_sram_256x34 u_spec_obs1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (spec_obs1_ce),
    .we      (phase_transform & fft_spec_obs1_we),
    .addr    (spec_obs1_addr),
    .wdata   (fft_spec_obs1_wdata),
    .rdata   (spec_obs1_rdata)
  );

  // Correlation RAMs
  logic       corr_pow_ce;
  logic [7:0] corr_pow_addr;
  logic       corr_ref_ce;
  logic [7:0] corr_ref_addr;

  always_comb begin
    corr_pow_ce = 1'b0;
    corr_pow_addr = xspec_corr_pow_addr;
    corr_ref_ce = 1'b0;
    corr_ref_addr = xspec_corr_ref_addr;
    if (phase_accumulate) begin
      corr_pow_ce = xspec_corr_pow_ce;
      corr_ref_ce = xspec_corr_ref_ce;
    end else if (phase_solve) begin
      corr_pow_ce = solver_corr_ce;
      corr_pow_addr = solver_corr_addr;
      corr_ref_ce = solver_corr_ce;
      corr_ref_addr = solver_corr_addr;
    end
  end

  orx_sram_256x128 u_corr_pow (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (corr_pow_ce),
    .we      (phase_accumulate & xspec_corr_pow_we),
    .addr    (corr_pow_addr),
    .wdata   (xspec_corr_pow_wdata),
    .rdata   (corr_pow_rdata)
  );

  orx_sram_256x128 u_corr_ref (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (corr_ref_ce),
    .we      (phase_accumulate & xspec_corr_ref_we),
    .addr    (corr_ref_addr),
    .wdata   (xspec_corr_ref_wdata),
    .rdata   (corr_ref_rdata)
  );

  // Weights RAM
  logic       weight_ce;
  logic [7:0] weight_addr;

  always_comb begin
    weight_ce = 1'b0;
    weight_addr = solver_weight_addr;
    if (phase_solve) begin
      weight_ce = solver_weight_ce;
    end else if (phase_inverse) begin
      weight_ce = fft_src_ce;
      weight_addr = fft_src_addr;
    end
  end

  orx_sram_256x64 u_weight (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (weight_ce),
    .we      (phase_solve & solver_weight_we),
    .addr    (weight_addr),
    .wdata   (solver_weight_wdata),
    .rdata   (weight_rdata)
  );

endmodule
