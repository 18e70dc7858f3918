// ==============================================================================
// sram_256x32.sv   Single-port 256x32 memory wrapper
// ==============================================================================

module sram_256x32 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Read data is valid in the cycle after a read with select high
  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (select),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
