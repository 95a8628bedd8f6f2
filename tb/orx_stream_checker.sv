// Corrected stream checker

module orx_stream_checker (
  input logic        clk,
  input longint      cycle,
  input logic        rst_n,
  input logic        obs_valid,
  input logic [15:0] obs_i,
  input logic [15:0] obs_q,
  input logic        cor_valid,
  input logic [15:0] cor_i,
  input logic [15:0] cor_q
);

  import orx_tb_pkg::*;

  localparam int HISTORY    = 65536;
  localparam int RECENT     = 16;
  localparam int LOST_SLACK = 4;
  localparam int BUFFER_MAX = 8192;

  typedef struct packed {
    logic [31:0] word;
    logic [63:0] cycle;
    logic        optional;
  } pending_t;

  typedef logic [MAX_TAP_PAIRS-1:0][31:0] window_t;

  int          tap_pairs;
  int          reset_center;
  bit          enabled;

  // Modes in the order in which the FIR may take them
  fir_mode_t   modes[$];
  longint      switch_index[$];
  longint      switch_low[$];
  longint      switch_cycle[$];
  int          current;

  // Samples taken since the last core reset
  logic [31:0] history[HISTORY];
  longint      taken;
  pending_t    pending[$];

  // Reset tracking
  bit          in_reset;
  bit          resolved;
  longint      assert_cycle;
  longint      release_cycle;
  longint      first_taken_offset;
  longint      first_kept_offset;
  int          assert_slack;
  int          release_drop;
  bit          suspended;

  // Results
  longint      outputs;
  longint      saturated_count;
  bit          log_saturation;
  longint      saturated_cycles[$];
  window_t     recent_window[RECENT];
  logic [31:0] recent_value[RECENT];
  int          recent_count;

  // Measurement range
  longint      measure_first;
  longint      measure_last;
  longint      measure_first_cycle;
  longint      measure_last_cycle;
  int          latency_min;
  int          latency_max;
  longint      measured;

  // Outputs held back until an unknown mode is resolved
  bit          buffering;
  int          buffer_mode;
  window_t     buffer_window[$];
  logic [31:0] buffer_value[$];
  longint      buffer_index[$];
  longint      buffer_cycle[$];

  // Expected model outputs
  bit          file_enabled;

  initial begin
    tap_pairs = 1;
    reset_center = 0;
    enabled = 1'b0;
    current = 0;
    taken = 0;
    in_reset = 1'b1;
    resolved = 1'b0;
    assert_cycle = 0;
    release_cycle = 0;
    first_taken_offset = -1;
    first_kept_offset = -1;
    assert_slack = RESET_ACT_CYCLES;
    release_drop = RELEASE_DROPPED;
    suspended = 1'b0;
    outputs = 0;
    saturated_count = 0;
    log_saturation = 1'b0;
    recent_count = 0;
    measure_first = -1;
    measure_last = -1;
    measure_first_cycle = -1;
    measure_last_cycle = -1;
    latency_min = 0;
    latency_max = 0;
    measured = 0;
    buffering = 1'b0;
    buffer_mode = -1;
    file_enabled = 1'b0;
  end

  // Set the size of the FIR and its identity
  task automatic setup(int pairs, int center);
    tap_pairs = pairs;
    reset_center = center;
    enabled = 1'b1;
  endtask

  // Set how the core reset meets the stream. Through its synchronizer the reset
  // lets cor_valid stay high for three cycles and drops the samples of the first
  // two cycles after rst_n rises. In test mode it acts at once.
  task automatic reset_timing(int slack, int drop);
    assert_slack = slack;
    release_drop = drop;
  endtask

  // Stop judging the stream until resume, while scan shifts the chains
  task automatic suspend();
    suspended = 1'b1;
    for (int k = 0; k < pending.size(); k++)
      pending[k].optional = 1'b1;
  endtask

  task automatic resume();
    suspended = 1'b0;
  endtask

  // Return to the identity taps, as a core reset does
  task automatic restart();
    modes.delete();
    switch_index.delete();
    switch_low.delete();
    switch_cycle.delete();
    modes.push_back(tap_mode(identity_taps(reset_center), 1'b0, COLUMN_NONE));
    switch_index.push_back(0);
    switch_low.push_back(0);
    switch_cycle.push_back(-1);
    current = 0;
    taken = 0;
    resolved = 1'b0;
    first_taken_offset = -1;
    first_kept_offset = -1;
    saturated_count = 0;
    recent_count = 0;
    buffering = 1'b0;
    buffer_mode = -1;
    buffer_window.delete();
    buffer_value.delete();
    buffer_index.delete();
    buffer_cycle.delete();
    file_enabled = 1'b0;
  endtask

  // Add a mode that the FIR may take next; returns its number
  function automatic int push_mode(fir_mode_t mode);
    modes.push_back(mode);
    switch_index.push_back(-1);
    switch_low.push_back(-1);
    switch_cycle.push_back(-1);
    return modes.size() - 1;
  endfunction

  function automatic fir_mode_t latest_mode();
    return modes[modes.size() - 1];
  endfunction

  function automatic int latest_index();
    return modes.size() - 1;
  endfunction

  // Compare with the model's files; column names the current mode's file
  task automatic use_model_files(int new_column);
    file_enabled = 1'b1;
    if (new_column != 0)
      modes[current].column = new_column[1:0];
  endtask

  task automatic stop_model_files();
    file_enabled = 1'b0;
  endtask

  // Hold every later output to mode number or later
  task automatic commit(int number);
    if (buffering) begin
      report_error($sformatf("checker: mode %0d committed while mode %0d is unresolved", number,
                             buffer_mode));
      return;
    end
    if (number > current) begin
      current = number;
      if (switch_index[number] < 0)
        switch_index[number] = -2;
    end
  endtask

  // Give an unknown mode its taps and judge the outputs held back for it
  task automatic resolve(int number, tap_set_t taps);
    logic [31:0] expected;
    bit          saturated;
    modes[number].taps = taps;
    modes[number].known = 1'b1;
    if (!buffering || buffer_mode != number)
      return;
    for (int k = 0; k < buffer_value.size(); k++) begin
      expected = fir_sample(modes[number], tap_pairs, buffer_window[k], saturated);
      if (expected !== buffer_value[k])
        report_error($sformatf("corrected sample %0d at cycle %0d: got %08h, mode %0d gives %08h",
                               buffer_index[k], buffer_cycle[k], buffer_value[k], number, expected));
      if (saturated)
        saturated_count++;
    end
    switch_index[number] = buffer_index[0];
    switch_low[number] = buffer_index[0];
    switch_cycle[number] = buffer_cycle[0];
    $display("%t checker: mode %0d resolved, from corrected sample %0d, %0d samples judged", $realtime,
             number, buffer_index[0], buffer_value.size());
    current = number;
    buffering = 1'b0;
    buffer_window.delete();
    buffer_value.delete();
    buffer_index.delete();
    buffer_cycle.delete();
  endtask

  // Replace an unknown mode that will never come, as after an aborted update
  task automatic retire(int number, fir_mode_t replacement);
    if (buffering && buffer_mode == number)
      report_error($sformatf("checker: mode %0d retired after corrected samples waited for it", number));
    modes[number] = replacement;
  endtask

  // Measure latency and rate over taken samples first to last
  task automatic measure(longint first, longint last);
    measure_first = first;
    measure_last = last;
    measure_first_cycle = -1;
    measure_last_cycle = -1;
    latency_min = 1 << 30;
    latency_max = -1;
    measured = 0;
  endtask

  function automatic window_t window_at(longint index);
    window_t window;
    window = '0;
    for (int m = 0; m < tap_pairs; m++)
      if (index - m >= 0)
        window[m] = history[(index - m) % HISTORY];
    return window;
  endfunction

  // Count the earlier outputs that the new mode also explains
  function automatic int explained_back(int number);
    logic [31:0] expected;
    bit          saturated;
    int          count;
    count = 0;
    for (int k = 1; k < recent_count && k < RECENT; k++) begin
      expected = fir_sample(modes[number], tap_pairs, recent_window[(recent_count - 1 - k) % RECENT],
                            saturated);
      if (expected !== recent_value[(recent_count - 1 - k) % RECENT])
        break;
      count++;
    end
    return count;
  endfunction

  // Judge one corrected sample
  task automatic judge(longint index, longint out_cycle, window_t window, logic [31:0] value);
    logic [31:0] expected;
    logic [31:0] first_expected;
    logic [31:0] file_word;
    bit          saturated;
    bit          matched;
    int          unknown;
    matched = 1'b0;
    unknown = -1;
    first_expected = 'x;

    recent_window[recent_count % RECENT] = window;
    recent_value[recent_count % RECENT] = value;
    recent_count++;

    if (buffering) begin
      buffer_window.push_back(window);
      buffer_value.push_back(value);
      buffer_index.push_back(index);
      buffer_cycle.push_back(out_cycle);
      if (buffer_value.size() > BUFFER_MAX) begin
        report_error($sformatf("checker: mode %0d not resolved after %0d samples", buffer_mode,
                               BUFFER_MAX));
        buffering = 1'b0;
      end
      return;
    end

    for (int m = current; m < modes.size(); m++) begin
      if (!modes[m].known) begin
        if (unknown < 0)
          unknown = m;
        continue;
      end
      expected = fir_sample(modes[m], tap_pairs, window, saturated);
      if (m == current)
        first_expected = expected;
      if (expected === value) begin
        matched = 1'b1;
        if (file_enabled && modes[m].column != COLUMN_NONE) begin
          if (modes[m].column == COLUMN_OLD)
            file_word = (index < case_cor_old.size()) ? case_cor_old[index] : 32'hx;
          else
            file_word = (index < case_cor_new.size()) ? case_cor_new[index] : 32'hx;
          if (index < case_obs.size() && file_word !== value)
            report_error($sformatf("corrected sample %0d: %08h agrees with the bench FIR but not with the model (%08h)",
                                   index, value, file_word));
        end
        if (m != current) begin
          switch_index[m] = index;
          switch_low[m] = index - explained_back(m);
          switch_cycle[m] = out_cycle;
          $display("%t checker: mode %0d from corrected sample %0d (cycle %0d, earliest %0d)",
                   $realtime, m, index, out_cycle, switch_low[m]);
          current = m;
        end
        if (saturated) begin
          saturated_count++;
          if (log_saturation)
            saturated_cycles.push_back(out_cycle);
        end
        break;
      end
    end

    if (!matched && unknown >= 0) begin
      buffering = 1'b1;
      buffer_mode = unknown;
      buffer_window.push_back(window);
      buffer_value.push_back(value);
      buffer_index.push_back(index);
      buffer_cycle.push_back(out_cycle);
      $display("%t checker: corrected sample %0d waits for mode %0d", $realtime, index, unknown);
      return;
    end

    if (!matched)
      report_error($sformatf("corrected sample %0d at cycle %0d: got %08h, mode %0d gives %08h (%0d later modes tried)",
                             index, out_cycle, value, current, first_expected,
                             modes.size() - 1 - current));
  endtask

  // Take one corrected sample from the port
  task automatic take_output(longint t);
    pending_t    entry;
    longint      index;
    int          latency;
    logic [31:0] value;
    value = {cor_q, cor_i};

    if (in_reset && t > assert_cycle + assert_slack) begin
      report_error($sformatf("cor_valid high at cycle %0d, %0d cycles into a core reset", t,
                             t - assert_cycle));
      return;
    end
    if (!in_reset && resolved == 1'b0 && t < release_cycle + STREAM_LATENCY) begin
      report_error($sformatf("cor_valid high at cycle %0d, %0d cycles after a core reset", t,
                             t - release_cycle));
      return;
    end
    if ($isunknown(value))
      report_error($sformatf("corrected sample at cycle %0d is unknown (%08h)", t, value));

    // Drop samples that a core reset cut off in the pipeline
    while (pending.size() > 0 && pending[0].cycle < t - STREAM_LATENCY && pending[0].optional)
      void'(pending.pop_front());
    if (pending.size() == 0) begin
      report_error($sformatf("corrected sample at cycle %0d has no observation sample", t));
      return;
    end
    entry = pending.pop_front();

    if (!resolved && !in_reset) begin
      resolved = 1'b1;
      first_taken_offset = longint'(entry.cycle) - release_cycle;
      if (first_taken_offset != first_kept_offset)
        report_error($sformatf("first corrected sample after the core reset is from the sample %0d cycles after rst_n rose, expected %0d",
                               first_taken_offset, first_kept_offset));
      $display("%t checker: first sample after the core reset taken %0d cycles after rst_n rose",
               $realtime, first_taken_offset);
    end

    latency = int'(t - longint'(entry.cycle));
    if (latency != STREAM_LATENCY)
      report_error($sformatf("corrected sample at cycle %0d: latency %0d, expected %0d", t, latency,
                             STREAM_LATENCY));

    index = taken;
    history[index % HISTORY] = entry.word;
    taken++;
    outputs++;

    if (index >= measure_first && index <= measure_last) begin
      if (index == measure_first)
        measure_first_cycle = t;
      if (index == measure_last)
        measure_last_cycle = t;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      measured++;
    end

    judge(index, t, window_at(index), value);
  endtask

  // Watch the ports every cycle
  always @(posedge clk) begin
    longint t;
    t = cycle;
    if (enabled) begin

      // Follow the core reset
      if (rst_n !== 1'b1) begin
        if (!in_reset) begin
          in_reset = 1'b1;
          assert_cycle = t;
          for (int k = 0; k < pending.size(); k++)
            pending[k].optional = 1'b1;
        end
      end else if (in_reset) begin
        in_reset = 1'b0;
        release_cycle = t;
        restart();
      end

      // Check the corrected output
      if (suspended)
        ;
      else if ($isunknown(cor_valid) && !(in_reset && t <= assert_cycle + assert_slack))
        report_error($sformatf("cor_valid unknown at cycle %0d", t));
      else if (cor_valid === 1'b1)
        take_output(t);

      // Report samples that never came out
      while (pending.size() > 0 && longint'(pending[0].cycle) + STREAM_LATENCY + LOST_SLACK < t) begin
        if (!pending[0].optional)
          report_error($sformatf("observation sample of cycle %0d never reached cor_i",
                                 pending[0].cycle));
        void'(pending.pop_front());
      end

      // Record the observation sample. The samples of the first cycles after a
      // core reset are dropped, and the next one is sample 0.
      if (!in_reset && !suspended && obs_valid === 1'b1 && t >= release_cycle + release_drop) begin
        pending_t entry;
        entry.word = {obs_q, obs_i};
        entry.cycle = t;
        entry.optional = 1'b0;
        pending.push_back(entry);
        if (first_kept_offset < 0)
          first_kept_offset = t - release_cycle;
      end else if (!in_reset && !suspended && $isunknown(obs_valid)) begin
        report_error($sformatf("obs_valid unknown at cycle %0d", t));
      end
    end
  end

endmodule
