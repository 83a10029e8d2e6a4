// Table SRAM

module hte_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_enable;
  logic macro_write;

  // block the macro during scan shift
  assign macro_enable = enable & ~scan_en;
  assign macro_write = write & ~scan_en;

  fakeram_256x128 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(macro_write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(macro_enable)
  );

endmodule
