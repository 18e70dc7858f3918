// ==============================================================================
// sram_256x64.sv   Single-port 256x64 memory wrapper
// ==============================================================================

module sram_256x64 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Read data is valid in the cycle after a read with select high
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (select),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
