// ==============================================================================
// fakeram7_256x32.sv   Simulation model of the kit memory, with plain writes
// ==============================================================================

// The kit's model ORs each write into the old word; this one overwrites it.
// Read data follows the kit's model: undefined after a cycle without select.

module fakeram7_256x32 (
  input  wire              clk,
  input  wire              ce_in,
  input  wire              we_in,
  input  wire [7:0]        addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
