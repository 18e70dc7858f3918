// ==============================================================================
// precoder_unit.sv   Complex multiply-accumulate over the eight beams
// ==============================================================================

module precoder_unit #(
  parameter int UNIT      = 0,
  parameter int NUM_UNITS = 2,
  localparam int FEEDS    = 8 / NUM_UNITS
) (
  input  logic                core_clk,
  input  logic                rst_core,
  input  logic                core_half_first,
  input  logic                core_q_first,
  input  logic                lane_done,
  output logic [2:0]          lane_select,
  input  logic [27:0]         operand,
  input  logic                weight_write,
  input  logic [9:0]          weight_address,
  input  logic [31:0]         weight_data,
  input  logic                bank_request,
  input  logic                bank_swap,
  input  logic [3:0]          bank_set,
  output logic                bank_done,
  output logic                active_bank,
  output logic [FEEDS*32-1:0] results,
  output logic                result_toggle
);
endmodule
