module sw_ingress_adapter #(
  parameter int WIDTH = sw_pkg::VECTOR_WIDTH
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_credit
);

  localparam int DEPTH = sw_pkg::INPUT_DEPTH;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // skid buffer
  logic [1:0][WIDTH-1:0] entry;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] occupancy;
  logic [1:0] occupancy_next;
  logic [COUNT_WIDTH-1:0] credit_count;
  logic push;
  logic pop;

  assign push = in_valid && in_ready;
  assign pop = occupancy != 2'd0 && credit_count != '0;
  assign occupancy_next = occupancy + 2'(push) - 2'(pop);

  // the free entry is written whenever ready is high, which keeps in_valid off the data enables
  always_ff @(posedge clk) begin
    if (in_ready)
      entry[write_pointer] <= in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      occupancy <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      occupancy <= occupancy_next;
    end
  end

  // ready falls one cycle ahead of the adapter's own reset and stays low in every reset cycle
  always_ff @(posedge clk) begin
    if (port_reset)
      in_ready <= 1'b0;
    else if (reset)
      in_ready <= 1'b1;
    else
      in_ready <= occupancy_next != 2'd2;
  end

  // output register and credits
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      credit_count <= COUNT_WIDTH'(DEPTH);
    end else begin
      out_valid <= pop;
      credit_count <= credit_count - COUNT_WIDTH'(pop) + COUNT_WIDTH'(out_credit);
    end
  end

  // no enable here because the tile samples data only with valid
  always_ff @(posedge clk) begin
    out_data <= entry[read_pointer];
  end

endmodule
