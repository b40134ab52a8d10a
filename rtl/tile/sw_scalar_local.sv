module sw_scalar_local (
  input  logic        clk,
  input  logic        reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] start_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        start_in_valid,
  output logic        start_in_credit,
  output logic [31:0] token_out_data,
  output logic        token_out_valid,
  input  logic        token_out_credit,
  input  logic        config_start,
  input  logic        clear,
  input  logic        clear_start,
  input  logic        token_enable,
  output logic        start_pending,
  input  logic        start_take,
  input  logic        write_pass_end,
  output logic        write_pass_allow,
  input  logic [15:0] write_pass_count,
  input  logic [2:0]  tile_id,
  output logic [3:0]  pending_count
);

  localparam int COUNT_WIDTH = $clog2(sw_pkg::INPUT_DEPTH + 1);
  localparam logic [3:0] PENDING_LIMIT = 4'd15;

  // start queue
  // a start word carries no information beyond its arrival, so the queue keeps only its occupancy
  logic [COUNT_WIDTH-1:0] queue_count;
  logic queue_take;

  assign queue_take = queue_count != '0 && pending_count != PENDING_LIMIT && !clear;

  // pending starts
  // the ring start joins last, through one mux, because it arrives late from the ring pins
  logic [3:0] pending_base;

  assign pending_base = pending_count + 4'(queue_take) - 4'(start_take);
  assign start_pending = pending_count != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      start_in_credit <= 1'b0;
      pending_count <= '0;
    end else begin
      queue_count <= queue_count + COUNT_WIDTH'(start_in_valid) - COUNT_WIDTH'(queue_take);
      start_in_credit <= queue_take;
      if (clear)
        pending_count <= 4'(clear_start);
      else if (config_start && pending_base != PENDING_LIMIT)
        pending_count <= pending_base + 4'd1;
      else
        pending_count <= pending_base;
    end
  end

  // completion tokens
  // The pass count is taken when the pass ends, because a clear may reset
  // the live count while the token still waits.
  logic [COUNT_WIDTH-1:0] token_credit_count;
  logic [15:0] token_pass_count;
  logic token_waiting;
  logic token_send;

  assign token_send = token_waiting && token_enable && token_credit_count != '0;
  assign token_out_data = {token_pass_count, 13'd0, tile_id};
  assign write_pass_allow = !token_waiting;

  always_ff @(posedge clk) begin
    if (write_pass_end)
      token_pass_count <= write_pass_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      token_waiting <= 1'b0;
      token_out_valid <= 1'b0;
      token_credit_count <= COUNT_WIDTH'(sw_pkg::INPUT_DEPTH);
    end else begin
      token_waiting <= token_enable && (write_pass_end || (token_waiting && !token_send));
      token_out_valid <= token_send;
      token_credit_count <= token_credit_count - COUNT_WIDTH'(token_send) + COUNT_WIDTH'(token_out_credit);
    end
  end

endmodule
