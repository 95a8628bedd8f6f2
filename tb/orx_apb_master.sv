// APB master for the testbench

module orx_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // Outputs change 1 ns after the pclk edge, so the slave never sees a race
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real EDGE_STEP_NS   = 0.1;
  localparam int  TIMEOUT_CYCLES = 64;

  longint edges;
  longint setup_edge;
  longint end_edge;
  realtime access_time;
  int     timeouts;
  longint last_rise_ps = -1;
  longint rise_period_ps = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    edges = 0;
    setup_edge = 0;
    end_edge = 0;
    access_time = 0;
    timeouts = 0;
  end

  always @(posedge pclk)
    edges <= edges + 1;

  // Track the pclk rising edges in whole picoseconds
  function automatic longint now_ps();
    realtime now;

    // Copy the time first, because one simulator reads $realtime in a product as whole units
    now = $realtime;
    return longint'($floor(now * 1000.0 + 0.5));
  endfunction

  always @(posedge pclk) begin
    longint now;
    now = now_ps();
    if (last_rise_ps >= 0)
      rise_period_ps = now - last_rise_ps;
    last_rise_ps = now;
  end

  // Tell whether a pclk rising edge falls in this time step, whether or not
  // the simulator has taken it yet
  function automatic bit at_pclk_edge();
    longint now;
    now = now_ps();
    return now == last_rise_ps || (rise_period_ps > 0 && now == last_rise_ps + rise_period_ps);
  endfunction

  task automatic idle_bus();
    #(DRIVE_DELAY_NS);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Run one transfer. done is 0 when an APB reset abandoned it or it timed
  // out. end_edge - setup_edge is the number of pclk edges from the setup
  // phase to the edge at which pready was seen. With immediate the setup
  // phase is driven at once, so that it falls in the cycle under way.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output bit done,
                          input bit immediate = 1'b0);
    int waited;
    read_data = '0;
    error = 1'b0;
    done = 1'b0;

    // Start the setup phase
    if (!immediate)
      @(posedge pclk);
    #(DRIVE_DELAY_NS);

    // Step off a pclk edge, which an immediate setup phase can meet
    if (at_pclk_edge())
      #(EDGE_STEP_NS);
    if (!presetn)
      return;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    setup_edge = edges;

    // Enter the access phase
    @(posedge pclk);
    if (!presetn) begin
      idle_bus();
      return;
    end
    access_time = $realtime;
    #(DRIVE_DELAY_NS);
    penable = 1'b1;

    // Wait for pready
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        idle_bus();
        return;
      end
      if (pready === 1'b1) begin
        read_data = prdata;
        error = pslverr;
        end_edge = edges;
        done = 1'b1;
        idle_bus();
        return;
      end
      waited++;
      if (waited >= TIMEOUT_CYCLES) begin
        timeouts++;
        idle_bus();
        return;
      end
    end
  endtask

  // Drop a transfer at once, as the master does in its own reset
  always @(negedge presetn) begin
    psel = 1'b0;
    penable = 1'b0;
  end

endmodule
