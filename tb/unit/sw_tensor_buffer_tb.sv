module sw_tensor_buffer_tb;

  import sw_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic clear = 1'b0;

  logic [127:0] write_in_data;
  logic write_in_valid;
  logic write_in_credit;
  logic [127:0] read_out_data;
  logic read_out_valid;
  logic read_out_credit;
  program_t write_program = '0;
  program_t read_program = '0;
  logic write_run = 1'b0;
  logic read_run = 1'b0;
  logic fill_enable = 1'b0;
  logic read_on_start = 1'b0;
  logic [15:0] write_budget = '0;
  logic [15:0] read_budget = '0;
  logic start_pending;
  logic start_take;
  logic write_pass_allow;
  logic write_pass_end;
  logic [1:0] fill_count;
  logic [15:0] write_pass_count;
  logic [15:0] read_pass_count;
  logic write_done;
  logic read_done;

  sw_tensor_buffer dut (.*);

  // Inputs that reach the macro pins are driven from registers, as in the
  // tile, so that the gated macro clocks never race the bench. The sequence
  // below runs on the falling edge for the same reason.
  logic reset_next = 1'b1;
  program_t write_program_next = '0;
  program_t read_program_next = '0;
  logic write_run_next = 1'b0;
  logic read_run_next = 1'b0;
  logic fill_enable_next = 1'b0;
  logic read_on_start_next = 1'b0;
  logic [15:0] write_budget_next = '0;
  logic [15:0] read_budget_next = '0;
  int starts_requested = 0;
  int starts_given = 0;
  int starts_taken = 0;

  always @(posedge clk) begin
    reset <= reset_next;
    write_program <= write_program_next;
    read_program <= read_program_next;
    write_run <= write_run_next;
    read_run <= read_run_next;
    fill_enable <= fill_enable_next;
    read_on_start <= read_on_start_next;
    write_budget <= write_budget_next;
    read_budget <= read_budget_next;
    starts_given <= starts_requested;
  end

  always #1 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #200000;
    $display("FAIL watchdog");
    $fatal(1);
  end

  // switch local vector output
  logic [127:0] send_queue[$];
  int send_rate = 100;
  int sender_credits;

  always @(posedge clk) begin
    automatic logic send;
    if (reset) begin
      sender_credits <= INPUT_DEPTH;
      write_in_valid <= 1'b0;
    end else begin
      send = send_queue.size() > 0 && sender_credits > 0 && int'($urandom % 100) < send_rate;
      write_in_valid <= send;
      if (send)
        write_in_data <= send_queue.pop_front();
      sender_credits <= sender_credits - int'(send) + int'(write_in_credit);
      if (sender_credits > INPUT_DEPTH) begin
        $display("ERROR cycle %0d: write buffer returned too many credits", cycle);
        errors++;
      end
    end
  end

  // switch local vector input
  logic [127:0] local_queue[$];
  logic [127:0] expected[$];
  int drain_rate = 100;
  int read_words = 0;

  always @(posedge clk) begin
    automatic logic drain;
    if (reset) begin
      read_out_credit <= 1'b0;
      local_queue.delete();
    end else begin
      drain = local_queue.size() > 0 && int'($urandom % 100) < drain_rate;
      if (drain) begin
        automatic logic [127:0] word = local_queue.pop_front();
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: unexpected read word %h", cycle, word);
          errors++;
        end else begin
          automatic logic [127:0] want = expected.pop_front();
          if (word !== want) begin
            $display("ERROR cycle %0d: read %h, expected %h", cycle, word, want);
            errors++;
          end
        end
      end
      if (read_out_valid) begin
        if (local_queue.size() >= LOCAL_DEPTH) begin
          $display("ERROR cycle %0d: local input overflow", cycle);
          errors++;
        end
        local_queue.push_back(read_out_data);
        read_words++;
      end
      read_out_credit <= drain;
    end
  end

  // pending starts and completion tokens
  int pending;
  int pass_ends = 0;
  int token_hold = 0;
  int token_wait = 0;
  bit single_word = 1'b0;

  assign pending = starts_given - starts_taken;
  assign start_pending = pending > 0;
  assign write_pass_allow = token_wait == 0;

  always @(posedge clk) begin
    if (reset) begin
      token_wait <= 0;
    end else begin
      if (start_take) begin
        if (pending == 0) begin
          $display("ERROR cycle %0d: start taken with none pending", cycle);
          errors++;
        end
        starts_taken <= starts_taken + 1;
      end
      if (write_pass_end) begin
        if (single_word && !write_pass_allow) begin
          $display("ERROR cycle %0d: write pass began before it was allowed", cycle);
          errors++;
        end
        pass_ends <= pass_ends + 1;
        token_wait <= token_hold;
      end else if (token_wait != 0) begin
        token_wait <= token_wait - 1;
      end
    end
  end

  // reference addresses
  logic [127:0] memory [0:1023];

  function automatic logic [9:0] address_of(program_t p, int pass, int n);
    int i;
    int j;
    int k;
    logic [9:0] base;
    i = n % (int'(p.count0) + 1);
    j = (n / (int'(p.count0) + 1)) % (int'(p.count1) + 1);
    k = n / ((int'(p.count0) + 1) * (int'(p.count1) + 1));
    base = pass % 2 == 1 ? p.base + p.offset : p.base;
    return 10'(int'(base) + i * int'(p.stride0) + j * int'(p.stride1) + k * int'(p.stride2));
  endfunction

  function automatic int size_of(program_t p);
    return (int'(p.count0) + 1) * (int'(p.count1) + 1) * (int'(p.count2) + 1);
  endfunction

  function automatic program_t make_program(int base, int offset, int s0, int c0, int s1, int c1, int s2, int c2);
    program_t p;
    p.base = 10'(base);
    p.offset = 10'(offset);
    p.stride0 = 10'(s0);
    p.count0 = 10'(c0);
    p.stride1 = 10'(s1);
    p.count1 = 10'(c1);
    p.stride2 = 10'(s2);
    p.count2 = 10'(c2);
    return p;
  endfunction

  // queue writes and reads of whole passes, the reads seeing every write pass up to their own
  task automatic plan_passes(int passes, int first_pass);
    for (int p = first_pass; p < first_pass + passes; p++) begin
      for (int n = 0; n < size_of(write_program); n++) begin
        automatic logic [127:0] word = {$urandom, $urandom, $urandom, $urandom};
        send_queue.push_back(word);
        memory[address_of(write_program, p, n)] = word;
      end
      for (int n = 0; n < size_of(read_program); n++)
        expected.push_back(memory[address_of(read_program, p, n)]);
    end
  endtask

  task automatic check(logic condition, string what);
    if (!condition) begin
      $display("ERROR cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  task automatic fabric_reset(int cycles);
    reset_next <= 1'b1;
    repeat (cycles) @(negedge clk);
    reset_next <= 1'b0;
    @(negedge clk);
    send_queue.delete();
    expected.delete();
    @(negedge clk);
  endtask

  // double-buffered stream, checked word by word
  task automatic stream(int passes, int rate_in, int rate_out, bit pauses, bit starts, int hold);
    int ends_before = pass_ends;
    int takes_before = starts_taken;
    plan_passes(passes, 0);
    send_rate <= rate_in;
    drain_rate <= rate_out;
    token_hold <= hold;
    if (starts)
      starts_requested <= starts_taken;
    fill_enable_next <= 1'b1;
    read_on_start_next <= starts;
    write_budget_next <= 16'(passes);
    read_budget_next <= 16'(passes);
    write_run_next <= 1'b1;
    read_run_next <= 1'b1;
    for (int n = 0; n < 20000 && !(write_done && read_done && expected.size() == 0); n++) begin
      @(negedge clk);
      if (pauses && $urandom % 16 == 0)
        write_run_next <= ~write_run_next;
      if (pauses && $urandom % 16 == 0)
        read_run_next <= ~read_run_next;
      if (starts && $urandom % 40 == 0 && pending < 15)
        starts_requested <= starts_requested + 1;
      check(fill_count <= 2'd2, "fill count above two");
    end
    write_run_next <= 1'b1;
    read_run_next <= 1'b1;
    repeat (8) @(negedge clk);
    check(write_done && read_done, "stream did not finish");
    check(expected.size() == 0, "reads missing");
    check(write_pass_count == 16'(passes) && read_pass_count == 16'(passes), "pass counts");
    check(fill_count == 2'd0, "fill count not zero at the end");
    check(pass_ends - ends_before == passes, "write pass ends");
    if (starts)
      check(starts_taken - takes_before == passes, "starts taken");
    write_run_next <= 1'b0;
    read_run_next <= 1'b0;
    read_on_start_next <= 1'b0;
  endtask

  initial begin
    int words;
    int start_cycle;

    repeat (3) @(negedge clk);
    reset_next <= 1'b0;
    @(negedge clk);
    check(!$isunknown({write_in_credit, read_out_valid, start_take, write_pass_end, fill_count,
                       write_pass_count, read_pass_count, write_done, read_done}), "unknown control output after reset");

    // full-rate stream across banks 0 and 1, transposed read, regions in banks 2 and 3
    write_program_next <= make_program(0, 512, 1, 7, 8, 3, 256, 1);
    read_program_next <= make_program(0, 512, 8, 3, 1, 7, 256, 1);
    @(negedge clk);
    stream(6, 100, 100, 1'b0, 1'b0, 0);
    $display("stream full rate done at cycle %0d", cycle);

    // regions share bank 0, so every other pass meets the write
    fabric_reset(1);
    write_program_next <= make_program(0, 128, 1, 15, 16, 3, 0, 0);
    read_program_next <= make_program(0, 128, 16, 3, 1, 15, 0, 0);
    @(negedge clk);
    stream(5, 90, 70, 1'b1, 1'b1, 3);
    $display("stream shared bank done at cycle %0d", cycle);

    // a budget lowered below the pass count keeps both programs done
    words = read_words;
    write_budget_next <= 16'd1;
    read_budget_next <= 16'd1;
    write_run_next <= 1'b1;
    read_run_next <= 1'b1;
    send_queue.push_back('0);
    repeat (10) @(negedge clk);
    check(write_done && read_done && write_pass_count == 16'd5 && read_pass_count == 16'd5, "lowered budget");
    check(read_words == words, "read after the budget was lowered");
    check(sender_credits == INPUT_DEPTH - 1, "write after the budget was lowered");
    write_run_next <= 1'b0;
    read_run_next <= 1'b0;

    // single-word passes with tokens
    fabric_reset(2);
    write_program_next <= make_program(5, 300, 0, 0, 0, 0, 0, 0);
    read_program_next <= make_program(5, 300, 0, 0, 0, 0, 0, 0);
    @(negedge clk);
    single_word <= 1'b1;
    stream(7, 60, 50, 1'b1, 1'b1, 4);
    single_word <= 1'b0;
    $display("stream single words done at cycle %0d", cycle);

    // latency from run to the local input, 4 edges
    fabric_reset(1);
    read_program_next <= make_program(5, 0, 0, 0, 0, 0, 0, 0);
    read_budget_next <= 16'd1;
    fill_enable_next <= 1'b0;
    drain_rate <= 100;
    @(negedge clk);
    expected.push_back(memory[5]);
    read_run_next <= 1'b1;
    start_cycle = cycle;
    while (!read_out_valid)
      @(negedge clk);
    check(cycle == start_cycle + 4, $sformatf("read latency %0d", cycle - start_cycle));

    // the done program restarts in the first cycle after a reset
    repeat (4) @(negedge clk);
    fabric_reset(1);
    expected.push_back(memory[5]);
    start_cycle = cycle;
    while (!read_out_valid)
      @(negedge clk);
    check(cycle == start_cycle + 2, $sformatf("read latency after reset %0d", cycle - start_cycle));
    @(negedge clk);
    read_run_next <= 1'b0;

    // write stream holds every read of its bank
    fabric_reset(1);
    write_program_next <= make_program(128, 0, 1, 63, 0, 0, 0, 0);
    write_budget_next <= 16'd1;
    send_rate <= 100;
    token_hold <= 0;
    @(negedge clk);
    for (int n = 0; n < 64; n++) begin
      automatic logic [127:0] word = {$urandom, $urandom, $urandom, $urandom};
      send_queue.push_back(word);
      memory[128 + n] = word;
    end
    write_run_next <= 1'b1;
    for (int n = 0; n < 200 && !write_done; n++)
      @(negedge clk);
    check(write_done, "prefill");
    fabric_reset(1);
    write_program_next <= make_program(0, 0, 1, 63, 0, 0, 0, 0);
    write_budget_next <= 16'd0;
    read_program_next <= make_program(128, 0, 1, 63, 0, 0, 0, 0);
    read_budget_next <= 16'd1;
    for (int n = 0; n < 200; n++)
      send_queue.push_back({$urandom, $urandom, $urandom, $urandom});
    for (int n = 0; n < 64; n++)
      expected.push_back(memory[128 + n]);
    write_run_next <= 1'b1;
    repeat (20) @(negedge clk);
    words = read_words;
    read_run_next <= 1'b1;
    while (send_queue.size() > 0) begin
      @(negedge clk);
      check(read_words == words, "read issued against a write to its bank");
    end
    for (int n = 0; n < 200 && !read_done; n++)
      @(negedge clk);
    check(read_done, "held read pass");
    repeat (8) @(negedge clk);
    check(expected.size() == 0, "held reads missing");

    // reset while the write stream issues
    read_run_next <= 1'b0;
    for (int n = 0; n < 100; n++)
      send_queue.push_back({$urandom, $urandom, $urandom, $urandom});
    repeat (20) @(negedge clk);
    fabric_reset(1);
    repeat (10) @(negedge clk);
    write_run_next <= 1'b0;

    // reset while the read stream issues
    fabric_reset(1);
    read_program_next <= make_program(128, 0, 1, 63, 0, 0, 0, 0);
    read_budget_next <= 16'd1;
    read_run_next <= 1'b1;
    for (int n = 0; n < 64; n++)
      expected.push_back(memory[128 + n]);
    repeat (20) @(negedge clk);
    reset_next <= 1'b1;
    @(negedge clk);
    reset_next <= 1'b0;
    read_run_next <= 1'b0;
    @(negedge clk);
    expected.delete();
    repeat (6) begin
      @(negedge clk);
      check(!read_out_valid, "read word after a reset in a read stream");
    end

    // fill enabled during a read pass that began without it
    fabric_reset(1);
    read_program_next <= make_program(128, 0, 1, 63, 0, 0, 0, 0);
    for (int n = 0; n < 64; n++)
      expected.push_back(memory[128 + n]);
    read_run_next <= 1'b1;
    repeat (10) @(negedge clk);
    fill_enable_next <= 1'b1;
    for (int n = 0; n < 200 && !read_done; n++)
      @(negedge clk);
    check(read_done, "read pass with fill enabled late");
    repeat (8) @(negedge clk);
    check(fill_count == 2'd0, "fill count went below zero");
    check(expected.size() == 0, "late fill reads missing");
    read_run_next <= 1'b0;

    // reset in mid-traffic, then a clean stream
    fabric_reset(1);
    write_program_next <= make_program(0, 512, 1, 7, 8, 3, 256, 1);
    read_program_next <= make_program(0, 512, 8, 3, 1, 7, 256, 1);
    @(negedge clk);
    plan_passes(4, 0);
    write_budget_next <= 16'd4;
    read_budget_next <= 16'd4;
    fill_enable_next <= 1'b1;
    write_run_next <= 1'b1;
    read_run_next <= 1'b1;
    repeat (100) @(negedge clk);
    reset_next <= 1'b1;
    @(negedge clk);
    reset_next <= 1'b0;
    write_run_next <= 1'b0;
    read_run_next <= 1'b0;
    @(negedge clk);
    send_queue.delete();
    expected.delete();
    @(negedge clk);
    check(!read_out_valid && fill_count == 2'd0 && write_pass_count == 16'd0 && read_pass_count == 16'd0,
          "state after reset");
    repeat (2) @(negedge clk);
    check(!read_out_valid, "read word after reset");
    fabric_reset(2);
    stream(4, 100, 100, 1'b0, 1'b0, 0);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
