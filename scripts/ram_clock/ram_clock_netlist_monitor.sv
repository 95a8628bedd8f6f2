// RAM clock monitor of a netlist

module ram_clock_netlist_counter #(
  parameter string MACRO = ""
) (
  input logic clk,
  input logic macro_clk,
  input logic macro_ce
);

  longint edges = 0;
  longint accesses = 0;
  longint edges_without_access = 0;
  longint idle_cycle_edges = 0;
  longint accesses_without_edge = 0;
  longint extra_edges = 0;
  int     cycle_edges = 0;
  bit     access_seen = 1'b0;
  bit     ce_before_edge = 1'b0;

  // Read the chip enable half a cycle before the rising edge
  // In the netlist the chip enable changes a few steps after each rising edge of the clock tree, in the same
  // instant, so it is read at the falling edge of the free clock, where no clock edge races it. This is the value
  // that the gate's latch passes and that the macro samples at the next rising edge.
  always @(negedge clk) begin
    close_cycle();
    ce_before_edge = (macro_ce === 1'b1);
  end

  // Count the cycles of the free clock with the chip enable high
  always @(posedge clk) begin
    if (clk === 1'b1 && ce_before_edge) begin
      accesses++;
      access_seen = 1'b1;
    end
  end

  // Count the edges that reach the macro's clock pin
  // A rise counts only where it ends high, so that the unknown output of the gate before reset adds no edge.
  // The chip enable read here is the one that the macro's model reads at this edge.
  always @(posedge macro_clk) begin
    if (macro_clk === 1'b1) begin
      edges++;
      cycle_edges++;
      if (macro_ce !== 1'b1)
        edges_without_access++;
    end
  end

  // Pair each access with one edge of its own cycle, and each edge with an access
  function automatic void close_cycle();
    if (access_seen && cycle_edges == 0)
      accesses_without_edge++;
    if (!access_seen)
      idle_cycle_edges += cycle_edges;
    if (cycle_edges > 1)
      extra_edges += cycle_edges - 1;
    cycle_edges = 0;
    access_seen = 1'b0;
  endfunction

  final begin
    close_cycle();
    $display("ram_clock_netlist: %s edges %0d accesses %0d edges_without_access %0d idle_cycle_edges %0d accesses_without_edge %0d extra_edges %0d",
             MACRO, edges, accesses, edges_without_access, idle_cycle_edges, accesses_without_edge, extra_edges);
  end

endmodule
