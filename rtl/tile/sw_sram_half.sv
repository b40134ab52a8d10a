module sw_sram_half (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [6:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gated_clk;

  sw_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  fakeram7_128x64 u_ram_low (
    .rd_out(read_data[63:0]),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data[63:0]),
    .clk(gated_clk),
    .ce_in(enable)
  );

  fakeram7_128x64 u_ram_high (
    .rd_out(read_data[127:64]),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data[127:64]),
    .clk(gated_clk),
    .ce_in(enable)
  );

endmodule
