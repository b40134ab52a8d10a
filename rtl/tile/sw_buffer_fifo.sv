module sw_buffer_fifo #(
  parameter int WIDTH = sw_pkg::VECTOR_WIDTH,
  parameter int DEPTH = sw_pkg::INPUT_DEPTH
) (
  input  logic clk,
  input  logic reset,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head_data,
  output logic not_empty
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [COUNT_WIDTH-1:0] count;

  // One-hot pointers rotate for any depth and make the head an AND-OR
  // select, which keeps the path to the macro data pins short.
  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data = head_data | entries[e] & {WIDTH{read_select[e]}};
    end
  end

  assign not_empty = count != '0;

  // entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push & write_select[e]) begin
        entries[e] <= push_data;
      end
    end
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // the sender counts credits, so a full buffer is never pushed
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && count == COUNT_WIDTH'(DEPTH)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(pop && count == '0));

endmodule
