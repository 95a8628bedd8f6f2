// RAM clock monitor

module ram_clock_counter (
  input logic clk,
  input logic macro_clk,
  input logic macro_ce
);

  longint edges = 0;
  longint accesses = 0;
  longint edges_without_access = 0;
  longint accesses_without_edge = 0;
  bit     edge_seen = 1'b0;
  bit     access_seen = 1'b0;

  // Count the edges that reach the macro
  // A rise counts only where it ends high, so that the unknown output of the gate before reset adds no edge.
  // The chip enable read here is the one that the macro samples at this edge.
  always @(posedge macro_clk) begin
    if (macro_clk === 1'b1) begin
      edges++;
      edge_seen = 1'b1;
      if (macro_ce !== 1'b1)
        edges_without_access++;
    end
  end

  // Count the cycles of the free clock with the chip enable high
  always @(posedge clk) begin
    if (macro_ce === 1'b1) begin
      accesses++;
      access_seen = 1'b1;
    end
  end

  // Pair each access with an edge of its own cycle
  function automatic void close_cycle();
    if (access_seen && !edge_seen)
      accesses_without_edge++;
    edge_seen = 1'b0;
    access_seen = 1'b0;
  endfunction

  always @(negedge clk)
    close_cycle();

  final begin
    close_cycle();
    $display("ram_clock: %m edges %0d accesses %0d edges_without_access %0d accesses_without_edge %0d", edges,
             accesses, edges_without_access, accesses_without_edge);
  end

endmodule

// Attach a counter to every RAM wrapper
bind orx_sram_256x64 ram_clock_counter u_ram_clock (
  .clk       (clk),
  .macro_clk (u_macro.clk),
  .macro_ce  (u_macro.ce_in)
);

bind orx_sram_256x34 ram_clock_counter u_ram_clock (
  .clk       (clk),
  .macro_clk (u_macro.clk),
  .macro_ce  (u_macro.ce_in)
);
