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

  // Plain 8:1 mux from the clk_half lane registers into a clk_core register,
  // timed in one clk_core period with no multicycle relief
  for (genvar unit = 0; unit < NUM_UNITS; unit++) begin : units
    always_ff @(posedge core_clk) begin
      operands[28*unit +: 28] <= lane_outputs[28*lane_select[3*unit +: 3] +: 28];
    end
  end

endmodule
