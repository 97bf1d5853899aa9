// Template memory

module dmvr_template_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [39:0] write_data,
  output logic [39:0] read_data
);

  logic [63:0] macro_read_data;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({24'b0, write_data}),
    .rd_out  (macro_read_data)
  );

  assign read_data = macro_read_data[39:0];

endmodule
