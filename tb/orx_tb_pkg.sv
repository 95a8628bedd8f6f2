// TEABERRY-ORX testbench package

package orx_tb_pkg;

  // Register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_CMD           = 12'h008;
  localparam logic [11:0] REG_STATUS        = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h014;
  localparam logic [11:0] REG_CAPTURE_DELAY = 12'h018;
  localparam logic [11:0] REG_LAMBDA        = 12'h01C;
  localparam logic [11:0] REG_TAP_CENTER    = 12'h020;
  localparam logic [11:0] REG_UPDATE_CYCLES = 12'h024;
  localparam logic [11:0] REG_SINGULAR_BINS = 12'h028;
  localparam logic [11:0] REG_SATURATION    = 12'h02C;
  localparam logic [11:0] REG_CAPTURE_START = 12'h030;
  localparam logic [11:0] WINDOW_SHADOW     = 12'h100;
  localparam logic [11:0] WINDOW_ACTIVE     = 12'h200;

  // Register fields
  localparam logic [31:0] CTRL_AUTO_UPDATE = 32'h1;
  localparam logic [31:0] CTRL_AUTO_SWAP   = 32'h2;
  localparam logic [31:0] CTRL_BYPASS      = 32'h4;

  localparam logic [31:0] CMD_START_CAPTURE = 32'h1;
  localparam logic [31:0] CMD_START_UPDATE  = 32'h2;
  localparam logic [31:0] CMD_SWAP          = 32'h4;
  localparam logic [31:0] CMD_ABORT         = 32'h8;

  localparam int STATUS_BUSY          = 0;
  localparam int STATUS_SHADOW_OWNER  = 4;
  localparam int STATUS_SHADOW_READY  = 5;
  localparam int STATUS_CAPTURE_VALID = 6;
  localparam int STATUS_ERROR         = 7;
  localparam int STATUS_ACTIVE_SET    = 8;

  localparam logic [31:0] IRQ_CAPTURE_DONE = 32'h1;
  localparam logic [31:0] IRQ_UPDATE_DONE  = 32'h2;
  localparam logic [31:0] IRQ_SWAP_DONE    = 32'h4;
  localparam logic [31:0] IRQ_ERROR        = 32'h8;

  localparam int PHASE_IDLE       = 0;
  localparam int PHASE_CAPTURE    = 1;
  localparam int PHASE_FORWARD    = 2;
  localparam int PHASE_ACCUMULATE = 3;
  localparam int PHASE_SOLVE      = 4;
  localparam int PHASE_INVERSE    = 5;
  localparam int PHASE_LOAD       = 6;

  localparam logic [15:0] PART_NUMBER = 16'h7E0B;
  localparam logic [7:0]  REVISION    = 8'h01;
  localparam int          LAMBDA_RESET = 256;

  // Stream and update figures
  localparam int MAX_TAP_PAIRS    = 8;
  localparam int STREAM_LATENCY   = 8;
  localparam int RESET_ACT_CYCLES = 3;
  localparam int RELEASE_DROPPED  = 2;
  localparam int CAPTURE_SAMPLES  = 2048;
  localparam int UPDATE_LIMIT     = 48000;
  localparam int RATIO_NUMERATOR   = 98304;
  localparam int RATIO_DENOMINATOR = 112500;

  // Case parameter words
  localparam int PARAM_TAP_PAIRS     = 0;
  localparam int PARAM_TAP_CENTER    = 1;
  localparam int PARAM_LAMBDA        = 2;
  localparam int PARAM_CAPTURE_DELAY = 3;
  localparam int PARAM_PRE_REF       = 4;
  localparam int PARAM_PRE_OBS       = 5;
  localparam int PARAM_RS            = 6;
  localparam int PARAM_OS            = 7;
  localparam int PARAM_SINGULAR_BINS = 8;
  localparam int PARAM_N_REF         = 9;
  localparam int PARAM_N_OBS         = 10;
  localparam int PARAM_CTRL          = 11;
  localparam int PARAM_LAST_STORED   = 12;

  typedef struct packed {
    logic [MAX_TAP_PAIRS-1:0][31:0] h1;
    logic [MAX_TAP_PAIRS-1:0][31:0] h2;
  } tap_set_t;

  // A mode is what the FIR applies to one corrected sample. Column 1 or 2
  // names the model's expected output file (cor_old or cor_new) for it.
  typedef struct packed {
    tap_set_t   taps;
    logic       bypass;
    logic       known;
    logic [1:0] column;
  } fir_mode_t;

  localparam logic [1:0] COLUMN_NONE = 2'd0;
  localparam logic [1:0] COLUMN_OLD  = 2'd1;
  localparam logic [1:0] COLUMN_NEW  = 2'd2;

  // Errors of every checker; a run stops at the limit
  localparam int ERROR_LIMIT = 100;
  int error_count = 0;

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR %t %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, run stopped)", error_count);
      $error("%0d errors", error_count);
      $finish;
    end
  endfunction

  // Case data, loaded by the testbench top
  string       case_name;
  int unsigned case_params[$];
  int unsigned case_ref[$];
  int unsigned case_obs[$];
  int unsigned case_taps[$];
  int unsigned case_cor_old[$];
  int unsigned case_cor_new[$];

  // Accept one to eight hex digits and the line end, nothing else
  function automatic bit hex_word_line(string line);
    int digits;
    byte character;
    digits = 0;
    for (int k = 0; k < line.len(); k++) begin
      character = line[k];
      if ((character >= "0" && character <= "9") || (character >= "a" && character <= "f")
          || (character >= "A" && character <= "F"))
        digits++;
      else if (!(character == "\n" || character == "\r") || k < line.len() - 2)
        return 1'b0;
    end
    return digits >= 1 && digits <= 8;
  endfunction

  // Read a hex file of one word a line, with comment lines
  function automatic int read_hex(string path, ref int unsigned words[$]);
    int    fd;
    int    code;
    string line;
    int unsigned word;
    words.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while (!$feof(fd)) begin
      code = $fgets(line, fd);
      if (code == 0)
        break;
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if (line == "\n" || line == "\r\n")
        continue;
      if (!hex_word_line(line) || $sscanf(line, "%h", word) != 1) begin
        $fclose(fd);
        return -2;
      end
      words.push_back(word);
    end
    $fclose(fd);
    return words.size();
  endfunction

  // Saturate to a signed width
  function automatic longint saturate(longint value, int width, output bit clipped);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    clipped = 1'b0;
    if (value > high) begin
      clipped = 1'b1;
      return high;
    end
    if (value < low) begin
      clipped = 1'b1;
      return low;
    end
    return value;
  endfunction

  // Form a tap window word from 14-bit parts
  function automatic logic [31:0] tap_word(int re, int im);
    logic [13:0] re14;
    logic [13:0] im14;
    re14 = re[13:0];
    im14 = im[13:0];
    return {{2{im14[13]}}, im14, {2{re14[13]}}, re14};
  endfunction

  // Reduce a written word to what the tap window stores
  function automatic logic [31:0] tap_word_stored(logic [31:0] written);
    return {{2{written[29]}}, written[29:16], {2{written[13]}}, written[13:0]};
  endfunction

  function automatic int word_re(logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int word_im(logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic tap_set_t identity_taps(int center);
    tap_set_t taps;
    taps = '0;
    taps.h1[center] = tap_word(2048, 0);
    return taps;
  endfunction

  function automatic fir_mode_t tap_mode(tap_set_t taps, bit bypass, logic [1:0] column);
    fir_mode_t mode;
    mode.taps = taps;
    mode.bypass = bypass;
    mode.known = 1'b1;
    mode.column = column;
    return mode;
  endfunction

  function automatic fir_mode_t unknown_mode(bit bypass);
    fir_mode_t mode;
    mode = '0;
    mode.bypass = bypass;
    mode.known = 1'b0;
    return mode;
  endfunction

  // Widely linear FIR, z = sum h1[m] y[n-m] + h2[m] conj(y[n-m]), window[m] = y[n-m]
  function automatic logic [31:0] fir_sample(fir_mode_t mode, int tap_pairs,
                                             logic [MAX_TAP_PAIRS-1:0][31:0] window,
                                             output bit saturated);
    longint z_re;
    longint z_im;
    longint a;
    longint b;
    longint h1_re;
    longint h1_im;
    longint h2_re;
    longint h2_im;
    bit     clip_re;
    bit     clip_im;
    longint out_re;
    longint out_im;
    saturated = 1'b0;
    if (mode.bypass)
      return window[0];
    z_re = 0;
    z_im = 0;
    for (int m = 0; m < tap_pairs; m++) begin
      a = word_re(window[m]);
      b = word_im(window[m]);
      h1_re = word_re(mode.taps.h1[m]);
      h1_im = word_im(mode.taps.h1[m]);
      h2_re = word_re(mode.taps.h2[m]);
      h2_im = word_im(mode.taps.h2[m]);
      z_re += h1_re * a - h1_im * b + h2_re * a + h2_im * b;
      z_im += h1_re * b + h1_im * a + h2_im * a - h2_re * b;
    end
    out_re = saturate((z_re + 1024) >>> 11, 16, clip_re);
    out_im = saturate((z_im + 1024) >>> 11, 16, clip_im);
    saturated = clip_re | clip_im;
    return {out_im[15:0], out_re[15:0]};
  endfunction

  // Capture alignment, Rs and Os from nr, no and D, modulo 2^16
  function automatic logic [31:0] capture_start(int next_ref, int next_obs, int delay);
    logic [15:0]        difference;
    int                 advance;
    logic [15:0]        rs;
    logic [15:0]        os;
    difference = 16'(next_obs - delay - next_ref);
    advance = $signed(difference) > 0 ? int'($signed(difference)) : 0;
    rs = 16'(next_ref + advance);
    os = 16'(int'(rs) + delay);
    return {os, rs};
  endfunction

  function automatic int sign_extend_delay(logic [31:0] word);
    return int'($signed(word[10:0]));
  endfunction

endpackage
