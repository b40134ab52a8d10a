module sw_tensor_buffer (
  input  logic clk,
  input  logic reset,
  input  logic clear,
  input  logic scan_en,
  input  logic [127:0] write_in_data,
  input  logic write_in_valid,
  output logic write_in_credit,
  output logic [127:0] read_out_data,
  output logic read_out_valid,
  input  logic read_out_credit,
  input  sw_pkg::program_t write_program,
  input  sw_pkg::program_t read_program,
  input  logic write_run,
  input  logic read_run,
  input  logic fill_enable,
  input  logic read_on_start,
  input  logic [15:0] write_budget,
  input  logic [15:0] read_budget,
  input  logic start_pending,
  output logic start_take,
  input  logic write_pass_allow,
  output logic write_pass_end,
  output logic [1:0] fill_count,
  output logic [15:0] write_pass_count,
  output logic [15:0] read_pass_count,
  output logic write_done,
  output logic read_done
);

  localparam int CREDIT_WIDTH = $clog2(sw_pkg::LOCAL_DEPTH + 1);

  logic [127:0] write_data;
  logic write_pending;
  logic [9:0] write_address;
  logic write_first;
  logic write_last;
  logic write_issue;

  logic [9:0] read_address;
  logic read_first;
  logic read_last;
  logic read_ready;
  logic read_issue;
  logic read_pass_end;
  logic [CREDIT_WIDTH-1:0] read_credits;

  logic [3:0] write_bank_select;
  logic [3:0] read_bank_select;
  logic [3:0][127:0] bank_read_data;

  logic read_issued;
  logic [1:0] read_issued_bank;
  logic read_issued_deep;
  logic read_loaded;
  logic [1:0] read_loaded_bank;

  // write buffer
  sw_buffer_fifo u_write_buffer (
    .clk(clk),
    .reset(reset),
    .push(write_in_valid),
    .push_data(write_in_data),
    .pop(write_issue),
    .head_data(write_data),
    .not_empty(write_pending)
  );

  // credit back to the switch
  always_ff @(posedge clk) begin
    write_in_credit <= write_issue;
  end

  // write issue
  // The budget, the token and the fill count are checked only where a pass
  // begins, so a pass once begun always runs to its end.
  assign write_issue = ~reset & write_run & write_pending
                       & (~write_first | ~write_done & write_pass_allow & ~fill_count[1]);
  assign write_pass_end = write_issue & write_last;

  sw_addr_gen u_write_generator (
    .clk(clk),
    .reset(reset),
    .clear(clear),
    .access_program(write_program),
    .budget(write_budget),
    .issue(write_issue),
    .address(write_address),
    .first(write_first),
    .last(write_last),
    .pass_count(write_pass_count),
    .done(write_done)
  );

  // read issue, held while the write takes its bank
  assign read_ready = ~reset & read_run & (read_credits != '0)
                      & (~read_first | ~read_done & (~fill_enable | fill_count != 2'd0) & (~read_on_start | start_pending));
  assign read_issue = read_ready & ~(write_issue & write_address[9:8] == read_address[9:8]);
  assign read_pass_end = read_issue & read_last;
  assign start_take = read_issue & read_first & read_on_start;

  sw_addr_gen u_read_generator (
    .clk(clk),
    .reset(reset),
    .clear(clear),
    .access_program(read_program),
    .budget(read_budget),
    .issue(read_issue),
    .address(read_address),
    .first(read_first),
    .last(read_last),
    .pass_count(read_pass_count),
    .done(read_done)
  );

  // local input credits
  always_ff @(posedge clk) begin
    if (reset) begin
      read_credits <= CREDIT_WIDTH'(sw_pkg::LOCAL_DEPTH);
    end else begin
      read_credits <= read_credits - CREDIT_WIDTH'(read_issue) + CREDIT_WIDTH'(read_out_credit);
    end
  end

  // fill count
  // A read pass that began with the count disabled can end after it is
  // enabled, so the decrement stops at zero.
  always_ff @(posedge clk) begin
    if (reset | ~fill_enable | clear) begin
      fill_count <= 2'd0;
    end else begin
      fill_count <= fill_count + 2'(write_pass_end) - 2'(read_pass_end & fill_count != 2'd0);
    end
  end

  // bank selects
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_bank_select[b] = write_issue & write_address[9:8] == 2'(b);
      read_bank_select[b] = read_issue & read_address[9:8] == 2'(b);
    end
  end

  sw_bank u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .write_select(write_bank_select[0]),
    .write_deep(write_address[7]),
    .write_row(write_address[6:0]),
    .write_data(write_data),
    .read_select(read_bank_select[0]),
    .read_deep(read_address[7]),
    .read_row(read_address[6:0]),
    .deep_select(read_issued_deep),
    .read_data(bank_read_data[0])
  );

  sw_bank u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .write_select(write_bank_select[1]),
    .write_deep(write_address[7]),
    .write_row(write_address[6:0]),
    .write_data(write_data),
    .read_select(read_bank_select[1]),
    .read_deep(read_address[7]),
    .read_row(read_address[6:0]),
    .deep_select(read_issued_deep),
    .read_data(bank_read_data[1])
  );

  sw_bank u_bank2 (
    .clk(clk),
    .scan_en(scan_en),
    .write_select(write_bank_select[2]),
    .write_deep(write_address[7]),
    .write_row(write_address[6:0]),
    .write_data(write_data),
    .read_select(read_bank_select[2]),
    .read_deep(read_address[7]),
    .read_row(read_address[6:0]),
    .deep_select(read_issued_deep),
    .read_data(bank_read_data[2])
  );

  sw_bank u_bank3 (
    .clk(clk),
    .scan_en(scan_en),
    .write_select(write_bank_select[3]),
    .write_deep(write_address[7]),
    .write_row(write_address[6:0]),
    .write_data(write_data),
    .read_select(read_bank_select[3]),
    .read_deep(read_address[7]),
    .read_row(read_address[6:0]),
    .deep_select(read_issued_deep),
    .read_data(bank_read_data[3])
  );

  // read pipeline selects
  // The issue already carries the reset, so the first stage needs none.
  always_ff @(posedge clk) begin
    read_issued <= read_issue;
    read_issued_bank <= read_address[9:8];
    read_issued_deep <= read_address[7];
    read_loaded_bank <= read_issued_bank;
  end

  // read pipeline valids
  always_ff @(posedge clk) begin
    if (reset) begin
      read_loaded <= 1'b0;
      read_out_valid <= 1'b0;
    end else begin
      read_loaded <= read_issued;
      read_out_valid <= read_loaded;
    end
  end

  // bank crossbar
  always_ff @(posedge clk) begin
    read_out_data <= bank_read_data[read_loaded_bank];
  end

  // bank, credit and fill checks
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (write_bank_select & read_bank_select) == 4'b0);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) read_credits <= CREDIT_WIDTH'(sw_pkg::LOCAL_DEPTH));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) fill_count != 2'd3);

endmodule
