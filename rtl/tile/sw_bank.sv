module sw_bank (
  input  logic clk,
  input  logic scan_en,
  input  logic write_select,
  input  logic write_deep,
  input  logic [6:0] write_row,
  input  logic [127:0] write_data,
  input  logic read_select,
  input  logic read_deep,
  input  logic [6:0] read_row,
  input  logic deep_select,
  output logic [127:0] read_data
);

  logic [1:0] half_enable;
  logic [6:0] row;
  logic [127:0] lower_data;
  logic [127:0] upper_data;

  // half enables and shared row
  assign half_enable[0] = write_select & ~write_deep | read_select & ~read_deep;
  assign half_enable[1] = write_select & write_deep | read_select & read_deep;
  assign row = write_select ? write_row : read_row;

  sw_sram_half u_half0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(half_enable[0]),
    .write(write_select),
    .address(row),
    .write_data(write_data),
    .read_data(lower_data)
  );

  sw_sram_half u_half1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(half_enable[1]),
    .write(write_select),
    .address(row),
    .write_data(write_data),
    .read_data(upper_data)
  );

  // read data after the deep select
  always_ff @(posedge clk) begin
    read_data <= deep_select ? upper_data : lower_data;
  end

endmodule
