// Capture unit

module orx_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ref_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic        obs_valid,
  input  logic [15:0] obs_i,
  input  logic [15:0] obs_q,
  input  logic        start,
  input  logic        abort,
  input  logic [10:0] delay,
  output logic        busy,
  output logic        done,
  output logic [15:0] ref_start,
  output logic [15:0] obs_start,
  output logic [3:0]  ref_ce,
  output logic        ref_we,
  output logic [7:0]  ref_addr,
  output logic [63:0] ref_wdata,
  output logic [3:0]  obs_ce,
  output logic        obs_we,
  output logic [7:0]  obs_addr,
  output logic [63:0] obs_wdata
);

  localparam logic [10:0] LAST_INDEX = 11'd2047;

  // Sample counters
  // They run on the free clock from the end of core reset, whether or not a capture runs.
  logic [15:0] ref_count;
  logic [15:0] obs_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_count <= 16'd0;
      obs_count <= 16'd0;
    end else begin
      if (ref_valid) begin
        ref_count <= ref_count + 16'd1;
      end
      if (obs_valid) begin
        obs_count <= obs_count + 16'd1;
      end
    end
  end

  // Clock gate
  logic gated_clk;
  logic clock_enable;

  assign clock_enable = rst | start | busy | done;

  orx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Delay the streams by the two cycles that the start computation takes
  // A sample at the inputs in the start cycle reaches the compare stage together with Rs and Os.
  logic        ref_valid_b;
  logic        ref_valid_c;
  logic [15:0] ref_number_b;
  logic [15:0] ref_number_c;
  logic [31:0] ref_sample_b;
  logic [31:0] ref_sample_c;
  logic        obs_valid_b;
  logic        obs_valid_c;
  logic [15:0] obs_number_b;
  logic [15:0] obs_number_c;
  logic [31:0] obs_sample_b;
  logic [31:0] obs_sample_c;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ref_valid_b <= 1'b0;
      ref_valid_c <= 1'b0;
      obs_valid_b <= 1'b0;
      obs_valid_c <= 1'b0;
    end else begin
      ref_valid_b <= ref_valid;
      ref_valid_c <= ref_valid_b;
      obs_valid_b <= obs_valid;
      obs_valid_c <= obs_valid_b;
    end
  end

  always_ff @(posedge gated_clk) begin
    ref_number_b <= ref_count;
    ref_number_c <= ref_number_b;
    ref_sample_b <= {ref_q, ref_i};
    ref_sample_c <= ref_sample_b;
    obs_number_b <= obs_count;
    obs_number_c <= obs_number_b;
    obs_sample_b <= {obs_q, obs_i};
    obs_sample_c <= obs_sample_b;
  end

  // Start, first stage
  logic [15:0] delay_wide;
  logic        align_step;
  logic [15:0] next_ref;
  logic [15:0] next_obs;
  logic [15:0] gap;
  logic [15:0] ref_plus_delay;
  logic [15:0] obs_minus_delay;

  assign delay_wide = {{5{delay[10]}}, delay};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      align_step <= 1'b0;
    end else begin
      align_step <= start;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      next_ref <= ref_count;
      next_obs <= obs_count;
      gap <= obs_count - delay_wide - ref_count;
      ref_plus_delay <= ref_count + delay_wide;
      obs_minus_delay <= obs_count - delay_wide;
    end
  end

  // Start, second stage
  // Rs = nr + max(0, gap) and Os = Rs + D, where a positive gap gives Rs = no - D and Os = no.
  logic gap_positive;

  assign gap_positive = ~gap[15] & (gap != 16'd0);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ref_start <= 16'd0;
      obs_start <= 16'd0;
    end else if (align_step) begin
      ref_start <= gap_positive ? obs_minus_delay : next_ref;
      obs_start <= gap_positive ? next_obs : ref_plus_delay;
    end
  end

  // Capture control
  logic stop;
  logic arm;
  logic ref_waiting;
  logic ref_storing;
  logic ref_finished;
  logic obs_waiting;
  logic obs_storing;
  logic obs_finished;
  logic finish;

  assign stop = abort & ~start;
  assign arm = align_step & ~stop;
  assign finish = ref_finished & obs_finished;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start | (busy & ~stop & ~finish);
      done <= busy & ~stop & ~start & finish;
    end
  end

  // Stream selection
  logic        ref_take;
  logic [10:0] ref_index;
  logic [10:0] ref_slot;
  logic        obs_take;
  logic [10:0] obs_index;
  logic [10:0] obs_slot;

  assign ref_take = ~stop & ~start & ref_valid_c &
                    (ref_storing | (ref_waiting & (ref_number_c == ref_start)));
  assign ref_slot = ref_storing ? ref_index : 11'd0;
  assign obs_take = ~stop & ~start & obs_valid_c &
                    (obs_storing | (obs_waiting & (obs_number_c == obs_start)));
  assign obs_slot = obs_storing ? obs_index : 11'd0;

  always_ff @(posedge gated_clk) begin
    if (rst | stop | start | finish) begin
      ref_waiting <= 1'b0;
      ref_storing <= 1'b0;
      ref_finished <= 1'b0;
    end else if (arm) begin
      ref_waiting <= 1'b1;
    end else if (ref_take) begin
      ref_waiting <= 1'b0;
      ref_storing <= ref_slot != LAST_INDEX;
      ref_finished <= ref_slot == LAST_INDEX;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst | stop | start | finish) begin
      obs_waiting <= 1'b0;
      obs_storing <= 1'b0;
      obs_finished <= 1'b0;
    end else if (arm) begin
      obs_waiting <= 1'b1;
    end else if (obs_take) begin
      obs_waiting <= 1'b0;
      obs_storing <= obs_slot != LAST_INDEX;
      obs_finished <= obs_slot == LAST_INDEX;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ref_index <= 11'd0;
      obs_index <= 11'd0;
    end else begin
      if (ref_take) begin
        ref_index <= ref_slot + 11'd1;
      end
      if (obs_take) begin
        obs_index <= obs_slot + 11'd1;
      end
    end
  end

  // Pack two samples a word and write on the odd one
  logic [31:0] ref_even;
  logic [31:0] obs_even;
  logic        ref_write;
  logic        obs_write;

  assign ref_write = ref_take & ref_slot[0];
  assign obs_write = obs_take & obs_slot[0];

  always_ff @(posedge gated_clk) begin
    if (ref_take & ~ref_slot[0]) begin
      ref_even <= ref_sample_c;
    end
    if (obs_take & ~obs_slot[0]) begin
      obs_even <= obs_sample_c;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ref_ce <= 4'd0;
      ref_we <= 1'b0;
      obs_ce <= 4'd0;
      obs_we <= 1'b0;
    end else begin
      ref_ce <= ref_write ? 4'(1 << ref_slot[10:9]) : 4'd0;
      ref_we <= ref_write;
      obs_ce <= obs_write ? 4'(1 << obs_slot[10:9]) : 4'd0;
      obs_we <= obs_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ref_write) begin
      ref_addr <= ref_slot[8:1];
      ref_wdata <= {ref_sample_c, ref_even};
    end
    if (obs_write) begin
      obs_addr <= obs_slot[8:1];
      obs_wdata <= {obs_sample_c, obs_even};
    end
  end

endmodule
