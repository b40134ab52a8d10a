module sw_addr_gen (
  input  logic clk,
  input  logic reset,
  input  logic clear,
  input  sw_pkg::program_t access_program,
  input  logic [15:0] budget,
  input  logic issue,
  output logic [9:0] address,
  output logic first,
  output logic last,
  output logic [15:0] pass_count,
  output logic done
);

  logic [9:0] i;
  logic [9:0] j;
  logic [9:0] k;
  logic [9:0] line_start;
  logic [9:0] plane_start;
  logic started;

  logic [15:0] next_pass_count;
  logic last_i;
  logic last_j;
  logic last_k;
  logic [9:0] offset_base;
  logic [9:0] phase_base;
  logic [9:0] next_phase_base;

  // loop ends
  assign last_i = i == access_program.count0;
  assign last_j = j == access_program.count1;
  assign last_k = k == access_program.count2;
  assign last = last_i & last_j & last_k;
  assign first = ~started;

  // pass budget, zero for unlimited
  // The compare is registered to keep it off the issue path, so a budget
  // write reaches the issue decision one cycle later.
  assign next_pass_count = pass_count + 16'd1;

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      done <= 1'b0;
    end else begin
      done <= (budget != 16'd0) & (issue & last ? next_pass_count >= budget : pass_count >= budget);
    end
  end

  // ping-pong bases, odd passes at the offset
  assign offset_base = access_program.base + access_program.offset;
  assign phase_base = pass_count[0] ? offset_base : access_program.base;
  assign next_phase_base = pass_count[0] ? access_program.base : offset_base;

  // Each loop level keeps its own running sum, so a step is one add of a
  // stride and no address is ever formed by multiplication. Before the first
  // access of a pass the sums follow the program, which may still be written.
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      i <= '0;
      j <= '0;
      k <= '0;
      started <= 1'b0;
      pass_count <= '0;
      address <= access_program.base;
      line_start <= access_program.base;
      plane_start <= access_program.base;
    end else if (issue) begin
      started <= ~last;
      if (!last_i) begin
        i <= i + 10'd1;
        address <= address + access_program.stride0;
      end else if (!last_j) begin
        i <= '0;
        j <= j + 10'd1;
        address <= line_start + access_program.stride1;
        line_start <= line_start + access_program.stride1;
      end else if (!last_k) begin
        i <= '0;
        j <= '0;
        k <= k + 10'd1;
        address <= plane_start + access_program.stride2;
        line_start <= plane_start + access_program.stride2;
        plane_start <= plane_start + access_program.stride2;
      end else begin
        i <= '0;
        j <= '0;
        k <= '0;
        pass_count <= next_pass_count;
        address <= next_phase_base;
        line_start <= next_phase_base;
        plane_start <= next_phase_base;
      end
    end else if (!started) begin
      address <= phase_base;
      line_start <= phase_base;
      plane_start <= phase_base;
    end
  end

endmodule
