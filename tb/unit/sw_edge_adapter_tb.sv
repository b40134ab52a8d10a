module sw_edge_adapter_tb;

  localparam int WIDTH = 32;

  logic clk = 1'b0;
  logic fabric_reset = 1'b1;
  logic adapter_reset = 1'b1;

  logic [WIDTH-1:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [WIDTH-1:0] link_data;
  logic link_valid;
  logic link_credit;
  logic [WIDTH-1:0] out_data;
  logic out_valid;
  logic out_ready = 1'b0;

  always #500 clk = !clk;

  // the adapter reset trails the port reset by one register, as in the top
  always_ff @(posedge clk) begin
    adapter_reset <= fabric_reset;
  end

  // an egress adapter receives like a tile input buffer, which makes the pair one link
  sw_ingress_adapter #(
    .WIDTH(WIDTH)
  ) u_ingress (
    .clk(clk),
    .reset(adapter_reset),
    .port_reset(fabric_reset),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(link_data),
    .out_valid(link_valid),
    .out_credit(link_credit)
  );

  sw_egress_adapter #(
    .WIDTH(WIDTH)
  ) u_egress (
    .clk(clk),
    .reset(adapter_reset),
    .port_reset(fabric_reset),
    .in_data(link_data),
    .in_valid(link_valid),
    .in_credit(link_credit),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready)
  );

  // scoreboard
  int errors = 0;
  int cycle = 0;
  int sent = 0;
  int received = 0;
  int accept_cycle [$];
  logic [WIDTH-1:0] expected [$];
  int latency_min = 1000;
  int flushed = 0;

  task automatic check(input string what, input logic condition);
    if (!condition) begin
      errors++;
      $display("FAIL %s at cycle %0d", what, cycle);
    end
  endtask

  always @(negedge clk) begin
    check("ingress ready low in reset", !(in_ready && adapter_reset));
    check("egress valid low in reset", !(out_valid && adapter_reset));
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (adapter_reset) begin
      flushed = flushed + expected.size();
      expected.delete();
      accept_cycle.delete();
    end
    if (in_valid && in_ready && !adapter_reset) begin
      expected.push_back(in_data);
      accept_cycle.push_back(cycle);
      sent++;
    end
    if (out_valid && out_ready) begin
      if (expected.size() == 0) begin
        check("egress word with nothing sent", 1'b0);
      end else begin
        check($sformatf("egress data %h expected %h", out_data, expected[0]), out_data == expected[0]);
        if (cycle - accept_cycle[0] < latency_min)
          latency_min = cycle - accept_cycle[0];
        void'(expected.pop_front());
        void'(accept_cycle.pop_front());
      end
      received++;
    end
  end

  // drive at the falling edge
  task automatic run(input int cycles, input int valid_percent, input int ready_percent);
    repeat (cycles) begin
      @(negedge clk);
      if (in_valid && in_ready)
        in_data = $urandom;
      in_valid = $urandom_range(99) < valid_percent;
      out_ready = $urandom_range(99) < ready_percent;
    end
  endtask

  task automatic drain();
    in_valid = 1'b0;
    out_ready = 1'b1;
    repeat (20) @(negedge clk);
  endtask

  task automatic pulse_reset(input int cycles);
    fabric_reset = 1'b1;
    repeat (cycles) @(negedge clk);
    fabric_reset = 1'b0;
  endtask

  initial begin
    int start_sent;
    int start_received;
    fork
      begin
        #100000000;
        $display("FAIL watchdog");
        $finish;
      end
    join_none

    repeat (3) @(negedge clk);
    fabric_reset = 1'b0;
    @(negedge clk);
    check("ready in the first cycle after reset", in_ready);

    // full rate both ways
    in_data = $urandom;
    run(10, 100, 100);
    start_sent = sent;
    start_received = received;
    run(200, 100, 100);
    check($sformatf("ingress rate %0d of 200", sent - start_sent), sent - start_sent == 200);
    check($sformatf("egress rate %0d of 200", received - start_received), received - start_received == 200);
    check($sformatf("latency %0d", latency_min), latency_min == 4);
    drain();

    // random stalls on both sides
    run(4000, 70, 60);
    drain();
    run(2000, 100, 30);
    drain();
    check("all words delivered", expected.size() == 0);

    // a stalled egress fills the link and then drops ingress ready
    in_valid = 1'b1;
    out_ready = 1'b0;
    repeat (20) @(negedge clk);
    check("ready low when full", !in_ready);
    check("valid held while stalled", out_valid);
    drain();

    // resets in mid-traffic, including single-cycle pulses with every buffer full
    for (int length = 1; length <= 3; length++) begin
      run(300, 80, 50);
      pulse_reset(length);
      run(300, 80, 50);
      in_valid = 1'b1;
      out_ready = 1'b0;
      repeat (20) @(negedge clk);
      pulse_reset(length);
      @(negedge clk);
      check("ready in the first cycle after reset", in_ready);
      drain();
    end
    check("all words delivered", expected.size() == 0);

    if (errors == 0 && flushed > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d", errors);
    $finish;
  end

endmodule
