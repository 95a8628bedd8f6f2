// FFT engine

module orx_fft (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        abort,
  input  logic        inverse,
  input  logic [2:0]  frame,
  output logic        busy,
  output logic        done,
  output logic        src_ce,
  output logic [7:0]  src_addr,
  input  logic [63:0] src_ref_rdata,
  input  logic [63:0] src_obs_rdata,
  output logic        spec_ref0_ce,
  output logic        spec_ref0_we,
  output logic [7:0]  spec_ref0_addr,
  output logic [33:0] spec_ref0_wdata,
  input  logic [33:0] spec_ref0_rdata,
  output logic        spec_ref1_ce,
  output logic        spec_ref1_we,
  output logic [7:0]  spec_ref1_addr,
  output logic [33:0] spec_ref1_wdata,
  input  logic [33:0] spec_ref1_rdata,
  output logic        spec_obs0_ce,
  output logic        spec_obs0_we,
  output logic [7:0]  spec_obs0_addr,
  output logic [33:0] spec_obs0_wdata,
  input  logic [33:0] spec_obs0_rdata,
  output logic        spec_obs1_ce,
  output logic        spec_obs1_we,
  output logic [7:0]  spec_obs1_addr,
  output logic [33:0] spec_obs1_wdata,
  input  logic [33:0] spec_obs1_rdata
);

  // Fix the schedule of a stage
  // Reads are issued in cycles 0 to 255 of a stage. The pipeline from a read to its write is 8 cycles for the
  // reference stream and 9 for the observation stream, so the last write is issued in cycle 264 and a stage
  // of 266 cycles leaves one idle cycle before the next stage reads what was written.
  localparam logic [8:0] LAST_CYCLE = 9'd265;
  localparam logic [7:0] RETURN_DELAY = 8'd4;
  localparam logic [8:0] REF_WRITE_DELAY = 9'd8;
  localparam logic [8:0] OBS_WRITE_DELAY = 9'd9;

  // Insert the pair bit of a slot at the stage's position
  function automatic logic [7:0] element_address(input logic [2:0] stage_index, input logic [7:0] slot);
    logic [7:0] address;
    address = slot;
    for (int position = 0; position < 7; position++) begin
      if (position < int'(stage_index)) begin
        address[position] = slot[position + 1];
      end
    end
    address[stage_index] = slot[0];
    return address;
  endfunction

  // Reverse the eight bits of an index
  function automatic logic [7:0] reverse(input logic [7:0] index);
    logic [7:0] reversed;
    for (int position = 0; position < 8; position++) begin
      reversed[position] = index[7 - position];
    end
    return reversed;
  endfunction

  // Widen two packed 16-bit values to spectrum width
  function automatic logic [33:0] widen(input logic [31:0] word);
    return {word[31], word[31:16], word[15], word[15:0]};
  endfunction

  // Gate the clock
  logic running;
  logic clock_enable;
  logic gated_clk;

  assign clock_enable = rst | start | running | done;

  orx_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Count stages and cycles
  logic [2:0] stage;
  logic [8:0] cycle;
  logic       active;
  logic       stage_end;
  logic       pass_end;

  assign active = (running | start) & ~abort;
  assign stage_end = cycle == LAST_CYCLE;
  assign pass_end = stage_end & (stage == 3'd7);

  always_ff @(posedge gated_clk) begin
    if (rst | abort) begin
      running <= 1'b0;
      stage <= 3'd0;
      cycle <= 9'd0;
    end else if (active) begin
      running <= ~pass_end;
      stage <= stage_end ? stage + 3'd1 : stage;
      cycle <= stage_end ? 9'd0 : cycle + 9'd1;
    end
  end

  // Report the end of the pass
  always_ff @(posedge gated_clk) begin
    if (rst | abort) begin
      done <= 1'b0;
    end else begin
      done <= running & pass_end;
    end
  end

  assign busy = running;

  // Decode the slots of this cycle
  logic [6:0] return_pair;
  logic [8:0] ref_write_slot;
  logic [8:0] obs_write_slot;
  logic       read_issue;
  logic       ref_write_issue;
  logic       obs_write_issue;

  assign return_pair = 7'((cycle[7:0] - RETURN_DELAY) >> 1);
  assign ref_write_slot = cycle - REF_WRITE_DELAY;
  assign obs_write_slot = cycle - OBS_WRITE_DELAY;
  assign read_issue = active & ~cycle[8];
  assign ref_write_issue = running & ~abort & ~ref_write_slot[8];
  assign obs_write_issue = running & ~abort & ~obs_write_slot[8];

  // Assign the RAM roles of the stage
  // Stage 0 reads the source port and writes RAM 0 of each pair. Later stages read the RAM that the stage
  // before wrote and write the other, so stage 7 leaves the result in RAM 1.
  logic external_source;
  logic ram0_write;
  logic ram1_write;
  logic ram0_read;
  logic ram1_read;

  assign external_source = stage == 3'd0;
  assign ram0_write = ~stage[0];
  assign ram1_write = stage[0];
  assign ram0_read = stage[0];
  assign ram1_read = ~stage[0] & ~external_source;

  // Form the element addresses
  logic [7:0] read_address;
  logic [7:0] source_address;
  logic [7:0] ref_write_address;
  logic [7:0] obs_write_address;

  assign read_address = element_address(stage, cycle[7:0]);
  assign ref_write_address = element_address(stage, ref_write_slot[7:0]);
  assign obs_write_address = element_address(stage, obs_write_slot[7:0]);

  // Address the source in bit-reversed order
  // A capture word holds two neighbouring samples, so the forward read takes the word of the reversed index
  // and selects its half when the data returns.
  logic [7:0] reversed_slot;

  assign reversed_slot = reverse(cycle[7:0]);
  assign source_address = inverse ? reversed_slot : {frame[0], reversed_slot[7:1]};

  // Drive the source read port
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      src_ce <= 1'b0;
    end else begin
      src_ce <= read_issue & external_source;
    end
  end

  always_ff @(posedge gated_clk) begin
    src_addr <= source_address;
  end

  // Drive the spectra RAM enables
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      spec_ref0_ce <= 1'b0;
      spec_ref0_we <= 1'b0;
      spec_ref1_ce <= 1'b0;
      spec_ref1_we <= 1'b0;
      spec_obs0_ce <= 1'b0;
      spec_obs0_we <= 1'b0;
      spec_obs1_ce <= 1'b0;
      spec_obs1_we <= 1'b0;
    end else begin
      spec_ref0_ce <= ram0_write ? ref_write_issue : read_issue & ram0_read;
      spec_ref0_we <= ram0_write & ref_write_issue;
      spec_ref1_ce <= ram1_write ? ref_write_issue : read_issue & ram1_read;
      spec_ref1_we <= ram1_write & ref_write_issue;
      spec_obs0_ce <= ram0_write ? obs_write_issue : read_issue & ram0_read;
      spec_obs0_we <= ram0_write & obs_write_issue;
      spec_obs1_ce <= ram1_write ? obs_write_issue : read_issue & ram1_read;
      spec_obs1_we <= ram1_write & obs_write_issue;
    end
  end

  // Drive the spectra RAM addresses
  always_ff @(posedge gated_clk) begin
    spec_ref0_addr <= ram0_write ? ref_write_address : read_address;
    spec_ref1_addr <= ram1_write ? ref_write_address : read_address;
    spec_obs0_addr <= ram0_write ? obs_write_address : read_address;
    spec_obs1_addr <= ram1_write ? obs_write_address : read_address;
  end

  // Select the returning read data
  logic        source_half;
  logic [33:0] ref_read;
  logic [33:0] obs_read;

  assign source_half = return_pair[6];

  always_comb begin
    if (external_source & inverse) begin
      ref_read = widen(src_ref_rdata[63:32]);
      obs_read = widen(src_obs_rdata[31:0]);
    end else if (external_source) begin
      ref_read = widen(source_half ? src_ref_rdata[63:32] : src_ref_rdata[31:0]);
      obs_read = widen(source_half ? src_obs_rdata[63:32] : src_obs_rdata[31:0]);
    end else if (ram0_read) begin
      ref_read = spec_ref0_rdata;
      obs_read = spec_obs0_rdata;
    end else begin
      ref_read = spec_ref1_rdata;
      obs_read = spec_obs1_rdata;
    end
  end

  // Hold the read data until its butterfly
  // Both streams return u and then v in consecutive cycles. The multiplier inputs load the reference pair in
  // odd cycles and the observation pair, one cycle later, in even cycles.
  logic [33:0] ref_hold;
  logic [33:0] obs_hold;
  logic [33:0] obs_hold_late;
  logic [33:0] butterfly_u;
  logic [33:0] butterfly_v;

  always_ff @(posedge gated_clk) begin
    ref_hold <= ref_read;
    obs_hold <= obs_read;
    obs_hold_late <= obs_hold;
  end

  always_ff @(posedge gated_clk) begin
    if (cycle[0]) begin
      butterfly_u <= ref_hold;
      butterfly_v <= ref_read;
    end else begin
      butterfly_u <= obs_hold_late;
      butterfly_v <= obs_hold;
    end
  end

  // Look up the twiddle
  logic [6:0]         twiddle_index;
  logic signed [17:0] cosine;
  logic signed [17:0] sine;
  logic signed [17:0] twiddle_real;
  logic signed [17:0] twiddle_imag;

  always_ff @(posedge gated_clk) begin
    twiddle_index <= 7'({return_pair, 7'd0} >> stage);
  end

  orx_twiddle_rom u_twiddle_rom (
    .index(twiddle_index),
    .cosine(cosine),
    .sine(sine)
  );

  always_ff @(posedge gated_clk) begin
    twiddle_real <= cosine;
    twiddle_imag <= inverse ? sine : -sine;
  end

  // Compute the butterfly
  logic [33:0] sum;
  logic [33:0] difference;

  orx_fft_butterfly u_butterfly (
    .clk(gated_clk),
    .u(butterfly_u),
    .v(butterfly_v),
    .twiddle_real(twiddle_real),
    .twiddle_imag(twiddle_imag),
    .sum(sum),
    .difference(difference)
  );

  // Register the write data
  // A butterfly's sum is written first and its difference one cycle later, so one register holds the
  // difference of whichever stream is in the pipeline.
  logic [33:0] difference_hold;
  logic [33:0] ref_wdata;
  logic [33:0] obs_wdata;

  always_ff @(posedge gated_clk) begin
    difference_hold <= difference;
    ref_wdata <= cycle[0] ? difference_hold : sum;
    obs_wdata <= cycle[0] ? sum : difference_hold;
  end

  assign spec_ref0_wdata = ref_wdata;
  assign spec_ref1_wdata = ref_wdata;
  assign spec_obs0_wdata = obs_wdata;
  assign spec_obs1_wdata = obs_wdata;

endmodule
