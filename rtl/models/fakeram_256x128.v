// Single-port RAM model, 256 x 128

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] memory [0:255];
  integer word;

  // Read the old word, then replace it on a write
  // An unknown write enable or address destroys the whole array, as the macro's own view does.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^{we_in, addr_in}) === 1'bx) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= {128{1'bx}};
        end
        rd_out <= {128{1'bx}};
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
