// ==============================================================================
// lane_xbar.sv   Lane-select multiplexers and unit operand registers
// ==============================================================================

module lane_xbar #(
  parameter int NUM_UNITS = 2
) (
  input  logic                     core_clk,
  input  logic [8*28-1:0]          lane_outputs,
  input  logic [NUM_UNITS*3-1:0]   lane_select,
  output logic [NUM_UNITS*28-1:0]  operands
);
endmodule
