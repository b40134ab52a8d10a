module sw_egress_adapter #(
  parameter int WIDTH = sw_pkg::VECTOR_WIDTH
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_credit,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  localparam int DEPTH = sw_pkg::INPUT_DEPTH;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  // egress buffer
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0] occupancy;
  logic [WIDTH-1:0] head;
  logic pop;

  logic [WIDTH-1:0] skid_data;
  logic skid_valid;
  logic advance;

  assign head = entry[read_pointer];

  // pop never waits on out_ready, which keeps the pin off the buffer and credit logic
  assign pop = occupancy != '0 && !skid_valid;
  assign advance = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (in_valid)
      entry[write_pointer] <= in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      in_credit <= 1'b0;
    end else begin
      if (in_valid)
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
      occupancy <= occupancy + COUNT_WIDTH'(in_valid) - COUNT_WIDTH'(pop);
      in_credit <= pop;
    end
  end

  // skid register holds a popped word while the pin register is stalled
  always_ff @(posedge clk) begin
    if (!skid_valid)
      skid_data <= head;
  end

  always_ff @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else if (advance)
      skid_valid <= 1'b0;
    else if (pop)
      skid_valid <= 1'b1;
  end

  // pin register
  always_ff @(posedge clk) begin
    if (reset || port_reset)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= skid_valid || pop;
  end

  always_ff @(posedge clk) begin
    if (advance)
      out_data <= skid_valid ? skid_data : head;
  end

endmodule
