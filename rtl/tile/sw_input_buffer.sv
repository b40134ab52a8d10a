module sw_input_buffer #(
  parameter int WIDTH = sw_pkg::VECTOR_WIDTH,
  parameter int DEPTH = sw_pkg::INPUT_DEPTH
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_credit,
  output logic [WIDTH-1:0] head_data,
  output logic             head_valid,
  input  logic             take
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // one-hot pointers keep the head select a single and-or level for any depth
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0] count;

  // storage
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (in_valid && write_pointer[k])
        entries[k] <= in_data;
    end
  end

  // head select
  always_comb begin
    head_data = '0;
    for (int k = 0; k < DEPTH; k++)
      head_data = head_data | ({WIDTH{read_pointer[k]}} & entries[k]);
  end

  assign head_valid = count != '0;

  // pointers, occupancy, credit
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
      in_credit <= 1'b0;
    end else begin
      if (in_valid)
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      if (take)
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      count <= count + COUNT_WIDTH'(in_valid) - COUNT_WIDTH'(take);
      in_credit <= take;
    end
  end

endmodule
