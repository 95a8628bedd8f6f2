// TEABERRY-ORX testbench

module teaberry_orx_tb;

  import orx_tb_pkg::*;

  // Clocks
  real    period_ns;
  int     clk_high_ps;
  int     clk_low_ps;
  real    pclk_phase_ns = 0.0;
  logic   clk;
  logic   pclk;
  longint cycle;

  // Ports
  logic        rst_n;
  logic        presetn;
  logic        obs_valid;
  logic [15:0] obs_i;
  logic [15:0] obs_q;
  logic        ref_valid;
  logic [15:0] ref_i;
  logic [15:0] ref_q;
  logic        cor_valid;
  logic [15:0] cor_i;
  logic [15:0] cor_q;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // Run state
  string       test_name;
  string       cases_dir;
  int          seed;
  int          tap_pairs;
  int          reset_center;
  tap_set_t    shadow_mirror;
  tap_set_t    active_mirror;
  int          swap_count;
  bit          x_check;
  longint      watchdog_cycles = 1000000;
  longint      release_edge;
  longint      last_update_register;

  teaberry_orx dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .obs_valid (obs_valid),
    .obs_i     (obs_i),
    .obs_q     (obs_q),
    .ref_valid (ref_valid),
    .ref_i     (ref_i),
    .ref_q     (ref_q),
    .cor_valid (cor_valid),
    .cor_i     (cor_i),
    .cor_q     (cor_q),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  orx_stream_driver ref_driver (
    .clk         (clk),
    .observation (1'b0),
    .cycle       (cycle),
    .valid       (ref_valid),
    .sample_i    (ref_i),
    .sample_q    (ref_q)
  );

  orx_stream_driver obs_driver (
    .clk         (clk),
    .observation (1'b1),
    .cycle       (cycle),
    .valid       (obs_valid),
    .sample_i    (obs_i),
    .sample_q    (obs_q)
  );

  orx_apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  orx_stream_checker monitor (
    .clk       (clk),
    .cycle     (cycle),
    .rst_n     (rst_n),
    .obs_valid (obs_valid),
    .obs_i     (obs_i),
    .obs_q     (obs_q),
    .cor_valid (cor_valid),
    .cor_i     (cor_i),
    .cor_q     (cor_q)
  );

  // Reset and test inputs change shortly after the clk edge
  localparam real CLK_DRIVE_NS = 0.1;

  // Stream patterns and sources
  localparam int PATTERN_OFF    = 0;
  localparam int PATTERN_FULL   = 1;
  localparam int PATTERN_RATIO  = 2;
  localparam int PATTERN_BURST  = 3;
  localparam int PATTERN_RANDOM = 4;
  localparam int SOURCE_CASE    = 0;
  localparam int SOURCE_RANDOM  = 1;
  localparam int SOURCE_ZERO    = 2;

  // Core clock, high and low within 1 ps of the period
  initial begin
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    clk = 1'b0;
    forever begin
      #(clk_low_ps / 1000.0);
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // APB clock, 100 MHz at a phase set by the seed
  initial begin
    pclk = 1'b0;
    wait (pclk_phase_ns > 0.0);
    #(pclk_phase_ns);
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  initial
    cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Control outputs are never unknown once the first reset has acted. In test
  // mode the scan outputs carry the chains, so only func mode is checked.
  always @(posedge clk) begin
    if (x_check && test_mode === 1'b0) begin
      if ($isunknown(scan_out))
        report_error($sformatf("scan_out unknown (%b)", scan_out));
      else if (scan_out !== 8'h00)
        report_error($sformatf("scan_out %02h in func mode", scan_out));
    end
  end

  // Fail the run when the bench changes a reset, test or APB input in the time
  // step of an edge that samples it, because a netlist may then take either
  // value. The stream inputs are exempt, as they change by nonblocking
  // assignment at the clk edge.
  realtime clk_edge_time = -1.0;
  realtime pclk_edge_time = -1.0;
  realtime core_input_time = -1.0;
  realtime apb_input_time = -1.0;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    if (core_input_time == clk_edge_time)
      report_error("bench changed rst_n, test_mode, scan_en or scan_in at a clk edge");
  end

  always @(posedge pclk) begin
    pclk_edge_time = $realtime;
    if (apb_input_time == pclk_edge_time)
      report_error("bench changed presetn, an APB input, test_mode, scan_en or scan_in at a pclk edge");
  end

  always @(rst_n or test_mode or scan_en or scan_in) begin
    core_input_time = $realtime;
    if (core_input_time == clk_edge_time)
      report_error("bench changed rst_n, test_mode, scan_en or scan_in at a clk edge");
  end

  always @(presetn or psel or penable or pwrite or paddr or pwdata or test_mode or scan_en or scan_in) begin
    apb_input_time = $realtime;
    if (apb_input_time == pclk_edge_time)
      report_error("bench changed presetn, an APB input, test_mode, scan_en or scan_in at a pclk edge");
  end

  // Step off a pclk edge that falls now before driving presetn, test_mode or
  // scan_en, because they change at times counted in clk cycles or delays
  task automatic leave_pclk_edge();
    if (apb.at_pclk_edge())
      #(CLK_DRIVE_NS);
  endtask

  always @(posedge pclk) begin
    if (x_check) begin
      if ($isunknown(pready))
        report_error("pready unknown");
      if ($isunknown(pslverr))
        report_error("pslverr unknown");
      if ($isunknown(irq))
        report_error("irq unknown");
      if (pready === 1'b1 && psel === 1'b1 && penable === 1'b1 && !pwrite && $isunknown(prdata))
        report_error($sformatf("prdata unknown at the end of a read of %03h", paddr));
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  // Finish the run
  task automatic finish_run();
    if (apb.timeouts != 0)
      report_error($sformatf("%0d APB transfers never ended", apb.timeouts));
    if (monitor.buffering)
      report_error($sformatf("corrected samples still wait for mode %0d", monitor.buffer_mode));
    $display("%t %s: %0d cycles, %0d corrected samples checked, %0d errors", $realtime, test_name, cycle,
             monitor.outputs, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

  // Test steps live in a class, so that the simulator builds each step once
  // and not at every place that calls it
  class orx_test;

    // ------------------------------------------------------------------
    // Reporting

    task automatic note(string message);
      $display("%t %s: %s", $realtime, test_name, message);
    endtask

    // ------------------------------------------------------------------
    // APB access

    task automatic access(bit write, logic [11:0] address, logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output bit done,
                          input bit immediate = 1'b0);
      apb.transfer(write, address, data, read_data, error, done, immediate);
    endtask

    task automatic rd(logic [11:0] address, output logic [31:0] data);
      bit error;
      bit done;
      apb.transfer(1'b0, address, 32'h0, data, error, done);
      if (!done)
        report_error($sformatf("read of %03h did not end", address));
      else if (error)
        report_error($sformatf("read of %03h ended with pslverr", address));
    endtask

    task automatic wr(logic [11:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit          error;
      bit          done;
      apb.transfer(1'b1, address, data, unused, error, done);
      if (!done)
        report_error($sformatf("write of %08h to %03h did not end", data, address));
      else if (error)
        report_error($sformatf("write of %08h to %03h ended with pslverr", data, address));
    endtask

    task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      rd(address, data);
      if (data !== expected)
        report_error($sformatf("%s: %03h reads %08h, expected %08h", what, address, data, expected));
    endtask

    task automatic expect_masked(logic [11:0] address, logic [31:0] mask, logic [31:0] expected,
                                 string what);
      logic [31:0] data;
      rd(address, data);
      if ((data & mask) !== (expected & mask))
        report_error($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, address,
                               data, expected, mask));
    endtask

    function automatic int phase_of(logic [31:0] status);
      return int'(status[3:1]);
    endfunction

    task automatic wait_pclk(int count);
      repeat (count) @(posedge pclk);
    endtask

    task automatic wait_clk(int count);
      repeat (count) @(posedge clk);
    endtask

    // Poll STATUS until its phase is the one given
    task automatic wait_phase(int phase, longint timeout, output logic [31:0] status, output bit reached);
      longint deadline;
      deadline = cycle + timeout;
      reached = 1'b0;
      forever begin
        rd(REG_STATUS, status);
        if (phase_of(status) == phase) begin
          reached = 1'b1;
          return;
        end
        if (cycle > deadline) begin
          report_error($sformatf("phase %0d not reached in %0d cycles (STATUS %08h)", phase, timeout,
                                 status));
          return;
        end
      end
    endtask

    // Wait until irq shows one of the bits, clearing the others
    task automatic wait_irq(logic [31:0] bits, longint timeout, output logic [31:0] status);
      longint deadline;
      deadline = cycle + timeout;
      status = 0;
      forever begin
        @(posedge pclk);
        if (irq === 1'b1) begin
          rd(REG_IRQ_STATUS, status);
          if ((status & bits) != 0)
            return;
          if ((status & IRQ_ERROR) != 0)
            report_error($sformatf("unexpected error interrupt (IRQ_STATUS %08h)", status));
          if (status != 0)
            wr(REG_IRQ_STATUS, status);
        end
        if (cycle > deadline) begin
          report_error($sformatf("no interrupt for %08h in %0d cycles", bits, timeout));
          status = 0;
          return;
        end
      end
    endtask

    // Check that irq shows the level within three pclk cycles, looking just
    // after each edge so that the edge's own update counts
    task automatic expect_irq(bit level, string what);
      for (int k = 0; k < 3; k++) begin
        @(posedge pclk);
        #(0.5);
        if (irq === level)
          return;
      end
      report_error($sformatf("%s: irq %b, expected %b within three pclk cycles", what, irq, level));
    endtask

    // Issue a command that the phase must drop, and check the error it sets
    task automatic expect_dropped(logic [31:0] command, string what);
      logic [31:0] data;
      wr(REG_IRQ_STATUS, IRQ_ERROR);
      wr(REG_CMD, command);
      rd(REG_IRQ_STATUS, data);
      if ((data & IRQ_ERROR) == 0)
        report_error($sformatf("%s: command %0h was not dropped with error (IRQ_STATUS %08h)", what,
                               command, data));
      rd(REG_STATUS, data);
      if (data[STATUS_ERROR] !== 1'b1)
        report_error($sformatf("%s: STATUS.error clear after a dropped command (%08h)", what, data));
      rd(REG_IRQ_ENABLE, data);
      if ((data & IRQ_ERROR) != 0)
        expect_irq(1'b1, {what, ", irq for the error"});
      wr(REG_IRQ_STATUS, IRQ_ERROR);
    endtask

    task automatic expect_no_error(string what);
      logic [31:0] data;
      rd(REG_IRQ_STATUS, data);
      if ((data & IRQ_ERROR) != 0)
        report_error($sformatf("%s: IRQ_STATUS.error set (%08h)", what, data));
    endtask

    // ------------------------------------------------------------------
    // Tap windows

    task automatic read_window(logic [11:0] base, output tap_set_t taps);
      logic [31:0] data;
      taps = '0;
      for (int m = 0; m < tap_pairs; m++) begin
        rd(base + 12'(8 * m), data);
        taps.h1[m] = data;
        rd(base + 12'(8 * m + 4), data);
        taps.h2[m] = data;
      end
    endtask

    task automatic expect_window(logic [11:0] base, tap_set_t taps, string what);
      tap_set_t seen;
      read_window(base, seen);
      for (int m = 0; m < tap_pairs; m++) begin
        if (seen.h1[m] !== taps.h1[m])
          report_error($sformatf("%s: h1[%0d] at %03h is %08h, expected %08h", what, m,
                                 base + 12'(8 * m), seen.h1[m], taps.h1[m]));
        if (seen.h2[m] !== taps.h2[m])
          report_error($sformatf("%s: h2[%0d] at %03h is %08h, expected %08h", what, m,
                                 base + 12'(8 * m + 4), seen.h2[m], taps.h2[m]));
      end
    endtask

    // Check that the words beyond the last tap pair read 0
    task automatic expect_window_tail(logic [11:0] base, string what);
      for (int word = 2 * tap_pairs; word < 64; word++)
        expect_read(base + 12'(4 * word), 32'h0, what);
    endtask

    task automatic write_shadow(tap_set_t taps);
      for (int m = 0; m < tap_pairs; m++) begin
        wr(WINDOW_SHADOW + 12'(8 * m), taps.h1[m]);
        wr(WINDOW_SHADOW + 12'(8 * m + 4), taps.h2[m]);
      end
      shadow_mirror = taps;
    endtask

    function automatic tap_set_t random_taps(int style);
      tap_set_t taps;
      int       center;
      taps = '0;
      center = $urandom_range(tap_pairs - 1, 0);
      for (int m = 0; m < tap_pairs; m++) begin
        case (style)
          0: begin
            taps.h1[m] = tap_word($signed($urandom_range(1200, 0)) - 600,
                                  $signed($urandom_range(1200, 0)) - 600);
            taps.h2[m] = tap_word($signed($urandom_range(600, 0)) - 300,
                                  $signed($urandom_range(600, 0)) - 300);
          end
          1: begin
            taps.h1[m] = tap_word($signed($urandom_range(16383, 0)) - 8192,
                                  $signed($urandom_range(16383, 0)) - 8192);
            taps.h2[m] = tap_word($signed($urandom_range(16383, 0)) - 8192,
                                  $signed($urandom_range(16383, 0)) - 8192);
          end
          default: begin
            taps.h1[m] = tap_word(8191, -8192);
            taps.h2[m] = tap_word(8191, 8191);
          end
        endcase
      end
      if (style == 0)
        taps.h1[center] = tap_word(2048 + $signed($urandom_range(800, 0)) - 400,
                                   $signed($urandom_range(400, 0)) - 200);
      return taps;
    endfunction

    // Swap the shadow set in by command in idle or capture
    task automatic swap_known(string what);
      logic [31:0] status_before;
      logic [31:0] status_after;
      logic [31:0] flags;
      int          mode;
      fir_mode_t   latest;
      latest = monitor.latest_mode();
      mode = monitor.push_mode(tap_mode(shadow_mirror, latest.bypass, COLUMN_NONE));
      rd(REG_STATUS, status_before);
      wr(REG_IRQ_STATUS, IRQ_SWAP_DONE);
      wr(REG_CMD, CMD_SWAP);
      swap_count++;
      active_mirror = shadow_mirror;
      rd(REG_STATUS, status_after);
      if (status_after[STATUS_ACTIVE_SET] === status_before[STATUS_ACTIVE_SET])
        report_error($sformatf("%s: STATUS.active_set did not toggle (%08h then %08h)", what, status_before,
                               status_after));
      if (status_after[STATUS_ACTIVE_SET] !== 1'(swap_count % 2))
        report_error($sformatf("%s: STATUS.active_set %b after %0d swaps", what,
                               status_after[STATUS_ACTIVE_SET], swap_count));
      if (status_after[STATUS_SHADOW_READY] !== 1'b0)
        report_error($sformatf("%s: shadow_ready set after a swap (%08h)", what, status_after));
      rd(REG_IRQ_STATUS, flags);
      if ((flags & IRQ_SWAP_DONE) == 0)
        report_error($sformatf("%s: IRQ_STATUS.swap_done clear after a swap (%08h)", what, flags));
      wr(REG_IRQ_STATUS, IRQ_SWAP_DONE);
      monitor.commit(mode);
    endtask

    // ------------------------------------------------------------------
    // Resets

    // Assert both resets; rst_n for core_cycles clk cycles, presetn for apb_ns
    task automatic reset_both(int core_cycles, real apb_ns);
      @(posedge clk);
      #(CLK_DRIVE_NS);
      leave_pclk_edge();
      rst_n = 1'b0;
      presetn = 1'b0;
      fork
        begin
          repeat (core_cycles) @(posedge clk);
          #(CLK_DRIVE_NS);
          rst_n = 1'b1;
        end
        begin
          #(apb_ns);
          leave_pclk_edge();
          presetn = 1'b1;
        end
      join
      swap_count = 0;
      shadow_mirror = identity_taps(reset_center);
      active_mirror = identity_taps(reset_center);
    endtask

    task automatic core_reset(int core_cycles);
      @(posedge clk);
      #(CLK_DRIVE_NS);
      rst_n = 1'b0;
      repeat (core_cycles) @(posedge clk);
      #(CLK_DRIVE_NS);
      rst_n = 1'b1;
      swap_count = 0;
      shadow_mirror = identity_taps(reset_center);
      active_mirror = identity_taps(reset_center);
    endtask

    task automatic apb_reset(real apb_ns);
      #0.1;
      leave_pclk_edge();
      presetn = 1'b0;
      #(apb_ns);
      leave_pclk_edge();
      presetn = 1'b1;
    endtask

    // Read a register straight after a core reset ends, the first setup phase in
    // the pclk cycle under way. Transfers may end with pslverr until the APB half
    // sees the core-in-reset flag clear.
    task automatic first_read_after_core_reset(logic [11:0] address, logic [31:0] expected,
                                               string what, bit compare = 1'b1);
      logic [31:0] data;
      bit          error;
      bit          done;
      longint      ended;
      release_edge = apb.edges;
      for (int attempt = 0; attempt < 8; attempt++) begin
        apb.transfer(1'b0, address, 32'h0, data, error, done, attempt == 0);
        ended = apb.end_edge - release_edge + 1;
        if (!done) begin
          report_error($sformatf("%s: first read of %03h did not end", what, address));
          return;
        end
        if (!error) begin
          if (compare && data !== expected)
            report_error($sformatf("%s: first read of %03h is %08h, expected %08h", what, address, data,
                                   expected));
          note($sformatf("%s: first read after the core reset ended normally at pclk edge %0d (attempt %0d)",
                         what, ended, attempt + 1));
          return;
        end
        if (data !== 32'h0)
          report_error($sformatf("%s: read with pslverr returned %08h, not 0", what, data));
        if (ended > 5)
          report_error($sformatf("%s: pslverr %0d pclk cycles after the core reset ended", what, ended));
      end
      report_error($sformatf("%s: no normal transfer after the core reset", what));
    endtask

    // Check the value of every register after a core reset
    task automatic expect_reset_values(string what);
      expect_read(REG_ID, {PART_NUMBER, REVISION, 8'(tap_pairs)}, {what, ", ID"});
      expect_read(REG_CTRL, 32'h0, {what, ", CTRL"});
      expect_read(REG_CMD, 32'h0, {what, ", CMD"});
      expect_read(REG_STATUS, 32'h0, {what, ", STATUS"});
      expect_read(REG_IRQ_STATUS, 32'h0, {what, ", IRQ_STATUS"});
      expect_read(REG_IRQ_ENABLE, 32'h0, {what, ", IRQ_ENABLE"});
      expect_read(REG_CAPTURE_DELAY, 32'h0, {what, ", CAPTURE_DELAY"});
      expect_read(REG_LAMBDA, LAMBDA_RESET, {what, ", LAMBDA"});
      expect_read(REG_TAP_CENTER, 32'(reset_center), {what, ", TAP_CENTER"});
      expect_read(REG_UPDATE_CYCLES, 32'h0, {what, ", UPDATE_CYCLES"});
      expect_read(REG_SINGULAR_BINS, 32'h0, {what, ", SINGULAR_BINS"});
      expect_read(REG_SATURATION, 32'h0, {what, ", SATURATION"});
      expect_read(REG_CAPTURE_START, 32'h0, {what, ", CAPTURE_START"});
      expect_window(WINDOW_SHADOW, identity_taps(reset_center), {what, ", SHADOW"});
      expect_window(WINDOW_ACTIVE, identity_taps(reset_center), {what, ", ACTIVE"});
      expect_irq(1'b0, what);
    endtask

    // Reset both domains and wait until the core answers
    task automatic reset_all();
      reset_both(40, 40.0);
      first_read_after_core_reset(REG_ID, {PART_NUMBER, REVISION, 8'(tap_pairs)}, "reset");
    endtask

    // ------------------------------------------------------------------
    // Model cases

    function automatic tap_set_t case_tap_set();
      tap_set_t taps;
      taps = '0;
      for (int m = 0; m < tap_pairs; m++) begin
        taps.h1[m] = case_taps[m];
        taps.h2[m] = case_taps[tap_pairs + m];
      end
      return taps;
    endfunction

    function automatic string tap_text(tap_set_t taps);
      string text;
      text = "";
      for (int m = 0; m < tap_pairs; m++)
        text = {text, $sformatf(" h1[%0d]=(%0d,%0d) h2[%0d]=(%0d,%0d)", m, word_re(taps.h1[m]),
                                word_im(taps.h1[m]), m, word_re(taps.h2[m]), word_im(taps.h2[m]))};
      return text;
    endfunction

    task automatic load_file(string name, string file, ref int unsigned words[$], input int expected,
                             inout bit ok);
      int count;
      count = read_hex({cases_dir, "/", name, "/", file}, words);
      if (count == -1) begin
        report_error($sformatf("case %s: %s is missing", name, file));
        ok = 1'b0;
      end else if (count == -2) begin
        report_error($sformatf("case %s: %s has a line that is not one hex word", name, file));
        ok = 1'b0;
      end else if (expected >= 0 && count != expected) begin
        report_error($sformatf("case %s: %s has %0d words, expected %0d", name, file, count, expected));
        ok = 1'b0;
      end
    endtask

    // Load a case and check that it agrees with the bench's own FIR and alignment
    task automatic load_case(string name, output bit ok);
      logic [MAX_TAP_PAIRS-1:0][31:0] window;
      logic [31:0] expected;
      logic [31:0] start;
      bit          saturated;
      fir_mode_t   identity;
      fir_mode_t   updated;
      int          center;
      int          mismatches;

      ok = 1'b1;
      case_name = name;
      load_file(name, "params.hex", case_params, 16, ok);
      if (!ok)
        return;
      load_file(name, "ref.hex", case_ref, int'(case_params[PARAM_N_REF]), ok);
      load_file(name, "obs.hex", case_obs, int'(case_params[PARAM_N_OBS]), ok);
      load_file(name, "taps.hex", case_taps, 2 * int'(case_params[PARAM_TAP_PAIRS]), ok);
      load_file(name, "cor_old.hex", case_cor_old, int'(case_params[PARAM_N_OBS]), ok);
      load_file(name, "cor_new.hex", case_cor_new, int'(case_params[PARAM_N_OBS]), ok);
      if (!ok)
        return;

      if (int'(case_params[PARAM_TAP_PAIRS]) != tap_pairs) begin
        report_error($sformatf("case %s is for %0d tap pairs, the design has %0d", name,
                               case_params[PARAM_TAP_PAIRS], tap_pairs));
        ok = 1'b0;
        return;
      end
      center = int'(case_params[PARAM_TAP_CENTER]);
      if (center >= tap_pairs) begin
        report_error($sformatf("case %s: TAP_CENTER %0d out of range", name, center));
        ok = 1'b0;
        return;
      end

      // Check the alignment against the specification's formula
      start = capture_start(int'(case_params[PARAM_PRE_REF]), int'(case_params[PARAM_PRE_OBS]),
                            sign_extend_delay(case_params[PARAM_CAPTURE_DELAY]));
      if (start[15:0] != case_params[PARAM_RS][15:0] || start[31:16] != case_params[PARAM_OS][15:0]) begin
        report_error($sformatf("case %s: Rs %0d Os %0d, the bench computes Rs %0d Os %0d", name,
                               case_params[PARAM_RS], case_params[PARAM_OS], start[15:0], start[31:16]));
        ok = 1'b0;
      end
      if (case_params[PARAM_RS] + CAPTURE_SAMPLES > case_params[PARAM_N_REF]
          || case_params[PARAM_OS] + CAPTURE_SAMPLES > case_params[PARAM_N_OBS]) begin
        report_error($sformatf("case %s: streams end before the capture does", name));
        ok = 1'b0;
      end
      for (int k = 0; k < 2 * tap_pairs; k++)
        if (case_taps[k] != tap_word_stored(case_taps[k])) begin
          report_error($sformatf("case %s: tap word %0d (%08h) is not a sign-extended 14-bit pair",
                                 name, k, case_taps[k]));
          ok = 1'b0;
        end

      // Check the bench FIR against the model's outputs
      identity = tap_mode(identity_taps(center), 1'b0, COLUMN_OLD);
      updated = tap_mode(case_tap_set(), 1'b0, COLUMN_NEW);
      mismatches = 0;
      for (int n = 0; n < case_obs.size(); n++) begin
        window = '0;
        for (int m = 0; m < tap_pairs; m++)
          if (n - m >= 0)
            window[m] = case_obs[n - m];
        expected = fir_sample(identity, tap_pairs, window, saturated);
        if (expected != case_cor_old[n]) begin
          if (mismatches < 4)
            report_error($sformatf("case %s: cor_old[%0d] is %08h, the bench FIR gives %08h", name, n,
                                   case_cor_old[n], expected));
          mismatches++;
        end
        expected = fir_sample(updated, tap_pairs, window, saturated);
        if (expected != case_cor_new[n]) begin
          if (mismatches < 4)
            report_error($sformatf("case %s: cor_new[%0d] is %08h, the bench FIR gives %08h", name, n,
                                   case_cor_new[n], expected));
          mismatches++;
        end
      end
      if (mismatches != 0)
        ok = 1'b0;

      note($sformatf("case %s: TAP_CENTER %0d LAMBDA %0d CAPTURE_DELAY %0d pre %0d/%0d Rs %0d Os %0d SINGULAR_BINS %08h CTRL %0h, %0d/%0d samples",
                     name, center, case_params[PARAM_LAMBDA],
                     sign_extend_delay(case_params[PARAM_CAPTURE_DELAY]), case_params[PARAM_PRE_REF],
                     case_params[PARAM_PRE_OBS], case_params[PARAM_RS], case_params[PARAM_OS],
                     case_params[PARAM_SINGULAR_BINS], case_params[PARAM_CTRL], case_ref.size(),
                     case_obs.size()));
      note($sformatf("case %s: taps%s", name, tap_text(case_tap_set())));
    endtask

    // Write the case's configuration after a reset
    task automatic configure_case(logic [31:0] control);
      wr(REG_CAPTURE_DELAY, case_params[PARAM_CAPTURE_DELAY] & 32'h7FF);
      expect_read(REG_CAPTURE_DELAY, case_params[PARAM_CAPTURE_DELAY] & 32'h7FF, "case CAPTURE_DELAY");
      wr(REG_LAMBDA, case_params[PARAM_LAMBDA]);
      expect_read(REG_LAMBDA, case_params[PARAM_LAMBDA] & 32'hFFFFFF, "case LAMBDA");
      wr(REG_TAP_CENTER, case_params[PARAM_TAP_CENTER]);
      expect_read(REG_TAP_CENTER, case_params[PARAM_TAP_CENTER], "case TAP_CENTER");
      wr(REG_IRQ_ENABLE, IRQ_CAPTURE_DONE | IRQ_UPDATE_DONE | IRQ_SWAP_DONE | IRQ_ERROR);
      wr(REG_CTRL, control);
    endtask

    // Make the identity at the case's TAP_CENTER active, as cor_old assumes
    task automatic prepare_case_identity();
      int        center;
      int        mode;
      center = int'(case_params[PARAM_TAP_CENTER]);
      if (center == reset_center) begin
        monitor.use_model_files(COLUMN_OLD);
        return;
      end
      write_shadow(identity_taps(center));
      monitor.use_model_files(0);
      mode = monitor.push_mode(tap_mode(identity_taps(center), 1'b0, COLUMN_OLD));
      wr(REG_CMD, CMD_SWAP);
      swap_count++;
      active_mirror = shadow_mirror;
      wait_pclk(2);
      wr(REG_IRQ_STATUS, IRQ_SWAP_DONE);
      monitor.commit(mode);
    endtask

    // Send the samples before the capture, then start it with both streams held
    task automatic start_case_capture(int ref_pattern, int ref_percent, int obs_pattern,
                                      int obs_percent, output bit started);
      logic [31:0] status;
      ref_driver.restart_at(0);
      obs_driver.restart_at(0);
      ref_driver.configure(ref_pattern, SOURCE_CASE, ref_percent);
      obs_driver.configure(obs_pattern, SOURCE_CASE, obs_percent);
      ref_driver.send_until(int'(case_params[PARAM_PRE_REF]));
      obs_driver.send_until(int'(case_params[PARAM_PRE_OBS]));
      ref_driver.wait_sent();
      obs_driver.wait_sent();
      wr(REG_CMD, CMD_START_CAPTURE);
      wait_phase(PHASE_CAPTURE, 4000, status, started);
      if (started && (status[STATUS_BUSY] !== 1'b1 || status[STATUS_CAPTURE_VALID] !== 1'b0))
        report_error($sformatf("STATUS %08h in the capture phase", status));
      ref_driver.mark(int'(case_params[PARAM_RS]) + CAPTURE_SAMPLES - 1);
      obs_driver.mark(int'(case_params[PARAM_OS]) + CAPTURE_SAMPLES - 1);
    endtask

    // Wait for the capture to complete and check where it started
    task automatic finish_case_capture(int ref_stop, int obs_stop, int slowest_percent,
                                       output longint last_stored);
      logic [31:0] flags;
      logic [31:0] status;
      longint      need;
      need = longint'(case_params[PARAM_RS]) + CAPTURE_SAMPLES - case_params[PARAM_PRE_REF];
      if (longint'(case_params[PARAM_OS]) + CAPTURE_SAMPLES - case_params[PARAM_PRE_OBS] > need)
        need = longint'(case_params[PARAM_OS]) + CAPTURE_SAMPLES - case_params[PARAM_PRE_OBS];
      ref_driver.send_until(ref_stop);
      obs_driver.send_until(obs_stop);
      wait_irq(IRQ_CAPTURE_DONE, need * 100 / slowest_percent + 4000, flags);
      wr(REG_IRQ_STATUS, flags & IRQ_CAPTURE_DONE);
      expect_read(REG_CAPTURE_START, {case_params[PARAM_OS][15:0], case_params[PARAM_RS][15:0]},
                  {case_name, " CAPTURE_START"});
      rd(REG_STATUS, status);
      if (status[STATUS_CAPTURE_VALID] !== 1'b1)
        report_error($sformatf("capture_valid clear after the capture (STATUS %08h)", status));
      last_stored = ref_driver.mark_cycle > obs_driver.mark_cycle ? ref_driver.mark_cycle
                                                                   : obs_driver.mark_cycle;
      note($sformatf("capture done; last stored samples at cycles %0d (ref) and %0d (obs), the model names the %s stream",
                     ref_driver.mark_cycle, obs_driver.mark_cycle,
                     case_params[PARAM_LAST_STORED][31:30] == 2'd1 ? "reference" : "observation"));
      if (ref_driver.mark_cycle < 0 || obs_driver.mark_cycle < 0)
        report_error("a stored sample was never sent");
    endtask

    // Check the results of an update against the case
    task automatic check_case_results(bit swapped);
      logic [31:0] data;
      rd(REG_STATUS, data);
      if (phase_of(data) != PHASE_IDLE || data[STATUS_BUSY] !== 1'b0 || data[STATUS_SHADOW_OWNER] !== 1'b0)
        report_error($sformatf("STATUS %08h after the update", data));
      if (data[STATUS_SHADOW_READY] !== !swapped)
        report_error($sformatf("shadow_ready %b after the update (%s)", data[STATUS_SHADOW_READY],
                               swapped ? "swapped" : "not swapped"));
      if (data[STATUS_ACTIVE_SET] !== 1'(swap_count % 2))
        report_error($sformatf("active_set %b after %0d swaps", data[STATUS_ACTIVE_SET], swap_count));
      expect_read(REG_SINGULAR_BINS, case_params[PARAM_SINGULAR_BINS], {case_name, " SINGULAR_BINS"});
      rd(REG_UPDATE_CYCLES, data);
      last_update_register = data;
      note($sformatf("UPDATE_CYCLES %0d", data));
      if (data == 0 || data > UPDATE_LIMIT)
        report_error($sformatf("UPDATE_CYCLES %0d outside 1 to %0d", data, UPDATE_LIMIT));
      expect_window(WINDOW_SHADOW, case_tap_set(), {case_name, " shadow taps"});
      if (swapped)
        expect_window(WINDOW_ACTIVE, case_tap_set(), {case_name, " active taps"});
    endtask

    // Run a model case from reset through capture, update and swap
    task automatic run_case(string name, int ref_pattern, int ref_percent, int obs_pattern,
                            int obs_percent, int tail, output longint update_cycles,
                            output bit ok);
      logic [31:0] flags;
      logic [31:0] control;
      longint      last_stored;
      int          new_mode;
      int          slowest;
      bit          started;
      update_cycles = -1;

      note($sformatf("case %s", name));
      load_case(name, ok);
      if (!ok)
        return;
      reset_all();
      control = case_params[PARAM_CTRL] & (CTRL_AUTO_UPDATE | CTRL_AUTO_SWAP);
      configure_case(control);
      prepare_case_identity();
      new_mode = monitor.push_mode(tap_mode(case_tap_set(), 1'b0, COLUMN_NEW));

      slowest = ref_percent < obs_percent ? ref_percent : obs_percent;
      if (ref_pattern != PATTERN_RANDOM || obs_pattern != PATTERN_RANDOM)
        slowest = slowest < 87 ? slowest : 87;
      start_case_capture(ref_pattern, ref_percent, obs_pattern, obs_percent, started);
      if (!started) begin
        ok = 1'b0;
        return;
      end
      finish_case_capture(case_ref.size(), case_obs.size() - tail, slowest, last_stored);

      // Update and swap
      if ((control & CTRL_AUTO_UPDATE) == 0)
        wr(REG_CMD, CMD_START_UPDATE);
      wait_irq(IRQ_UPDATE_DONE, 3 * UPDATE_LIMIT / 2, flags);
      if ((flags & IRQ_UPDATE_DONE) == 0) begin
        ok = 1'b0;
        return;
      end
      note("update done");
      if ((control & CTRL_AUTO_SWAP) == 0) begin
        wr(REG_IRQ_STATUS, IRQ_UPDATE_DONE);
        wr(REG_CMD, CMD_SWAP);
        flags = 0;
      end
      if ((flags & IRQ_SWAP_DONE) == 0)
        wait_irq(IRQ_SWAP_DONE, 2000, flags);
      wr(REG_IRQ_STATUS, IRQ_UPDATE_DONE | IRQ_SWAP_DONE);
      monitor.commit(new_mode);
      swap_count++;
      active_mirror = case_tap_set();
      shadow_mirror = case_tap_set();
      check_case_results(1'b1);
      expect_no_error({name, " update"});

      // Finish the stream, the tail with valid in every cycle
      obs_driver.wait_sent();
      if (tail > 0) begin
        monitor.measure(case_obs.size() - tail, case_obs.size() - 1);
        obs_driver.configure(PATTERN_FULL, SOURCE_CASE, 100);
        obs_driver.send_until(case_obs.size());
        obs_driver.wait_sent();
      end
      wait_clk(4 * STREAM_LATENCY);
      if (monitor.taken != case_obs.size())
        report_error($sformatf("%0d corrected samples, expected %0d", monitor.taken, case_obs.size()));
      if (monitor.switch_cycle[new_mode] < 0) begin
        note("no corrected sample tells the new taps from the old ones");
        ref_driver.configure(PATTERN_OFF, SOURCE_ZERO, 0);
        obs_driver.configure(PATTERN_OFF, SOURCE_ZERO, 0);
        monitor.stop_model_files();
        return;
      end
      update_cycles = monitor.switch_cycle[new_mode] - last_stored;
      note($sformatf("new taps from corrected sample %0d (earliest consistent %0d) at cycle %0d, %0d cycles after the last stored sample",
                     monitor.switch_index[new_mode], monitor.switch_low[new_mode],
                     monitor.switch_cycle[new_mode], update_cycles));
      if (monitor.switch_low[new_mode] != monitor.switch_index[new_mode])
        note("the switch point is only bounded: both tap sets give the same samples near it");
      ref_driver.configure(PATTERN_OFF, SOURCE_ZERO, 0);
      obs_driver.configure(PATTERN_OFF, SOURCE_ZERO, 0);
      monitor.stop_model_files();
    endtask

    // ------------------------------------------------------------------
    // Shared run steps

    task automatic read_id();
      logic [31:0] id;
      rd(REG_ID, id);
      if (id[31:16] !== PART_NUMBER || id[15:8] !== REVISION)
        report_error($sformatf("ID %08h, expected part %04h revision %02h", id, PART_NUMBER, REVISION));
      tap_pairs = int'(id[7:0]);
      if (tap_pairs < 2 || tap_pairs > 5) begin
        report_error($sformatf("ID.TAP_PAIRS %0d outside 2 to 5", tap_pairs));
        tap_pairs = 3;
      end
      reset_center = tap_pairs / 2;
      note($sformatf("ID %08h, %0d tap pairs, identity at tap %0d", id, tap_pairs, reset_center));
    endtask

    function automatic longint watchdog_for(string name);
      case (name)
        "registers":     return 600000;
        "core_reset":    return 200000;
        "apb_reset":     return 200000;
        "both_resets":   return 200000;
        "swaps":         return 250000;
        "capture_delay": return 250000;
        "solver":        return 600000;
        "flatgain":      return 400000;
        "random":        return 400000;
        default:         return 150000;
      endcase
    endfunction

    // Stream random samples until told otherwise
    task automatic stream_random(int ref_pattern, int ref_percent, int obs_pattern, int obs_percent);
      ref_driver.configure(ref_pattern, SOURCE_RANDOM, ref_percent);
      obs_driver.configure(obs_pattern, SOURCE_RANDOM, obs_percent);
      ref_driver.send_until(-1);
      obs_driver.send_until(-1);
    endtask

    task automatic hold_streams();
      ref_driver.send_until(ref_driver.next_index);
      obs_driver.send_until(obs_driver.next_index);
      @(posedge clk);
      @(posedge clk);
    endtask

    task automatic resume_streams();
      ref_driver.send_until(-1);
      obs_driver.send_until(-1);
    endtask

    task automatic stop_streams();
      ref_driver.configure(PATTERN_OFF, SOURCE_ZERO, 0);
      obs_driver.configure(PATTERN_OFF, SOURCE_ZERO, 0);
      wait_clk(4 * STREAM_LATENCY);
    endtask

    // Judge a transfer that a core reset met. asserted is the pclk edge count at
    // the assertion. A transfer still waiting must end within four pclk cycles;
    // one whose acknowledge was already on its way may end normally.
    task automatic judge_transfer_at_core_reset(bit done, bit error, logic [31:0] data,
                                                longint asserted, string what);
      longint ended;
      if (!done) begin
        report_error($sformatf("%s: the transfer hung after the core reset", what));
        return;
      end
      ended = apb.end_edge - asserted + 1;
      if (ended <= 0)
        return;
      if (ended > 5)
        report_error($sformatf("%s: the transfer ended %0d pclk edges after the core reset began", what,
                               ended));
      if (error && data !== 32'h0)
        report_error($sformatf("%s: pslverr with read data %08h", what, data));
      if (!error && ended > 4)
        report_error($sformatf("%s: the transfer ended without pslverr %0d pclk edges into the core reset",
                               what, ended));
      note($sformatf("%s: the transfer ended %0d pclk edges into the core reset, %s", what, ended,
                     error ? "with pslverr" : "normally"));
    endtask

    // Samples that a capture still needs from its start, in the slower stream
    function automatic int capture_need(logic [31:0] start);
      int ref_need;
      int obs_need;
      ref_need = int'(16'(start[15:0] - 16'(ref_driver.sent))) + CAPTURE_SAMPLES;
      obs_need = int'(16'(start[31:16] - 16'(obs_driver.sent))) + CAPTURE_SAMPLES;
      return ref_need > obs_need ? ref_need : obs_need;
    endfunction

    // Start an update by command and aim a second command at its load phase,
    // which the update's own length places within about one pclk cycle. Both
    // outcomes are legal; each must be complete and consistent.
    task automatic command_in_load(logic [31:0] command, int aim, tap_set_t loaded);
      logic [31:0] flags;
      logic [31:0] status;
      tap_set_t    previous;
      tap_set_t    active;
      tap_set_t    seen;
      realtime     target;
      int          written;
      bit          reached;
      write_shadow(random_taps(0));
      previous = shadow_mirror;
      active = active_mirror;
      wr(REG_IRQ_STATUS, 32'hF);
      wr(REG_CMD, CMD_START_UPDATE);
      // The command's access phase comes two pclk edges after the loop ends
      target = apb.access_time + aim * period_ns - 30.0;
      while ($realtime < target)
        @(posedge pclk);
      wr(REG_CMD, command);
      wait_phase(PHASE_IDLE, 3 * UPDATE_LIMIT / 2, status, reached);
      rd(REG_IRQ_STATUS, flags);
      read_window(WINDOW_SHADOW, seen);
      if (command == CMD_SWAP && (flags & IRQ_ERROR) != 0) begin
        note("swap aimed at the load phase was dropped");
        if ((flags & (IRQ_UPDATE_DONE | IRQ_SWAP_DONE)) != IRQ_UPDATE_DONE || status[STATUS_SHADOW_READY] !== 1'b1)
          report_error($sformatf("dropped swap at the load: IRQ_STATUS %08h STATUS %08h", flags, status));
        expect_window(WINDOW_SHADOW, loaded, "shadow set after a swap dropped at the load");
        expect_window(WINDOW_ACTIVE, active, "active set after a swap dropped at the load");
        shadow_mirror = loaded;
      end else if (command == CMD_SWAP) begin
        note("swap aimed at the load phase was taken after it");
        if ((flags & (IRQ_UPDATE_DONE | IRQ_SWAP_DONE)) != (IRQ_UPDATE_DONE | IRQ_SWAP_DONE)
            || status[STATUS_SHADOW_READY] !== 1'b0)
          report_error($sformatf("swap after the load: IRQ_STATUS %08h STATUS %08h", flags, status));
        expect_window(WINDOW_ACTIVE, loaded, "active set after a swap taken at the end of the update");
        swap_count++;
        active_mirror = loaded;
        shadow_mirror = loaded;
        monitor.commit(monitor.push_mode(tap_mode(loaded, 1'b0, COLUMN_NONE)));
      end else if ((flags & IRQ_UPDATE_DONE) != 0) begin
        note("abort aimed at the load phase came after the update");
        if (status[STATUS_SHADOW_READY] !== 1'b1 || (flags & IRQ_ERROR) != 0)
          report_error($sformatf("abort after the update: IRQ_STATUS %08h STATUS %08h", flags, status));
        expect_window(WINDOW_SHADOW, loaded, "shadow set after an abort at the end of the update");
        shadow_mirror = loaded;
      end else begin
        written = 0;
        for (int m = 0; m < tap_pairs; m++) begin
          if (seen.h1[m] === loaded.h1[m] && loaded.h1[m] !== previous.h1[m])
            written++;
          else if (seen.h1[m] !== previous.h1[m])
            report_error($sformatf("h1[%0d] %08h after an abort in the load, neither %08h nor %08h", m,
                                   seen.h1[m], previous.h1[m], loaded.h1[m]));
          if (seen.h2[m] === loaded.h2[m] && loaded.h2[m] !== previous.h2[m])
            written++;
          else if (seen.h2[m] !== previous.h2[m])
            report_error($sformatf("h2[%0d] %08h after an abort in the load, neither %08h nor %08h", m,
                                   seen.h2[m], previous.h2[m], loaded.h2[m]));
        end
        note($sformatf("abort aimed at the load phase stopped the update with %0d tap words written",
                       written));
        if (status[STATUS_SHADOW_READY] !== 1'b0 || (flags & IRQ_ERROR) != 0)
          report_error($sformatf("abort in the load: IRQ_STATUS %08h STATUS %08h", flags, status));
        expect_window(WINDOW_ACTIVE, active, "active set after an abort in the load");
        shadow_mirror = seen;
      end
      wr(REG_IRQ_STATUS, 32'hF);
    endtask

    // Aim a swap command at the automatic swap. Landing in the update it is
    // dropped, in the same cycle it makes one swap, and later a second one.
    task automatic swap_at_auto_swap(int aim, tap_set_t loaded);
      logic [31:0] flags;
      logic [31:0] status;
      realtime     target;
      bit          parity;
      bit          reached;
      write_shadow(random_taps(0));
      parity = 1'(swap_count % 2);
      void'(monitor.push_mode(tap_mode(loaded, 1'b0, COLUMN_NONE)));
      wr(REG_IRQ_STATUS, 32'hF);
      wr(REG_CMD, CMD_START_UPDATE);
      target = apb.access_time + aim * period_ns - 30.0;
      while ($realtime < target)
        @(posedge pclk);
      wr(REG_CMD, CMD_SWAP);
      wait_phase(PHASE_IDLE, 3 * UPDATE_LIMIT / 2, status, reached);
      rd(REG_STATUS, status);
      rd(REG_IRQ_STATUS, flags);
      if ((flags & IRQ_ERROR) != 0) begin
        note("swap aimed at the automatic swap was dropped");
        if (status[STATUS_ACTIVE_SET] === parity)
          report_error($sformatf("dropped swap at the automatic swap: STATUS %08h, no swap seen", status));
        swap_count++;
      end else if (status[STATUS_ACTIVE_SET] !== parity) begin
        note("swap aimed at the automatic swap made one swap with it");
        swap_count++;
      end else begin
        note("swap aimed at the automatic swap came after it");
        swap_count += 2;
      end
      if ((flags & (IRQ_UPDATE_DONE | IRQ_SWAP_DONE)) != (IRQ_UPDATE_DONE | IRQ_SWAP_DONE))
        report_error($sformatf("IRQ_STATUS %08h after the automatic swap", flags));
      expect_window(WINDOW_ACTIVE, loaded, "active set after the automatic swap");
      monitor.commit(monitor.latest_index());
      active_mirror = loaded;
      shadow_mirror = loaded;
      wr(REG_IRQ_STATUS, 32'hF);
    endtask

    // Check STATUS after an update was aborted
    task automatic expect_aborted(tap_set_t active, string what);
      logic [31:0] status;
      logic [31:0] flags;
      rd(REG_STATUS, status);
      if (phase_of(status) != PHASE_IDLE || status[STATUS_BUSY] !== 1'b0
          || status[STATUS_SHADOW_OWNER] !== 1'b0 || status[STATUS_SHADOW_READY] !== 1'b0
          || status[STATUS_CAPTURE_VALID] !== 1'b1)
        report_error($sformatf("%s: STATUS %08h after the abort", what, status));
      rd(REG_IRQ_STATUS, flags);
      if ((flags & (IRQ_UPDATE_DONE | IRQ_ERROR)) != 0)
        report_error($sformatf("%s: IRQ_STATUS %08h after the abort", what, flags));
      expect_window(WINDOW_ACTIVE, active, {what, ", active set"});
    endtask

    // ------------------------------------------------------------------
    // Run 1: sustained workload

    task automatic run_workload();
      longint      update_cycles;
      longint      span;
      int          rate;
      bit          ok;
      int          tail;
      tail = 1024;
      run_case("workload", PATTERN_RATIO, 87, PATTERN_BURST, 87, tail, update_cycles, ok);
      if (!ok)
        return;
      if (update_cycles < 0) begin
        report_error("the workload's corrected stream never showed the new taps");
        return;
      end
      if (update_cycles < last_update_register)
        report_error($sformatf("update_cycles %0d at the ports is below UPDATE_CYCLES %0d", update_cycles,
                               last_update_register));
      if (update_cycles > UPDATE_LIMIT)
        report_error($sformatf("update_cycles %0d over %0d", update_cycles, UPDATE_LIMIT));
      $display("FIGURE update_cycles %0d", update_cycles);
      $display("FIGURE update_register_cycles %0d", last_update_register);

      if (monitor.measured != tail || monitor.measure_first_cycle < 0 || monitor.measure_last_cycle < 0) begin
        report_error($sformatf("the burst gave %0d corrected samples, expected %0d", monitor.measured, tail));
        return;
      end
      span = monitor.measure_last_cycle - monitor.measure_first_cycle + 1;
      rate = int'(100 * monitor.measured / span);
      note($sformatf("burst: %0d corrected samples over %0d cycles, latency %0d to %0d", monitor.measured,
                     span, monitor.latency_min, monitor.latency_max));
      $display("FIGURE stream_latency_cycles %0d", monitor.latency_max);
      $display("FIGURE stream_rate_pct %0d", rate);
      if (rate < 100)
        report_error($sformatf("stream rate %0d%%, expected one sample a cycle", rate));
    endtask

    // ------------------------------------------------------------------
    // Run 2: registers and commands

    task automatic check_read_write(logic [11:0] address, logic [31:0] mask, logic [31:0] restore,
                                    string name);
      logic [31:0] value;
      wr(address, 32'hFFFF_FFFF);
      expect_read(address, mask, {name, " all ones"});
      wr(address, 32'h0);
      expect_read(address, 32'h0, {name, " all zeros"});
      value = $urandom();
      wr(address, value);
      expect_read(address, value & mask, {name, " random"});
      wr(address, restore);
    endtask

    task automatic check_read_only(logic [11:0] address, string name);
      logic [31:0] status_before;
      rd(address, status_before);
      wr(address, 32'hFFFF_FFFF);
      expect_read(address, status_before, {name, " after a write"});
      wr(address, 32'h0);
      expect_read(address, status_before, {name, " after a write of 0"});
    endtask

    // Check the phase-independent register behaviour in idle
    task automatic check_register_map();
      logic [31:0] data;
      tap_set_t    taps;
      tap_set_t    active;

      // Unmapped addresses read 0 and take no write
      note("unmapped addresses");
      for (int address = 'h034; address < 'h100; address += 4)
        expect_read(12'(address), 32'h0, "unmapped");
      for (int address = 'h300; address < 'h1000; address += 'h44)
        expect_read(12'(address & 'hFFC), 32'h0, "unmapped");
      wr(12'h034, 32'hFFFF_FFFF);
      wr(12'h0FC, 32'hFFFF_FFFF);
      wr(12'h300, 32'hFFFF_FFFF);
      wr(12'hFFC, 32'hFFFF_FFFF);
      expect_read(12'h034, 32'h0, "unmapped after a write");
      expect_read(12'h0FC, 32'h0, "unmapped after a write");
      expect_read(12'h300, 32'h0, "unmapped after a write");
      expect_read(12'hFFC, 32'h0, "unmapped after a write");
      expect_read(REG_CTRL, 32'h0, "CTRL after unmapped writes");
      expect_read(REG_LAMBDA, LAMBDA_RESET, "LAMBDA after unmapped writes");

      // Read and write masks
      note("read and write masks");
      check_read_write(REG_CTRL, 32'h7, 32'h0, "CTRL");
      check_read_write(REG_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE");
      check_read_write(REG_CAPTURE_DELAY, 32'h7FF, 32'h0, "CAPTURE_DELAY");
      check_read_write(REG_LAMBDA, 32'hFF_FFFF, LAMBDA_RESET, "LAMBDA");
      wr(REG_SATURATION, 32'hFFFF_FFFF);
      expect_read(REG_SATURATION, 32'h0, "SATURATION after a write");
      check_read_only(REG_ID, "ID");
      check_read_only(REG_STATUS, "STATUS");
      check_read_only(REG_UPDATE_CYCLES, "UPDATE_CYCLES");
      check_read_only(REG_SINGULAR_BINS, "SINGULAR_BINS");
      check_read_only(REG_CAPTURE_START, "CAPTURE_START");
      wr(REG_CMD, 32'h0);
      expect_read(REG_CMD, 32'h0, "CMD");
      expect_read(REG_STATUS, 32'h0, "STATUS after a CMD write of 0");

      // TAP_CENTER clamps to the last tap pair
      note("TAP_CENTER clamp");
      for (int value = 0; value < 8; value++) begin
        wr(REG_TAP_CENTER, 32'(value));
        expect_read(REG_TAP_CENTER, 32'(value < tap_pairs ? value : tap_pairs - 1), "TAP_CENTER");
      end
      wr(REG_TAP_CENTER, 32'hFFFF_FFFF);
      expect_read(REG_TAP_CENTER, 32'(tap_pairs - 1), "TAP_CENTER all ones");

      // Check that the clamp takes bits [2:0] alone
      for (int value = 0; value < 8; value++) begin
        data = ($urandom() & 32'hFFFF_FFF8) | 32'h0000_0008 | 32'(value);
        wr(REG_TAP_CENTER, data);
        expect_read(REG_TAP_CENTER, 32'(value < tap_pairs ? value : tap_pairs - 1),
                    $sformatf("TAP_CENTER after a write of %08h", data));
      end
      wr(REG_TAP_CENTER, 32'(reset_center));

      // Byte address bits 1 and 0 are ignored
      wr(REG_LAMBDA | 12'h3, 32'h0012_3456);
      expect_read(REG_LAMBDA | 12'h2, 32'h0012_3456, "LAMBDA at byte offset 2");
      expect_read(REG_LAMBDA, 32'h0012_3456, "LAMBDA written at byte offset 3");
      wr(REG_LAMBDA, LAMBDA_RESET);

      // Shadow window masks and sign extension
      note("tap windows");
      active = active_mirror;
      taps = '0;
      for (int m = 0; m < tap_pairs; m++) begin
        data = $urandom();
        wr(WINDOW_SHADOW + 12'(8 * m), data);
        taps.h1[m] = tap_word_stored(data);
        data = $urandom();
        wr(WINDOW_SHADOW + 12'(8 * m + 4), data);
        taps.h2[m] = tap_word_stored(data);
      end
      shadow_mirror = taps;
      expect_window(WINDOW_SHADOW, taps, "shadow window after random writes");
      write_shadow(random_taps(1));
      wr(WINDOW_SHADOW, 32'h2000_1FFF);
      shadow_mirror.h1[0] = tap_word(8191, -8192);
      expect_window(WINDOW_SHADOW, shadow_mirror, "shadow window extremes");
      for (int word = 2 * tap_pairs; word < 64; word += 3)
        wr(WINDOW_SHADOW + 12'(4 * word), 32'hFFFF_FFFF);
      for (int word = 0; word < 64; word += 5)
        wr(WINDOW_ACTIVE + 12'(4 * word), 32'h1234_5678);
      expect_window_tail(WINDOW_SHADOW, "shadow window beyond the last pair");
      expect_window_tail(WINDOW_ACTIVE, "active window beyond the last pair");
      expect_window(WINDOW_ACTIVE, active, "active window after writes");
      expect_window(WINDOW_SHADOW, shadow_mirror, "shadow window after writes beyond it");
      expect_masked(REG_STATUS, 32'h1 << STATUS_SHADOW_READY, 32'h0, "shadow_ready after shadow writes");
    endtask

    // Check IRQ_STATUS, IRQ_ENABLE and irq in idle
    task automatic check_interrupts();
      note("interrupts");
      wr(REG_IRQ_ENABLE, 32'h0);
      wr(REG_CMD, CMD_START_UPDATE);
      expect_read(REG_IRQ_STATUS, IRQ_ERROR, "IRQ_STATUS after a dropped start_update");
      expect_masked(REG_STATUS, 32'h1 << STATUS_ERROR, 32'h1 << STATUS_ERROR, "STATUS.error");
      wait_pclk(4);
      expect_irq(1'b0, "irq with the error disabled");
      wr(REG_IRQ_ENABLE, IRQ_ERROR);
      expect_irq(1'b1, "irq with the error enabled");
      wr(REG_IRQ_STATUS, IRQ_CAPTURE_DONE | IRQ_UPDATE_DONE | IRQ_SWAP_DONE);
      expect_read(REG_IRQ_STATUS, IRQ_ERROR, "IRQ_STATUS after clearing other bits");
      expect_irq(1'b1, "irq after clearing other bits");
      wr(REG_IRQ_ENABLE, IRQ_CAPTURE_DONE | IRQ_UPDATE_DONE | IRQ_SWAP_DONE);
      expect_irq(1'b0, "irq with only other bits enabled");
      wr(REG_IRQ_ENABLE, 32'hF);
      expect_irq(1'b1, "irq with all bits enabled");
      wr(REG_IRQ_STATUS, IRQ_ERROR);
      expect_irq(1'b0, "irq after the W1C write");
      expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the W1C write");
      expect_masked(REG_STATUS, 32'h1 << STATUS_ERROR, 32'h0, "STATUS.error after the W1C write");
      wr(REG_IRQ_STATUS, 32'hF);
      expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing nothing");
    endtask

    // Commands in idle and capture, with both streams held
    task automatic check_commands_idle_capture();
      logic [31:0] data;
      logic [31:0] status;
      bit          reached;
      note("commands in idle");
      wr(REG_CMD, CMD_ABORT);
      expect_read(REG_STATUS, {23'h0, 1'(swap_count % 2), 8'h0}, "STATUS after abort in idle");
      expect_no_error("abort in idle");
      swap_known("swap in idle");
      expect_window(WINDOW_ACTIVE, active_mirror, "active set after a swap in idle");
      swap_known("swap in idle with no new shadow content");
      expect_window(WINDOW_ACTIVE, active_mirror, "active set after a second swap");
      expect_dropped(CMD_START_UPDATE, "start_update without capture_valid");
      expect_read(REG_STATUS, {23'h0, 1'(swap_count % 2), 4'h0, 4'h0}, "STATUS after the dropped start_update");

      // start_capture then start_update, which the capture phase drops
      wr(REG_CMD, CMD_START_CAPTURE | CMD_START_UPDATE);
      rd(REG_STATUS, status);
      if (phase_of(status) != PHASE_CAPTURE)
        report_error($sformatf("start_capture with start_update: STATUS %08h", status));
      rd(REG_IRQ_STATUS, data);
      if ((data & IRQ_ERROR) == 0)
        report_error($sformatf("start_update after start_capture not dropped (IRQ_STATUS %08h)", data));
      wr(REG_IRQ_STATUS, IRQ_ERROR);

      note("commands in capture");
      expect_dropped(CMD_START_CAPTURE, "start_capture in capture");
      expect_dropped(CMD_START_UPDATE, "start_update in capture");
      write_shadow(random_taps(0));
      expect_window(WINDOW_SHADOW, shadow_mirror, "shadow write in capture");
      swap_known("swap in capture");
      expect_window(WINDOW_ACTIVE, active_mirror, "active set after a swap in capture");
      wr(REG_CAPTURE_DELAY, 32'h0000_0421);
      expect_read(REG_CAPTURE_DELAY, 32'h0000_0421, "CAPTURE_DELAY written in capture");
      wr(REG_CAPTURE_DELAY, 32'h0);
      expect_masked(REG_STATUS, 32'hE, 32'(PHASE_CAPTURE) << 1, "phase after the capture commands");
      wr(REG_CMD, CMD_ABORT | CMD_START_CAPTURE);
      expect_masked(REG_STATUS, 32'hE, 32'(PHASE_CAPTURE) << 1, "phase after abort with start_capture");
      expect_no_error("abort with start_capture");
      wr(REG_CMD, CMD_ABORT);
      rd(REG_STATUS, status);
      if (phase_of(status) != PHASE_IDLE || status[STATUS_BUSY] !== 1'b0 || status[STATUS_CAPTURE_VALID] !== 1'b0)
        report_error($sformatf("abort in capture: STATUS %08h", status));
      expect_no_error("abort in capture");
    endtask

    task automatic run_registers();
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] flags;
      tap_set_t    variant_taps;
      tap_set_t    taps;
      tap_set_t    active;
      logic [31:0] variant_singular;
      logic [31:0] variant_lambda;
      logic [31:0] expected_start;
      longint      last_stored;
      int          variant_center;
      int          new_center;
      bit          ok;
      bit          reached;
      bit          error;
      bit          done;

      // Reset values, read from the first cycle after both resets
      reset_both(40, 40.0);
      first_read_after_core_reset(REG_CTRL, 32'h0, "registers");
      expect_reset_values("reset values");
      expect_window_tail(WINDOW_SHADOW, "shadow window tail after reset");
      expect_window_tail(WINDOW_ACTIVE, "active window tail after reset");
      check_register_map();
      check_interrupts();
      check_commands_idle_capture();

      // Take the LAMBDA 0 variant's results for the second update
      load_case("zero_l0", ok);
      if (!ok)
        return;
      variant_taps = case_tap_set();
      variant_singular = case_params[PARAM_SINGULAR_BINS];
      variant_lambda = case_params[PARAM_LAMBDA];
      variant_center = int'(case_params[PARAM_TAP_CENTER]);

      // Capture the zero case with manual update and swap
      load_case("zero", ok);
      if (!ok)
        return;
      note("update phases on the zero case");
      reset_all();
      configure_case(32'h0);
      prepare_case_identity();
      start_case_capture(PATTERN_RANDOM, 90, PATTERN_BURST, 87, reached);
      if (!reached)
        return;
      wr(REG_CAPTURE_DELAY, 32'h0000_07F6);
      expect_read(REG_CAPTURE_DELAY, 32'h0000_07F6, "CAPTURE_DELAY written during the capture");
      write_shadow(random_taps(0));
      swap_known("swap in the capture phase");
      finish_case_capture(case_ref.size(), case_obs.size(), 87, last_stored);

      // Requests that meet during the update
      wr(REG_CMD, CMD_START_UPDATE);
      wait_phase(PHASE_FORWARD, 2000, status, reached);
      if (!reached)
        return;
      if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_SHADOW_OWNER] !== 1'b1 || status[STATUS_CAPTURE_VALID] !== 1'b1)
        report_error($sformatf("STATUS %08h in the forward phase", status));
      new_center = (variant_center + 1) % tap_pairs;
      wr(REG_LAMBDA, variant_lambda);
      expect_read(REG_LAMBDA, variant_lambda, "LAMBDA written during the update");
      wr(REG_TAP_CENTER, 32'(new_center));
      expect_read(REG_TAP_CENTER, 32'(new_center), "TAP_CENTER written during the update");
      active = active_mirror;
      for (int phase = PHASE_FORWARD; phase <= PHASE_INVERSE; phase++) begin
        wait_phase(phase, 3 * UPDATE_LIMIT / 2, status, reached);
        if (!reached)
          return;
        note($sformatf("requests in phase %0d", phase));
        if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_SHADOW_OWNER] !== 1'b1)
          report_error($sformatf("STATUS %08h in phase %0d", status, phase));

        // Keep to a few transfers in the inverse phase, which ends the update
        if (phase < PHASE_INVERSE) begin
          expect_dropped(CMD_START_CAPTURE, $sformatf("start_capture in phase %0d", phase));
          expect_dropped(CMD_START_UPDATE, $sformatf("start_update in phase %0d", phase));
        end
        expect_dropped(CMD_SWAP, $sformatf("swap in phase %0d", phase));
        access(1'b1, WINDOW_SHADOW + 12'(4 * phase % (8 * tap_pairs)), 32'h0ABC_0DEF, data, error, done);
        if (!done || !error)
          report_error($sformatf("shadow write in phase %0d: done %b pslverr %b", phase, done, error));
        if (phase < PHASE_INVERSE) begin
          expect_window(WINDOW_SHADOW, shadow_mirror, $sformatf("shadow read in phase %0d", phase));
          expect_window(WINDOW_ACTIVE, active, $sformatf("active set in phase %0d", phase));
        end
        expect_masked(REG_STATUS, 32'h1 << STATUS_ACTIVE_SET, 32'(swap_count % 2) << STATUS_ACTIVE_SET,
                      "active_set after a dropped swap");
      end
      wait_phase(PHASE_IDLE, UPDATE_LIMIT, status, reached);
      if (!reached)
        return;
      rd(REG_IRQ_STATUS, flags);
      if ((flags & IRQ_UPDATE_DONE) == 0)
        report_error($sformatf("IRQ_STATUS %08h after the update", flags));
      wr(REG_IRQ_STATUS, 32'hF);
      check_case_results(1'b0);
      expect_window(WINDOW_ACTIVE, active, "active set after the update without auto_swap");
      shadow_mirror = case_tap_set();
      swap_known("swap of the updated taps");

      // The second update uses the LAMBDA and TAP_CENTER written during the first
      note("second update on the same capture");
      wr(REG_CMD, CMD_START_UPDATE);
      wait_phase(PHASE_IDLE, 3 * UPDATE_LIMIT / 2, status, reached);
      if (!reached)
        return;
      if (status[STATUS_SHADOW_READY] !== 1'b1)
        report_error($sformatf("STATUS %08h after the second update", status));
      expect_read(REG_SINGULAR_BINS, variant_singular, "SINGULAR_BINS of the update at the new LAMBDA");
      read_window(WINDOW_SHADOW, taps);
      note($sformatf("taps at TAP_CENTER %0d:%s", new_center, tap_text(taps)));
      for (int m = 0; m < tap_pairs; m++) begin
        int source;
        source = m - new_center + variant_center;
        if (source < 0 || source >= tap_pairs)
          continue;
        if (taps.h1[m] !== variant_taps.h1[source] || taps.h2[m] !== variant_taps.h2[source])
          report_error($sformatf("tap %0d at TAP_CENTER %0d is %08h %08h, expected tap %0d of the model, %08h %08h",
                                 m, new_center, taps.h1[m], taps.h2[m], source,
                                 variant_taps.h1[source], variant_taps.h2[source]));
      end
      shadow_mirror = taps;
      wr(REG_IRQ_STATUS, 32'hF);

      // Commands that land in the last cycles of an update
      rd(REG_UPDATE_CYCLES, data);
      wr(REG_TAP_CENTER, 32'(variant_center));
      command_in_load(CMD_SWAP, int'(data) + 3, variant_taps);
      command_in_load(CMD_SWAP, int'(data) + 7, variant_taps);
      command_in_load(CMD_ABORT, int'(data) + 3, variant_taps);
      command_in_load(CMD_ABORT, int'(data) + 7, variant_taps);
      wr(REG_CTRL, CTRL_AUTO_SWAP);
      for (int aim = 5; aim <= 6; aim++)
        swap_at_auto_swap(int'(data) + aim, variant_taps);
      wr(REG_CTRL, 32'h0);

      // Abort with start_update restarts the update
      wr(REG_CMD, CMD_START_UPDATE);
      wait_phase(PHASE_FORWARD, 2000, status, reached);
      wr(REG_CMD, CMD_ABORT | CMD_START_UPDATE);
      rd(REG_STATUS, status);
      if (phase_of(status) != PHASE_FORWARD)
        report_error($sformatf("abort with start_update: STATUS %08h", status));
      expect_no_error("abort with start_update");

      // Abort in the forward, accumulate and inverse phases
      active = active_mirror;
      wr(REG_CMD, CMD_ABORT);
      expect_aborted(active, "abort in phase 2");
      for (int phase = PHASE_ACCUMULATE; phase <= PHASE_INVERSE; phase += 2) begin
        wr(REG_CMD, CMD_START_UPDATE);
        wait_phase(phase, 3 * UPDATE_LIMIT / 2, status, reached);
        if (!reached)
          return;
        wr(REG_CMD, CMD_ABORT);
        expect_aborted(active, $sformatf("abort in phase %0d", phase));
        expect_window(WINDOW_SHADOW, shadow_mirror, $sformatf("shadow set after abort in phase %0d", phase));
        wr(REG_IRQ_STATUS, 32'hF);
      end

      // A capture at the CAPTURE_DELAY written during the first capture
      note("capture at the new CAPTURE_DELAY");
      monitor.stop_model_files();
      ref_driver.configure(PATTERN_RANDOM, SOURCE_RANDOM, 80);
      obs_driver.configure(PATTERN_RANDOM, SOURCE_RANDOM, 95);
      hold_streams();
      expected_start = capture_start(int'(ref_driver.sent), int'(obs_driver.sent), -10);
      wr(REG_CMD, CMD_START_CAPTURE);
      expect_masked(REG_STATUS, 32'h1 << STATUS_CAPTURE_VALID, 32'h0, "capture_valid after a capture starts");
      resume_streams();
      wait_phase(PHASE_IDLE, 8000, status, reached);
      if (status[STATUS_CAPTURE_VALID] !== 1'b1)
        report_error($sformatf("STATUS %08h after the capture", status));
      expect_read(REG_CAPTURE_START, expected_start, "CAPTURE_START at CAPTURE_DELAY -10");

      // Abort in capture clears capture_valid
      wr(REG_CMD, CMD_START_CAPTURE);
      wr(REG_CMD, CMD_ABORT);
      rd(REG_STATUS, status);
      if (phase_of(status) != PHASE_IDLE || status[STATUS_CAPTURE_VALID] !== 1'b0)
        report_error($sformatf("abort in capture: STATUS %08h", status));
      expect_dropped(CMD_START_UPDATE, "start_update after an aborted capture");
      stop_streams();
    endtask

    // ------------------------------------------------------------------
    // Run 3: core reset alone

    // Start a transfer and assert rst_n offset clk cycles after its setup phase
    task automatic transfer_with_core_reset(bit write, logic [11:0] address, logic [31:0] value,
                                            int offset, int length, bit with_apb,
                                            output logic [31:0] data, output bit error,
                                            output bit done, output longint asserted);
      fork
        apb.transfer(write, address, value, data, error, done);
        begin
          @(posedge psel);
          repeat (offset) @(posedge clk);
          #(CLK_DRIVE_NS);
          if (with_apb)
            leave_pclk_edge();
          asserted = apb.edges;
          rst_n = 1'b0;
          if (with_apb)
            presetn = 1'b0;
          if (length > 0) begin
            fork
              begin
                repeat (length) @(posedge clk);
                #(CLK_DRIVE_NS);
                rst_n = 1'b1;
              end
              begin
                if (with_apb) begin
                  #30.0;
                  leave_pclk_edge();
                  presetn = 1'b1;
                end
              end
            join
          end
        end
      join
      swap_count = 0;
      shadow_mirror = identity_taps(reset_center);
      active_mirror = identity_taps(reset_center);
    endtask

    task automatic run_core_reset();
      logic [31:0] data;
      logic [31:0] status;
      longint      last_stored;
      longint      asserted;
      longint      taken;
      int          phase;
      bit          ok;
      bit          reached;
      bit          error;
      bit          done;

      // Reach the update of a model case
      load_case("flatgain", ok);
      if (!ok)
        return;
      reset_all();
      configure_case(CTRL_AUTO_UPDATE | CTRL_AUTO_SWAP);
      prepare_case_identity();
      void'(monitor.push_mode(tap_mode(case_tap_set(), 1'b0, COLUMN_NEW)));
      start_case_capture(PATTERN_RATIO, 87, PATTERN_BURST, 87, reached);
      if (!reached)
        return;
      finish_case_capture(case_ref.size(), case_obs.size(), 87, last_stored);
      phase = PHASE_FORWARD + seed % 4;
      wait_phase(phase, 3 * UPDATE_LIMIT / 2, status, reached);
      if (!reached)
        return;
      monitor.stop_model_files();

      // Core reset alone during a read, mid-traffic
      note($sformatf("core reset in phase %0d during a read of LAMBDA", phase));
      transfer_with_core_reset(1'b0, REG_LAMBDA, 32'h0, 2 + seed % 24, 0, 1'b0, data, error, done,
                               asserted);
      judge_transfer_at_core_reset(done, error, data, asserted, "read met by the core reset");
      if (done && !error && data !== case_params[PARAM_LAMBDA])
        report_error($sformatf("read met by the core reset returned %08h", data));

      // Transfers while the core is in reset end with pslverr and do nothing
      wait_pclk(5);
      for (int k = 0; k < 4; k++) begin
        access(k % 2, k % 2 ? REG_LAMBDA : REG_STATUS, 32'h55, data, error, done);
        if (!done || !error || data !== 32'h0)
          report_error($sformatf("transfer %0d in the core reset: done %b pslverr %b data %08h", k, done,
                                 error, data));
      end
      ref_driver.configure(PATTERN_FULL, SOURCE_RANDOM, 100);
      obs_driver.configure(PATTERN_FULL, SOURCE_RANDOM, 100);
      resume_streams();
      wait_clk(40);

      // Release, with a read in the first pclk cycle after and traffic throughout
      @(posedge clk);
      #(CLK_DRIVE_NS);
      rst_n = 1'b1;
      first_read_after_core_reset(REG_LAMBDA, LAMBDA_RESET, "core reset");
      wait_clk(100);
      hold_streams();
      wait_clk(2 * STREAM_LATENCY);
      taken = monitor.taken;
      note($sformatf("%0d samples taken after the core reset, the first %0d cycles after rst_n rose", taken,
                     monitor.first_taken_offset));
      if (monitor.first_taken_offset != RELEASE_DROPPED)
        report_error($sformatf("first sample after the core reset taken %0d cycles after rst_n rose, expected %0d",
                               monitor.first_taken_offset, RELEASE_DROPPED));
      expect_reset_values("after the core reset");
      rd(REG_STATUS, status);
      if (status !== 32'h0)
        report_error($sformatf("STATUS %08h: the update was not aborted", status));

      // Sample 0 of each stream is the first after the reset
      wr(REG_CAPTURE_DELAY, 32'd100);
      wr(REG_CMD, CMD_START_CAPTURE);
      resume_streams();
      wait_phase(PHASE_IDLE, 6000, status, reached);
      expect_read(REG_CAPTURE_START, capture_start(int'(taken), int'(taken), 100),
                  "CAPTURE_START at delay 100 after the core reset");
      hold_streams();
      wait_clk(2 * STREAM_LATENCY);
      taken = monitor.taken;
      wr(REG_CAPTURE_DELAY, 32'h7FF & -32'd100);
      wr(REG_CMD, CMD_START_CAPTURE);
      resume_streams();
      wait_phase(PHASE_IDLE, 6000, status, reached);
      expect_read(REG_CAPTURE_START, capture_start(int'(taken), int'(taken), -100),
                  "CAPTURE_START at delay -100 after the core reset");
      expect_read(REG_UPDATE_CYCLES, 32'h0, "UPDATE_CYCLES after captures without update");

      // Core reset alone at its minimum length across a write
      note("core resets of 34 cycles across writes");
      for (int offset = 0; offset < 60; offset += 3) begin
        transfer_with_core_reset(1'b1, REG_LAMBDA, 32'h100 + offset, offset, 34, 1'b0, data, error,
                                 done, asserted);
        judge_transfer_at_core_reset(done, error, data, asserted,
                                     $sformatf("write %0d cycles into the transfer", offset));
        first_read_after_core_reset(REG_LAMBDA, LAMBDA_RESET,
                                    $sformatf("core reset %0d cycles into a write", offset));
        expect_read(REG_CTRL, 32'h0, "CTRL after the core reset");
      end
      test_mode_resets();
      stop_streams();
    endtask

    // Measure the pclk edges from the setup phase to pready of a read
    task automatic timed_read(logic [11:0] address, logic [31:0] expected, string what, bit immediate,
                              output longint edges);
      logic [31:0] data;
      bit          error;
      bit          done;
      edges = -1;
      apb.transfer(1'b0, address, 32'h0, data, error, done, immediate);
      if (!done || error || data !== expected) begin
        report_error($sformatf("%s: read of %03h done %b pslverr %b data %08h, expected %08h", what, address,
                               done, error, data, expected));
        return;
      end
      edges = apb.end_edge - apb.setup_edge;
    endtask

    // Check the resets in test mode, where rst_n and presetn bypass their
    // synchronizers and act at the first edge of their clock, and a scan shift
    // in idle that both resets then end. The shift itself is not judged, because
    // on a netlist with stitched chains it moves every flop.
    task automatic test_mode_resets();
      longint steady;
      longint edges;
      logic [31:0] id;

      // Check that a core reset acts at the first clk edge
      note("core reset in test mode");
      id = {PART_NUMBER, REVISION, 8'(tap_pairs)};
      stream_random(PATTERN_FULL, 100, PATTERN_FULL, 100);
      wr(REG_LAMBDA, 32'h0000_1234);
      wr(REG_CTRL, CTRL_AUTO_UPDATE);
      @(posedge clk);
      #(CLK_DRIVE_NS);
      leave_pclk_edge();
      test_mode = 1'b1;
      monitor.reset_timing(0, 0);
      wait_clk(2 * STREAM_LATENCY);
      @(posedge clk);
      #(CLK_DRIVE_NS);
      if (cor_valid !== 1'b1)
        report_error($sformatf("cor_valid %b before the core reset in test mode, with valid in every cycle",
                               cor_valid));
      rst_n = 1'b0;
      @(posedge clk);
      #(CLK_DRIVE_NS);
      if (cor_valid !== 1'b0)
        report_error($sformatf("cor_valid %b after the first clk edge of a core reset in test mode", cor_valid));
      repeat (33) @(posedge clk);
      #(CLK_DRIVE_NS);
      rst_n = 1'b1;
      swap_count = 0;
      shadow_mirror = identity_taps(reset_center);
      active_mirror = identity_taps(reset_center);

      // Check that the sample in the first cycle after rst_n rises is sample 0
      first_read_after_core_reset(REG_LAMBDA, LAMBDA_RESET, "core reset in test mode");
      expect_read(REG_CTRL, 32'h0, "CTRL after the core reset in test mode");
      wait_clk(2 * STREAM_LATENCY);
      note($sformatf("first sample after the core reset in test mode taken %0d cycles after rst_n rose",
                     monitor.first_taken_offset));
      if (monitor.first_taken_offset != 0)
        report_error($sformatf("first sample after the core reset in test mode taken %0d cycles after rst_n rose, expected 0",
                               monitor.first_taken_offset));

      // Check that a read set up in the first pclk cycle after an APB reset takes
      // no longer than any other
      note("APB reset in test mode");
      wr(REG_LAMBDA, 32'h0000_4321);
      steady = 0;
      for (int k = 0; k < 4; k++) begin
        timed_read(REG_ID, id, "read before the APB reset in test mode", 1'b0, edges);
        if (edges > steady)
          steady = edges;
      end
      @(posedge pclk);
      #0.1;
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      #0.1;
      presetn = 1'b1;
      timed_read(REG_ID, id, "first read after the APB reset in test mode", 1'b1, edges);
      note($sformatf("reads take %0d pclk edges, the first after the APB reset %0d", steady, edges));
      if (edges > steady)
        report_error($sformatf("first read after the APB reset in test mode took %0d pclk edges, others %0d",
                               edges, steady));
      expect_read(REG_LAMBDA, 32'h0000_4321, "LAMBDA after the APB reset in test mode");

      // Shift the chains in idle, then end the shift with both resets
      note("scan shift in idle, then both resets in test mode");
      stream_random(PATTERN_OFF, 0, PATTERN_OFF, 0);
      wait_clk(2 * STREAM_LATENCY);
      monitor.suspend();
      @(posedge clk);
      #(CLK_DRIVE_NS);
      leave_pclk_edge();
      scan_en = 1'b1;
      wait_pclk(2);
      @(posedge clk);
      #(CLK_DRIVE_NS);
      leave_pclk_edge();
      rst_n = 1'b0;
      presetn = 1'b0;
      @(posedge clk);
      #(CLK_DRIVE_NS);
      leave_pclk_edge();
      scan_en = 1'b0;
      wait_clk(4);
      monitor.resume();
      wait_pclk(3);
      @(posedge clk);
      #(CLK_DRIVE_NS);
      leave_pclk_edge();
      rst_n = 1'b1;
      presetn = 1'b1;
      swap_count = 0;
      shadow_mirror = identity_taps(reset_center);
      active_mirror = identity_taps(reset_center);
      first_read_after_core_reset(REG_ID, id, "both resets in test mode");
      expect_reset_values("after scan shift and both resets in test mode");

      // Return to func mode
      wait_clk(4);
      #(CLK_DRIVE_NS);
      leave_pclk_edge();
      test_mode = 1'b0;
      monitor.reset_timing(RESET_ACT_CYCLES, RELEASE_DROPPED);
      stream_random(PATTERN_RANDOM, 90, PATTERN_RANDOM, 90);
      wait_clk(200);
    endtask

    // ------------------------------------------------------------------
    // Run 4: APB reset alone

    task automatic transfer_with_apb_reset(bit write, logic [11:0] address, logic [31:0] value,
                                           int offset, real length, output logic [31:0] data,
                                           output bit error, output bit done);
      fork
        apb.transfer(write, address, value, data, error, done);
        begin
          @(posedge psel);
          repeat (offset) @(posedge clk);
          #(CLK_DRIVE_NS);
          leave_pclk_edge();
          presetn = 1'b0;
          #(length);
          leave_pclk_edge();
          presetn = 1'b1;
        end
      join
    endtask

    task automatic expect_core_registers(logic [31:0] control, logic [31:0] lambda, string what);
      expect_read(REG_CTRL, control, {what, ", CTRL"});
      expect_read(REG_IRQ_ENABLE, IRQ_CAPTURE_DONE | IRQ_UPDATE_DONE | IRQ_SWAP_DONE | IRQ_ERROR,
                  {what, ", IRQ_ENABLE"});
      expect_read(REG_CAPTURE_DELAY, case_params[PARAM_CAPTURE_DELAY] & 32'h7FF, {what, ", CAPTURE_DELAY"});
      expect_read(REG_TAP_CENTER, case_params[PARAM_TAP_CENTER], {what, ", TAP_CENTER"});
      expect_read(REG_LAMBDA, lambda, {what, ", LAMBDA"});
    endtask

    task automatic run_apb_reset();
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] flags;
      logic [31:0] control;
      logic [31:0] lambda;
      longint      last_stored;
      longint      update_cycles;
      int          new_mode;
      bit          ok;
      bit          reached;
      bit          error;
      bit          done;

      load_case("flatneg", ok);
      if (!ok)
        return;
      reset_all();
      control = CTRL_AUTO_UPDATE | CTRL_AUTO_SWAP;
      configure_case(control);
      prepare_case_identity();
      new_mode = monitor.push_mode(tap_mode(case_tap_set(), 1'b0, COLUMN_NEW));
      start_case_capture(PATTERN_BURST, 87, PATTERN_RATIO, 87, reached);
      if (!reached)
        return;
      ref_driver.send_until(case_ref.size());
      obs_driver.send_until(case_obs.size());
      lambda = case_params[PARAM_LAMBDA];

      // APB reset alone mid-traffic, then an access in the first cycle after it
      note("APB reset of 3 pclk cycles in the capture phase");
      apb_reset(30.0);
      access(1'b0, REG_STATUS, 32'h0, status, error, done, 1'b1);
      if (!done || error)
        report_error($sformatf("read in the first pclk cycle after the APB reset: done %b pslverr %b", done,
                               error));
      if (phase_of(status) != PHASE_CAPTURE)
        report_error($sformatf("STATUS %08h after the APB reset in the capture phase", status));
      expect_core_registers(control, lambda, "after the APB reset");

      // A longer APB reset during a transfer
      transfer_with_apb_reset(1'b0, REG_STATUS, 32'h0, 5, 200.0, data, error, done);
      if (done && error)
        report_error("read ended with pslverr at an APB reset");
      expect_core_registers(control, lambda, "after an APB reset during a read");

      finish_case_capture(case_ref.size(), case_obs.size(), 87, last_stored);

      // APB resets across writes of LAMBDA while the update runs
      note("APB resets of 3 pclk cycles across writes during the update");
      for (int offset = 0; offset < 64; offset += 2) begin
        transfer_with_apb_reset(1'b1, REG_LAMBDA, 32'h300 + offset, offset, 30.0, data, error, done);
        if (done && error)
          report_error($sformatf("write %0d cycles before an APB reset ended with pslverr", offset));
        access(1'b0, REG_LAMBDA, 32'h0, data, error, done, 1'b1);
        if (!done || error)
          report_error($sformatf("first read after an APB reset: done %b pslverr %b", done, error));
        else if (data !== lambda && data !== 32'h300 + offset)
          report_error($sformatf("LAMBDA %08h after an APB reset across its write of %08h (was %08h)", data,
                                 32'h300 + offset, lambda));
        lambda = data;
        rd(REG_IRQ_STATUS, flags);
        expect_irq(1'((flags & 32'hF) != 0), "irq after an APB reset");
        rd(REG_STATUS, status);
        if (phase_of(status) < PHASE_FORWARD && (flags & IRQ_UPDATE_DONE) == 0)
          report_error($sformatf("STATUS %08h during the update after an APB reset", status));
      end
      expect_core_registers(control, lambda, "after the APB resets");

      // The update and swap complete as if nothing had happened
      wait_irq(IRQ_UPDATE_DONE, 3 * UPDATE_LIMIT / 2, flags);
      if ((flags & IRQ_SWAP_DONE) == 0)
        wait_irq(IRQ_SWAP_DONE, 2000, flags);
      wr(REG_IRQ_STATUS, 32'hF);
      swap_count++;
      check_case_results(1'b1);
      obs_driver.wait_sent();
      wait_clk(4 * STREAM_LATENCY);
      if (monitor.taken != case_obs.size())
        report_error($sformatf("%0d corrected samples, expected %0d", monitor.taken, case_obs.size()));
      if (monitor.current != new_mode)
        report_error("the corrected stream never took the new taps");
      monitor.stop_model_files();
      stop_streams();
    endtask

    // ------------------------------------------------------------------
    // Run 5: both resets together

    // Bring the design to a random state with random traffic and commands
    task automatic random_prelude(int steps);
      logic [31:0] status;
      logic [31:0] control;
      int          mode;
      stream_random(PATTERN_RANDOM, 70 + $urandom_range(30, 0), PATTERN_RANDOM, 60 + $urandom_range(40, 0));
      for (int step = 0; step < steps; step++) begin
        rd(REG_STATUS, status);
        case ($urandom_range(5, 0))
          0: begin
            // Skip the swap in a capture under auto update, which can turn into
            // an update before the shadow writes and the swap land
            control = 32'h0;
            if (phase_of(status) == PHASE_CAPTURE)
              rd(REG_CTRL, control);
            if (phase_of(status) <= PHASE_CAPTURE && (control & CTRL_AUTO_UPDATE) == 0) begin
              write_shadow(random_taps($urandom_range(1, 0)));
              swap_known($sformatf("random swap %0d", step));
            end
          end
          1: begin
            if (phase_of(status) == PHASE_IDLE) begin
              control = $urandom_range(7, 0) & ~CTRL_AUTO_SWAP;
              mode = monitor.push_mode(tap_mode(active_mirror, control[2], COLUMN_NONE));
              wr(REG_CTRL, control);
              wait_clk(20);
              monitor.commit(mode);
            end
          end
          2: begin
            if (phase_of(status) == PHASE_IDLE)
              wr(REG_CMD, CMD_START_CAPTURE);
          end
          3: wr(REG_LAMBDA, $urandom());
          4: wr(REG_IRQ_ENABLE, $urandom());
          default: wait_clk($urandom_range(600, 0));
        endcase
      end
    endtask

    task automatic run_both_resets();
      logic [31:0] data;
      longint      asserted;
      longint      started;
      int          length;
      int          target;
      bit          error;
      bit          done;
      logic [11:0] targets[3];
      logic [31:0] values[3];
      logic [31:0] resets[3];
      targets[0] = REG_LAMBDA;
      targets[1] = REG_CTRL;
      targets[2] = REG_IRQ_ENABLE;
      values[1] = CTRL_AUTO_UPDATE | CTRL_AUTO_SWAP;
      values[2] = 32'hF;
      resets[0] = LAMBDA_RESET;
      resets[1] = 32'h0;
      resets[2] = 32'h0;

      // Random state, then both resets at their minimum lengths
      reset_all();
      random_prelude(16);
      rd(REG_STATUS, data);
      note($sformatf("both resets at minimum length from STATUS %08h", data));
      reset_both(34, 30.0);
      first_read_after_core_reset(REG_CTRL, 32'h0, "both resets");
      expect_reset_values("after both resets");
      expect_window_tail(WINDOW_SHADOW, "shadow window tail after both resets");

      // Measure one write in clk cycles
      started = cycle;
      wr(REG_LAMBDA, 32'h77);
      length = int'(cycle - started);
      note($sformatf("a write takes %0d clk cycles", length));
      wr(REG_LAMBDA, LAMBDA_RESET);

      // Both resets in each cycle of a transfer, with traffic running
      stream_random(PATTERN_RANDOM, 90, PATTERN_RANDOM, 85);
      for (int offset = 0; offset < length + 12; offset++) begin
        target = offset % 3;
        values[0] = 32'h1000 + offset;
        transfer_with_core_reset(1'b1, targets[target], values[target], offset, 34, 1'b1, data, error,
                                 done, asserted);
        first_read_after_core_reset(targets[target], resets[target],
                                    $sformatf("both resets %0d cycles into a write", offset));
        for (int other = 0; other < 3; other++)
          expect_read(targets[other], resets[other],
                      $sformatf("no stale write after both resets at offset %0d", offset));
        expect_read(REG_STATUS, 32'h0, "STATUS after both resets");
      end
      wait_pclk(8);
      for (int other = 0; other < 3; other++)
        expect_read(targets[other], resets[other], "no late write after both resets");
      stop_streams();
    endtask

    // ------------------------------------------------------------------
    // Run 6: swaps with valid gaps

    task automatic run_swaps();
      logic [31:0] data;
      longint      first;
      longint      last;
      longint      low;
      longint      high;
      tap_set_t    taps;
      longint      saturated;
      int          mode;
      int          pattern;
      int          percent;
      bit          bypass;

      reset_all();
      bypass = 1'b0;
      for (int swap = 0; swap < 24; swap++) begin
        case (swap % 4)
          0: begin pattern = PATTERN_FULL; percent = 100; end
          1: begin pattern = PATTERN_RANDOM; percent = 50; end
          2: begin pattern = PATTERN_BURST; percent = 87; end
          default: begin pattern = PATTERN_RANDOM; percent = 90; end
        endcase
        stream_random(PATTERN_RANDOM, 50, pattern, percent);

        // Write a new shadow set while the stream runs on the active one
        taps = random_taps(swap % 6 == 5 ? 1 : 0);
        write_shadow(taps);
        expect_window(WINDOW_SHADOW, shadow_mirror, $sformatf("shadow set before swap %0d", swap));
        expect_masked(REG_STATUS, 32'h1 << STATUS_SHADOW_READY, 32'h0, "shadow_ready after a shadow write");
        wait_clk($urandom_range(400, 0));
        swap_known($sformatf("swap %0d", swap));
        expect_window(WINDOW_ACTIVE, active_mirror, $sformatf("active set after swap %0d", swap));

        // Switch the bypass now and then
        if (swap % 5 == 3) begin
          bypass = !bypass;
          mode = monitor.push_mode(tap_mode(active_mirror, bypass, COLUMN_NONE));
          wr(REG_CTRL, bypass ? CTRL_BYPASS : 32'h0);
          wait_clk(20);
          monitor.commit(mode);
          note($sformatf("bypass %0d", bypass));
        end
      end
      if (bypass) begin
        mode = monitor.push_mode(tap_mode(active_mirror, 1'b0, COLUMN_NONE));
        wr(REG_CTRL, 32'h0);
        wait_clk(20);
        monitor.commit(mode);
      end

      // SATURATION counts the saturated samples exactly
      note("saturation count");
      stop_streams();
      wr(REG_SATURATION, 32'h0);
      expect_read(REG_SATURATION, 32'h0, "SATURATION after a write");
      monitor.saturated_count = 0;
      write_shadow(random_taps(2));
      swap_known("saturating taps");
      stream_random(PATTERN_OFF, 0, PATTERN_RANDOM, 80);
      wait_clk(3000);
      stop_streams();
      saturated = monitor.saturated_count;
      note($sformatf("%0d saturated corrected samples", saturated));
      if (saturated == 0)
        report_error("no corrected sample saturated on the saturating taps");
      expect_read(REG_SATURATION, 32'(saturated), "SATURATION after saturating samples");

      // Bypass forms no saturated samples
      mode = monitor.push_mode(tap_mode(active_mirror, 1'b1, COLUMN_NONE));
      wr(REG_CTRL, CTRL_BYPASS);
      wait_clk(20);
      monitor.commit(mode);
      stream_random(PATTERN_OFF, 0, PATTERN_FULL, 100);
      wait_clk(500);
      stop_streams();
      expect_read(REG_SATURATION, 32'(saturated), "SATURATION after samples in bypass");
      mode = monitor.push_mode(tap_mode(active_mirror, 1'b0, COLUMN_NONE));
      wr(REG_CTRL, 32'h0);
      wait_clk(20);
      monitor.commit(mode);

      // A SATURATION write while samples saturate restarts the count. The
      // write lands somewhere in its transfer, so the count is only bounded.
      note("SATURATION write during saturated samples");
      stream_random(PATTERN_OFF, 0, PATTERN_FULL, 100);
      wait_clk(100);
      monitor.saturated_cycles.delete();
      monitor.log_saturation = 1'b1;
      first = cycle;
      wr(REG_SATURATION, 32'h0);
      last = cycle;
      hold_streams();
      wait_clk(4 * STREAM_LATENCY);
      monitor.log_saturation = 1'b0;
      low = 0;
      high = 0;
      foreach (monitor.saturated_cycles[k]) begin
        if (monitor.saturated_cycles[k] > last + 4)
          low++;
        if (monitor.saturated_cycles[k] >= first)
          high++;
      end
      rd(REG_SATURATION, data);
      note($sformatf("SATURATION %0d after the write, bounds %0d to %0d", data, low, high));
      if (data < low || data > high)
        report_error($sformatf("SATURATION %0d after a write during saturated samples, expected %0d to %0d",
                               data, low, high));
      stop_streams();

      // The count holds at its maximum
      note("saturation count at its maximum");
      stream_random(PATTERN_OFF, 0, PATTERN_FULL, 100);
      wait_clk(75000);
      stop_streams();
      if (monitor.saturated_count < 65535)
        report_error($sformatf("only %0d saturated samples for the full count", monitor.saturated_count));
      expect_read(REG_SATURATION, 32'hFFFF, "SATURATION at its maximum");
      wr(REG_SATURATION, 32'h1234);
      expect_read(REG_SATURATION, 32'h0, "SATURATION after a write at its maximum");
    endtask

    // ------------------------------------------------------------------
    // Runs 7 to 11: model cases

    task automatic run_capture_delay();
      longint update_cycles;
      bit     ok;
      run_case("delay_min", PATTERN_RANDOM, 80, PATTERN_BURST, 87, 0, update_cycles, ok);
      run_case("delay_max", PATTERN_BURST, 87, PATTERN_RANDOM, 70, 0, update_cycles, ok);
    endtask

    task automatic run_solver();
      longint update_cycles;
      bit     ok;
      run_case("onesided", PATTERN_FULL, 100, PATTERN_FULL, 100, 0, update_cycles, ok);
      run_case("onesided_l0", PATTERN_RANDOM, 95, PATTERN_FULL, 100, 0, update_cycles, ok);
      run_case("nodc_l0", PATTERN_BURST, 87, PATTERN_FULL, 100, 0, update_cycles, ok);
      run_case("zero", PATTERN_FULL, 100, PATTERN_RANDOM, 95, 0, update_cycles, ok);
      run_case("zero_l0", PATTERN_FULL, 100, PATTERN_FULL, 100, 0, update_cycles, ok);
      run_case("singular", PATTERN_RANDOM, 95, PATTERN_RANDOM, 95, 0, update_cycles, ok);
    endtask

    task automatic run_identity();
      longint   update_cycles;
      tap_set_t taps;
      int       worst;
      int       value;
      int       ideal;
      bit       ok;
      run_case("identity", PATTERN_RANDOM, 90, PATTERN_RATIO, 87, 0, update_cycles, ok);
      if (!ok)
        return;
      read_window(WINDOW_ACTIVE, taps);
      worst = 0;
      for (int m = 0; m < tap_pairs; m++) begin
        for (int part = 0; part < 4; part++) begin
          case (part)
            0: value = word_re(taps.h1[m]);
            1: value = word_im(taps.h1[m]);
            2: value = word_re(taps.h2[m]);
            default: value = word_im(taps.h2[m]);
          endcase
          ideal = (part == 0 && m == int'(case_params[PARAM_TAP_CENTER])) ? 2048 : 0;
          if (value - ideal > worst)
            worst = value - ideal;
          if (ideal - value > worst)
            worst = ideal - value;
        end
      end
      note($sformatf("identity taps within %0d LSB", worst));
      if (worst > 1)
        report_error($sformatf("the perfect receiver's taps are %0d LSB from the identity", worst));
    endtask

    task automatic run_periodic();
      longint      update_cycles;
      logic [31:0] data;
      bit          ok;
      run_case("periodic", PATTERN_RATIO, 87, PATTERN_RANDOM, 85, 0, update_cycles, ok);
      if (!ok)
        return;
      rd(REG_SINGULAR_BINS, data);
      note($sformatf("periodic stimulus: %0d singular bins, target %s", data[8:0],
                     data[16] ? "singular" : "regular"));
    endtask

    task automatic run_flatgain();
      longint update_cycles;
      bit     ok;
      run_case("flatgain", PATTERN_BURST, 87, PATTERN_FULL, 100, 0, update_cycles, ok);
      run_case("flatneg", PATTERN_FULL, 100, PATTERN_BURST, 87, 0, update_cycles, ok);

      // Drive the weights and taps to their limits
      run_case("weakgain", PATTERN_RANDOM, 90, PATTERN_RATIO, 87, 0, update_cycles, ok);
      run_case("weakneg", PATTERN_RATIO, 87, PATTERN_RANDOM, 85, 0, update_cycles, ok);
    endtask

    // ------------------------------------------------------------------
    // Run 12: random traffic, commands and accesses

    task automatic run_random();
      logic [31:0] status;
      logic [31:0] data;
      logic [31:0] control;
      logic [31:0] lambda;
      logic [31:0] delay;
      logic [31:0] center;
      logic [31:0] enable;
      logic [31:0] expected_start;
      tap_set_t    taps;
      int          phase;
      int          unknown;
      int          mode;
      int          auto_swaps;
      int          updates;
      bit          update_running;
      bit          capture_running;
      bit          capture_valid;
      bit          error;
      bit          done;
      bit          reached;
      int          steps;

      steps = 140;
      reset_all();
      control = CTRL_AUTO_UPDATE | CTRL_AUTO_SWAP;
      lambda = LAMBDA_RESET;
      delay = 32'(-int'($urandom_range(40, 0))) & 32'h7FF;
      center = 32'(reset_center);
      enable = 32'hF;
      wr(REG_CTRL, control);
      wr(REG_CAPTURE_DELAY, delay);
      wr(REG_IRQ_ENABLE, enable);
      unknown = -1;
      auto_swaps = 0;
      updates = 0;
      update_running = 1'b0;
      capture_running = 1'b0;
      capture_valid = 1'b0;
      stream_random(PATTERN_RANDOM, 60 + $urandom_range(40, 0), PATTERN_RANDOM, 60 + $urandom_range(40, 0));

      for (int step = 0; step <= steps; step++) begin
        rd(REG_STATUS, status);
        phase = phase_of(status);

        // Follow the capture and the update
        if (capture_running && phase != PHASE_CAPTURE) begin
          capture_running = 1'b0;
          capture_valid = 1'b1;
          expect_read(REG_CAPTURE_START, expected_start, $sformatf("CAPTURE_START at step %0d", step));
          if (phase >= PHASE_FORWARD || (control & CTRL_AUTO_UPDATE) != 0) begin
            update_running = 1'b1;
            if ((control & CTRL_AUTO_SWAP) != 0)
              unknown = monitor.push_mode(unknown_mode(control[2]));
          end
          rd(REG_STATUS, status);
          phase = phase_of(status);
        end
        if (update_running && phase == PHASE_IDLE) begin
          update_running = 1'b0;
          updates++;
          read_window(WINDOW_SHADOW, shadow_mirror);
          if ((control & CTRL_AUTO_SWAP) != 0) begin
            read_window(WINDOW_ACTIVE, taps);
            if (taps !== shadow_mirror)
              report_error("active set differs from the shadow set after an automatic swap");
            monitor.resolve(unknown, taps);
            active_mirror = taps;
            swap_count++;
            auto_swaps++;
            unknown = -1;
          end
          note($sformatf("update %0d done:%s", updates, tap_text(shadow_mirror)));
          rd(REG_STATUS, status);
          phase = phase_of(status);
        end

        // Check the status invariants
        if (phase > PHASE_LOAD || status[STATUS_BUSY] !== (phase != PHASE_IDLE)
            || status[STATUS_SHADOW_OWNER] !== (phase >= PHASE_FORWARD) || status[STATUS_ERROR] !== 1'b0
            || status[STATUS_CAPTURE_VALID] !== capture_valid
            || status[STATUS_ACTIVE_SET] !== 1'(swap_count % 2))
          report_error($sformatf("step %0d: STATUS %08h (capture_valid %b, %0d swaps)", step, status,
                                 capture_valid, swap_count));
        if (step == steps)
          break;
        if (phase >= PHASE_INVERSE) begin
          wait_clk($urandom_range(300, 0));
          continue;
        end

        case ($urandom_range(11, 0))
          0: begin
            case ($urandom_range(3, 0))
              0: begin
                lambda = $urandom() & 32'hFF_FFFF;
                wr(REG_LAMBDA, lambda);
              end
              1: begin
                delay = $urandom() & 32'h7FF;
                wr(REG_CAPTURE_DELAY, delay);
              end
              2: begin
                data = $urandom_range(7, 0);
                wr(REG_TAP_CENTER, data);
                center = data < tap_pairs ? data : 32'(tap_pairs - 1);
              end
              default: begin
                enable = $urandom_range(15, 0);
                wr(REG_IRQ_ENABLE, enable);
              end
            endcase
          end
          1: begin
            if (phase == PHASE_IDLE) begin
              data = $urandom_range(7, 0);
              if (data[2] != control[2]) begin
                mode = monitor.push_mode(tap_mode(active_mirror, data[2], COLUMN_NONE));
                wr(REG_CTRL, data);
                wait_clk(20);
                monitor.commit(mode);
              end else begin
                wr(REG_CTRL, data);
              end
              control = data;
            end
          end
          2: begin
            if (phase == PHASE_CAPTURE) begin
              hold_streams();
              rd(REG_STATUS, status);
              phase = phase_of(status);
            end
            if (phase <= PHASE_CAPTURE) begin
              write_shadow(random_taps($urandom_range(1, 0)));
              resume_streams();
            end else begin
              access(1'b1, WINDOW_SHADOW, 32'h0101_0101, data, error, done);
              if (!done || !error)
                report_error($sformatf("step %0d: shadow write in phase %0d: done %b pslverr %b", step, phase,
                                       done, error));
            end
          end
          3: begin
            hold_streams();
            rd(REG_STATUS, status);
            if (phase_of(status) <= PHASE_CAPTURE)
              swap_known($sformatf("step %0d swap", step));
            else if (phase_of(status) < PHASE_INVERSE)
              expect_dropped(CMD_SWAP, $sformatf("step %0d swap in phase %0d", step, phase_of(status)));
            resume_streams();
          end
          4: begin
            hold_streams();
            rd(REG_STATUS, status);
            if (phase_of(status) == PHASE_IDLE) begin
              expected_start = capture_start(int'(ref_driver.sent), int'(obs_driver.sent),
                                             sign_extend_delay(delay));
              wr(REG_CMD, CMD_START_CAPTURE);
              capture_running = 1'b1;
              capture_valid = 1'b0;
              note($sformatf("step %0d: capture at sample %0d/%0d, delay %0d, Rs %0d Os %0d", step,
                             ref_driver.sent, obs_driver.sent, sign_extend_delay(delay),
                             expected_start[15:0], expected_start[31:16]));
            end else if (phase_of(status) < PHASE_INVERSE) begin
              expect_dropped(CMD_START_CAPTURE, $sformatf("step %0d start_capture", step));
            end
            resume_streams();
          end
          5: begin
            hold_streams();
            rd(REG_STATUS, status);
            if (phase_of(status) == PHASE_IDLE && capture_valid) begin
              wr(REG_CMD, CMD_START_UPDATE);
              update_running = 1'b1;
              if ((control & CTRL_AUTO_SWAP) != 0)
                unknown = monitor.push_mode(unknown_mode(control[2]));
              note($sformatf("step %0d: update started", step));
            end else if (phase_of(status) < PHASE_INVERSE) begin
              expect_dropped(CMD_START_UPDATE, $sformatf("step %0d start_update", step));
            end
            resume_streams();
          end
          6: begin
            if ($urandom_range(3, 0) == 0) begin
              hold_streams();
              rd(REG_STATUS, status);
              if (phase_of(status) < PHASE_INVERSE) begin
                wr(REG_CMD, CMD_ABORT);
                if (phase_of(status) == PHASE_CAPTURE) begin
                  capture_running = 1'b0;
                  capture_valid = 1'b0;
                end
                if (phase_of(status) >= PHASE_FORWARD) begin
                  update_running = 1'b0;
                  if (unknown >= 0)
                    monitor.retire(unknown, tap_mode(active_mirror, control[2], COLUMN_NONE));
                  unknown = -1;
                  note($sformatf("step %0d: update aborted in phase %0d", step, phase_of(status)));
                end
                expect_no_error($sformatf("step %0d abort", step));
              end
              resume_streams();
            end
          end
          7: stream_random($urandom_range(4, 0), 30 + $urandom_range(70, 0), $urandom_range(4, 1),
                           30 + $urandom_range(70, 0));
          8: begin
            case ($urandom_range(5, 0))
              0: expect_read(REG_CTRL, control, "CTRL");
              1: expect_read(REG_LAMBDA, lambda, "LAMBDA");
              2: expect_read(REG_CAPTURE_DELAY, delay, "CAPTURE_DELAY");
              3: expect_read(REG_TAP_CENTER, center, "TAP_CENTER");
              4: expect_read(REG_IRQ_ENABLE, enable, "IRQ_ENABLE");
              default: expect_window(WINDOW_ACTIVE, active_mirror, "ACTIVE");
            endcase
          end
          9: begin
            rd(REG_IRQ_STATUS, data);
            wr(REG_IRQ_STATUS, data & $urandom_range(15, 0));
            rd(REG_IRQ_STATUS, data);
            if (phase == PHASE_IDLE && !update_running && !capture_running)
              expect_irq(1'((data & enable) != 0), $sformatf("step %0d irq", step));
          end
          default: wait_clk($urandom_range(2500, 0));
        endcase
      end

      // Finish an update on random traffic if the steps left none with an automatic swap
      if (update_running) begin
        note("waiting for the running update");
        wait_phase(PHASE_IDLE, 3 * UPDATE_LIMIT / 2, status, reached);
        if ((control & CTRL_AUTO_SWAP) != 0) begin
          read_window(WINDOW_ACTIVE, taps);
          monitor.resolve(unknown, taps);
          active_mirror = taps;
          swap_count++;
          auto_swaps++;
        end
        updates++;
      end
      note($sformatf("%0d updates, %0d swapped in automatically", updates, auto_swaps));
      if (auto_swaps == 0) begin
        note("update with an automatic swap on random traffic");
        hold_streams();
        if (capture_running) begin
          wr(REG_CMD, CMD_ABORT);
          expect_masked(REG_STATUS, 32'hE, 32'h0, "phase after aborting the last random capture");
          capture_running = 1'b0;
        end
        wr(REG_CTRL, CTRL_AUTO_UPDATE | CTRL_AUTO_SWAP | (control & CTRL_BYPASS));
        control = CTRL_AUTO_UPDATE | CTRL_AUTO_SWAP | (control & CTRL_BYPASS);
        unknown = monitor.push_mode(unknown_mode(control[2]));
        expected_start = capture_start(int'(ref_driver.sent), int'(obs_driver.sent), sign_extend_delay(delay));
        wr(REG_CMD, CMD_START_CAPTURE);
        stream_random(PATTERN_FULL, 100, PATTERN_FULL, 100);
        wait_phase(PHASE_FORWARD, capture_need(expected_start) + 4000, status, reached);
        expect_read(REG_CAPTURE_START, expected_start, "CAPTURE_START of the last capture");
        wait_phase(PHASE_IDLE, 3 * UPDATE_LIMIT / 2, status, reached);
        read_window(WINDOW_ACTIVE, taps);
        monitor.resolve(unknown, taps);
        active_mirror = taps;
        swap_count++;
      end
      expect_masked(REG_STATUS, 32'h1 << STATUS_ACTIVE_SET, 32'(swap_count % 2) << STATUS_ACTIVE_SET,
                    "active_set at the end");
      stop_streams();
    endtask

  endclass

  // ------------------------------------------------------------------
  // Main

  orx_test test;

  initial begin
    test = new();
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    x_check = 1'b0;
    tap_pairs = 1;
    reset_center = 0;
    swap_count = 0;
    shadow_mirror = '0;
    active_mirror = '0;
    release_edge = 0;
    last_update_register = 0;
    watchdog_cycles = 1000000;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    void'($urandom(seed));
    pclk_phase_ns = real'($urandom_range(9999, 1)) / 1000.0;
    watchdog_cycles = test.watchdog_for(test_name);
    test.note($sformatf("seed %0d, clk %0d ps, pclk phase %0.3f ns, watchdog %0d cycles", seed,
                   clk_high_ps + clk_low_ps, pclk_phase_ns, watchdog_cycles));

    // Leave the first reset, then learn the tap count
    #1;
    repeat (40) @(posedge clk);
    #(CLK_DRIVE_NS);
    rst_n = 1'b1;
    #40.0;
    leave_pclk_edge();
    presetn = 1'b1;
    x_check = 1'b1;
    test.first_read_after_core_reset(REG_ID, 32'h0, "first reset", 1'b0);
    test.read_id();
    monitor.setup(tap_pairs, reset_center);
    shadow_mirror = identity_taps(reset_center);
    active_mirror = identity_taps(reset_center);

    case (test_name)
      "workload":      test.run_workload();
      "registers":     test.run_registers();
      "core_reset":    test.run_core_reset();
      "apb_reset":     test.run_apb_reset();
      "both_resets":   test.run_both_resets();
      "swaps":         test.run_swaps();
      "capture_delay": test.run_capture_delay();
      "solver":        test.run_solver();
      "identity":      test.run_identity();
      "periodic":      test.run_periodic();
      "flatgain":      test.run_flatgain();
      "random":        test.run_random();
      default:         report_error($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
