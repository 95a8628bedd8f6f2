// Stream driver for the testbench

module orx_stream_driver (
  input  logic        clk,
  input  logic        observation,
  input  longint      cycle,
  output logic        valid,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q
);

  import orx_tb_pkg::*;

  // Valid patterns
  localparam int PATTERN_OFF    = 0;
  localparam int PATTERN_FULL   = 1;
  localparam int PATTERN_RATIO  = 2;
  localparam int PATTERN_BURST  = 3;
  localparam int PATTERN_RANDOM = 4;

  // Sample sources
  localparam int SOURCE_CASE   = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_ZERO   = 2;

  int          pattern;
  int          source;
  int          percent;
  int          amplitude;
  int          next_index;
  int          stop_index;
  longint      sent;
  longint      ratio_credit;
  bit          in_burst;
  int          mark_index;
  longint      mark_cycle;

  initial begin
    pattern = PATTERN_OFF;
    source = SOURCE_ZERO;
    percent = 100;
    amplitude = 32767;
    next_index = 0;
    stop_index = 0;
    sent = 0;
    ratio_credit = 0;
    in_burst = 1'b0;
    mark_index = -1;
    mark_cycle = -1;
    valid = 1'b0;
    sample_i = '0;
    sample_q = '0;
  end

  // Pick the sample word for an index
  function automatic logic [31:0] source_word(int index);
    int re;
    int im;
    case (source)
      SOURCE_CASE: begin
        if (observation)
          return (index < case_obs.size()) ? case_obs[index] : 32'h0;
        else
          return (index < case_ref.size()) ? case_ref[index] : 32'h0;
      end
      SOURCE_RANDOM: begin
        re = $signed($urandom_range(2 * amplitude, 0)) - amplitude;
        im = $signed($urandom_range(2 * amplitude, 0)) - amplitude;
        if ($urandom_range(15, 0) == 0)
          re = ($urandom_range(1, 0) == 1) ? 32767 : -32768;
        if ($urandom_range(15, 0) == 0)
          im = ($urandom_range(1, 0) == 1) ? 32767 : -32768;
        return {im[15:0], re[15:0]};
      end
      default:
        return 32'h0;
    endcase
  endfunction

  // Decide whether this cycle carries a sample
  function automatic bit pattern_slot();
    case (pattern)
      PATTERN_FULL:
        return 1'b1;
      PATTERN_RATIO: begin
        ratio_credit += RATIO_NUMERATOR;
        if (ratio_credit >= RATIO_DENOMINATOR) begin
          ratio_credit -= RATIO_DENOMINATOR;
          return 1'b1;
        end
        return 1'b0;
      end
      PATTERN_BURST: begin
        ratio_credit += RATIO_NUMERATOR;
        if (!in_burst && ratio_credit >= 16 * RATIO_DENOMINATOR)
          in_burst = 1'b1;
        if (in_burst && ratio_credit >= RATIO_DENOMINATOR) begin
          ratio_credit -= RATIO_DENOMINATOR;
          return 1'b1;
        end
        in_burst = 1'b0;
        return 1'b0;
      end
      PATTERN_RANDOM:
        return $urandom_range(99, 0) < percent;
      default:
        return 1'b0;
    endcase
  endfunction

  // Drive one sample a slot until the stop index
  always @(posedge clk) begin
    logic [31:0] word;
    if (pattern != PATTERN_OFF && next_index != stop_index && pattern_slot()) begin
      word = source_word(next_index);
      valid <= 1'b1;
      sample_i <= word[15:0];
      sample_q <= word[31:16];
      if (next_index == mark_index)
        mark_cycle = cycle + 1;
      next_index = next_index + 1;
      sent = sent + 1;
    end else begin
      valid <= 1'b0;
      sample_i <= $urandom();
      sample_q <= $urandom();
    end
  end

  // Set the pattern and source
  task automatic configure(int new_pattern, int new_source, int new_percent);
    pattern = new_pattern;
    source = new_source;
    percent = new_percent;
    ratio_credit = $urandom_range(RATIO_DENOMINATOR - 1, 0);
    in_burst = 1'b0;
  endtask

  // Send samples up to, not including, the stop index
  task automatic send_until(int stop);
    stop_index = stop;
  endtask

  task automatic wait_sent();
    while (next_index != stop_index)
      @(posedge clk);
    @(posedge clk);
  endtask

  // Start again from an index, with the stream held
  task automatic restart_at(int index);
    next_index = index;
    stop_index = index;
    sent = 0;
    mark_index = -1;
    mark_cycle = -1;
  endtask

  task automatic mark(int index);
    mark_index = index;
    mark_cycle = -1;
  endtask

endmodule
