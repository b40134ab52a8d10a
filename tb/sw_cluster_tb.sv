`timescale 1ns/1ps

module sw_cluster_tb;

  localparam int PORTS = 8;
  localparam int ERROR_LIMIT = 20;

  // clock and edge count
  logic clk = 1'b0;
  real period = 1.0;
  real quarter = 0.25;
  int edge_count = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    quarter = period / 4.0;
    forever #(period / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // dut pins
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [127:0] ingress_data [PORTS];
  logic ingress_valid [PORTS];
  logic ingress_ready [PORTS];
  logic [127:0] egress_vector_data [4];
  logic [31:0] egress_scalar_data [4];
  logic egress_valid [PORTS];
  logic egress_ready [PORTS];

  logic hsel;
  logic [31:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic hmastlock;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic hready_blocked = 1'b0;
  logic scan_en = 1'b0;
  logic [139:0] scan_in = '0;
  logic [139:0] scan_out;

  assign hready = hreadyout && !hready_blocked;

  sw_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .ingress0_vector_data(ingress_data[0]),
    .ingress0_vector_valid(ingress_valid[0]),
    .ingress0_vector_ready(ingress_ready[0]),
    .ingress0_scalar_data(ingress_data[4][31:0]),
    .ingress0_scalar_valid(ingress_valid[4]),
    .ingress0_scalar_ready(ingress_ready[4]),
    .egress0_vector_data(egress_vector_data[0]),
    .egress0_vector_valid(egress_valid[0]),
    .egress0_vector_ready(egress_ready[0]),
    .egress0_scalar_data(egress_scalar_data[0]),
    .egress0_scalar_valid(egress_valid[4]),
    .egress0_scalar_ready(egress_ready[4]),
    .ingress1_vector_data(ingress_data[1]),
    .ingress1_vector_valid(ingress_valid[1]),
    .ingress1_vector_ready(ingress_ready[1]),
    .ingress1_scalar_data(ingress_data[5][31:0]),
    .ingress1_scalar_valid(ingress_valid[5]),
    .ingress1_scalar_ready(ingress_ready[5]),
    .egress1_vector_data(egress_vector_data[1]),
    .egress1_vector_valid(egress_valid[1]),
    .egress1_vector_ready(egress_ready[1]),
    .egress1_scalar_data(egress_scalar_data[1]),
    .egress1_scalar_valid(egress_valid[5]),
    .egress1_scalar_ready(egress_ready[5]),
    .ingress2_vector_data(ingress_data[2]),
    .ingress2_vector_valid(ingress_valid[2]),
    .ingress2_vector_ready(ingress_ready[2]),
    .ingress2_scalar_data(ingress_data[6][31:0]),
    .ingress2_scalar_valid(ingress_valid[6]),
    .ingress2_scalar_ready(ingress_ready[6]),
    .egress2_vector_data(egress_vector_data[2]),
    .egress2_vector_valid(egress_valid[2]),
    .egress2_vector_ready(egress_ready[2]),
    .egress2_scalar_data(egress_scalar_data[2]),
    .egress2_scalar_valid(egress_valid[6]),
    .egress2_scalar_ready(egress_ready[6]),
    .ingress3_vector_data(ingress_data[3]),
    .ingress3_vector_valid(ingress_valid[3]),
    .ingress3_vector_ready(ingress_ready[3]),
    .ingress3_scalar_data(ingress_data[7][31:0]),
    .ingress3_scalar_valid(ingress_valid[7]),
    .ingress3_scalar_ready(ingress_ready[7]),
    .egress3_vector_data(egress_vector_data[3]),
    .egress3_vector_valid(egress_valid[3]),
    .egress3_vector_ready(egress_ready[3]),
    .egress3_scalar_data(egress_scalar_data[3]),
    .egress3_scalar_valid(egress_valid[7]),
    .egress3_scalar_ready(egress_ready[7]),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic check_enable = 1'b0;
  int ahb_protocol_errors;

  sw_ahb_master u_ahb (
    .clk(clk),
    .edge_count(edge_count),
    .check_enable(check_enable),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .protocol_errors(ahb_protocol_errors)
  );

  // failures, reported at the edge being sampled or else at the last edge
  int error_count = 0;
  int edge_limit = 60000;
  string test_name = "";
  int sample_edge = -1;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR edge %0d: %s", sample_edge >= 0 ? sample_edge : edge_count, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // pseudo-random pacing, own generator so that every simulator draws the same
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned draw_percent();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % 100;
  endfunction

  int gap_percent = 0;
  int stall_percent = 0;
  int stall_length = 1;
  int stall_left [PORTS];
  logic egress_hold [PORTS];

  // generated words, as model/sw_model.py pattern() makes them
  function automatic logic [127:0] pattern(int network, int stream, int index);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] fourth;
    logic [31:0] top;
    logic [31:0] low;
    top = (32'(stream) * 32'h3B + (network == 1 ? 32'h91 : 32'h17)) & 32'hFF;
    low = (32'(index) * 32'h9E_3779) & 32'h00FF_FFFF;
    first = (top << 24) | low;
    if (network == 1)
      return {96'b0, first};
    second = 32'(index) * 32'h9E37_79B1 + 32'(stream) * 32'h85EB_CA6B;
    third = (second ^ (second >> 15)) * 32'h2C1B_3C6D;
    fourth = (third ^ (third >> 12)) * 32'h297A_2D39;
    return {first, second, third, fourth};
  endfunction

  function automatic logic [127:0] poison(int port);
    return {32'hDEAD_0000 | port, 96'h0BAD_0BAD_0BAD_0BAD_0BAD_0BAD};
  endfunction

  function automatic string port_name(int port);
    return $sformatf("%s%0d", port < 4 ? "vector" : "scalar", port % 4);
  endfunction

  function automatic logic [127:0] width_mask(int port);
    return port < 4 ? {128{1'b1}} : 128'hFFFF_FFFF;
  endfunction

  // ingress drivers: valid is held until the word is taken
  logic [127:0] ingress_queue [PORTS][$];
  logic ingress_poison = 1'b0;
  logic ingress_taken [PORTS];
  int accept_log [PORTS][$];
  int accept_total [PORTS];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      ingress_valid[port] = 1'b0;
      ingress_data[port] = '0;
      ingress_taken[port] = 1'b0;
      egress_ready[port] = 1'b1;
      egress_hold[port] = 1'b0;
      stall_left[port] = 0;
      accept_total[port] = 0;
    end
  end

  always @(negedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (ingress_poison) begin
        ingress_valid[port] <= 1'b1;
        ingress_data[port] <= poison(port) & width_mask(port);
      end else if (ingress_valid[port] && !ingress_taken[port] && ingress_queue[port].size() > 0) begin
        ingress_data[port] <= ingress_queue[port][0];
      end else if (ingress_queue[port].size() > 0 && draw_percent() >= gap_percent) begin
        ingress_valid[port] <= 1'b1;
        ingress_data[port] <= ingress_queue[port][0];
      end else begin
        ingress_valid[port] <= 1'b0;
      end
      ingress_taken[port] <= 1'b0;
    end
  end

  // a stall lasts up to stall_length cycles, so that long stalls fill every buffer upstream
  always @(negedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (egress_hold[port]) begin
        egress_ready[port] <= 1'b0;
      end else if (stall_left[port] > 0) begin
        egress_ready[port] <= 1'b0;
        stall_left[port]--;
      end else if (draw_percent() < stall_percent) begin
        egress_ready[port] <= 1'b0;
        stall_left[port] = (stall_length > 1) ? int'(draw_percent()) % stall_length : 0;
      end else begin
        egress_ready[port] <= 1'b1;
      end
    end
  end

  // egress checkers
  logic [127:0] expected [PORTS][$];
  logic [127:0] late_expected [PORTS][$];
  int egress_log [PORTS][$];
  int egress_total [PORTS];
  logic egress_waiting [PORTS];
  logic [127:0] egress_held [PORTS];

  function automatic logic [127:0] egress_word(int port);
    return port < 4 ? egress_vector_data[port] : {96'b0, egress_scalar_data[port - 4]};
  endfunction

  // reset window, in edges: no ingress ready and no egress valid is sampled
  // high from block_first to block_last
  int block_first = -1;
  int block_last = -1;
  int ahb_reset_first = -1;
  int ahb_reset_last = -1;
  logic measuring = 1'b0;
  int measure_first = 0;
  int measure_last = 0;
  int measured_ingress [PORTS];
  int measured_egress [PORTS];

  int this_edge;

  always @(posedge clk) begin
    this_edge = edge_count + 1;
    sample_edge = this_edge;
    for (int port = 0; port < PORTS; port++) begin
      if (check_enable && $isunknown({ingress_ready[port], egress_valid[port]}))
        fail($sformatf("%s ready or valid unknown", port_name(port)));

      // ingress
      if (ingress_valid[port] && ingress_ready[port]) begin
        if (check_enable && this_edge >= block_first && this_edge <= block_last)
          fail($sformatf("ingress %s accepted a word while in reset", port_name(port)));
        if (!ingress_poison && ingress_queue[port].size() > 0 && ingress_data[port] == ingress_queue[port][0])
          void'(ingress_queue[port].pop_front());
        ingress_taken[port] = 1'b1;
        accept_log[port].push_back(this_edge);
        accept_total[port]++;
        if (measuring && this_edge >= measure_first && this_edge <= measure_last)
          measured_ingress[port]++;
      end
      if (check_enable && ingress_ready[port] === 1'b1 && this_edge >= block_first && this_edge <= block_last)
        fail($sformatf("ingress %s ready high in reset", port_name(port)));

      // egress
      if (check_enable && egress_valid[port] === 1'b1 && this_edge >= block_first && this_edge <= block_last + 1)
        fail($sformatf("egress %s valid high in reset", port_name(port)));
      if (check_enable && egress_waiting[port] && !(this_edge >= block_first && this_edge <= block_last + 1)) begin
        if (egress_valid[port] !== 1'b1)
          fail($sformatf("egress %s dropped valid before the transfer", port_name(port)));
        else if ((egress_word(port) & width_mask(port)) !== egress_held[port])
          fail($sformatf("egress %s changed data before the transfer", port_name(port)));
      end
      egress_waiting[port] = egress_valid[port] === 1'b1 && egress_ready[port] !== 1'b1;
      egress_held[port] = egress_word(port) & width_mask(port);
      if (check_enable && egress_valid[port] === 1'b1 && egress_ready[port] === 1'b1) begin
        egress_log[port].push_back(this_edge);
        egress_total[port]++;
        if (measuring && this_edge >= measure_first && this_edge <= measure_last)
          measured_egress[port]++;
        // a word from before a short reset may still leave ahead of the blocked edges
        if (this_edge < block_first && late_expected[port].size() > 0) begin
          if ((egress_word(port) & width_mask(port)) !== late_expected[port][0])
            fail($sformatf("egress %s last word before the reset expected %h seen %h", port_name(port),
                           late_expected[port][0], egress_word(port) & width_mask(port)));
          void'(late_expected[port].pop_front());
        end else if (expected[port].size() == 0)
          fail($sformatf("egress %s unexpected word %h", port_name(port), egress_word(port) & width_mask(port)));
        else begin
          if ((egress_word(port) & width_mask(port)) !== expected[port][0])
            fail($sformatf("egress %s word %0d expected %h seen %h", port_name(port), egress_total[port] - 1,
                           expected[port][0], egress_word(port) & width_mask(port)));
          void'(expected[port].pop_front());
        end
      end
    end

    // the slave answers OKAY at once while hresetn is low
    if (check_enable && this_edge >= ahb_reset_first && this_edge <= ahb_reset_last && !(hreadyout === 1'b1 && hresp === 1'b0))
      fail("hreadyout low or hresp high while hresetn is low");
    sample_edge = -1;
  end

  task automatic finish_run();
    int remaining;
    remaining = 0;
    for (int port = 0; port < PORTS; port++)
      remaining += expected[port].size();
    if (remaining != 0 && error_count == 0)
      fail($sformatf("%0d expected words never arrived", remaining));
    error_count += ahb_protocol_errors;
    $display("run %s: %0d edges, %0d errors", test_name, edge_count, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // waiting on edges; the script runs a quarter period after a rising edge
  task automatic wait_edge(int number);
    while (edge_count < number) begin
      @(posedge clk);
      #(quarter);
    end
  endtask

  task automatic align();
    @(posedge clk);
    #(quarter);
  endtask

  task automatic wait_cycles(int cycles);
    wait_edge(edge_count + cycles);
  endtask

  // AHB accesses
  function automatic logic [31:0] register_address(int tile, int index);
    return 32'((tile << 8) | (index << 2));
  endfunction

  task automatic check_access(logic [31:0] address, logic [2:0] size, logic write, logic [31:0] wdata,
                              logic expect_resp, int expect_waits, logic [31:0] expect_rdata, logic [31:0] mask);
    logic resp;
    logic [31:0] rdata;
    int waits;
    int accept;
    u_ahb.transfer(address, size, write, wdata, resp, rdata, waits, accept);
    align();
    if (resp !== expect_resp || waits != expect_waits || (rdata & mask) !== (expect_rdata & mask))
      fail($sformatf("AHB %s %h size %0d: expected %s %0d waits data %h, seen %s %0d waits data %h",
                     write ? "write" : "read", address, size, expect_resp ? "ERROR" : "OKAY", expect_waits,
                     expect_rdata & mask, resp ? "ERROR" : "OKAY", waits, rdata & mask));
  endtask

  task automatic poll_register(int tile, int index, logic [31:0] value, logic [31:0] mask, int tries);
    logic resp;
    logic [31:0] rdata;
    int waits;
    int accept;
    for (int attempt = 0; attempt < tries; attempt++) begin
      u_ahb.transfer(register_address(tile, index), 3'd2, 1'b0, 32'b0, resp, rdata, waits, accept);
      align();
      if (resp !== 1'b0 || waits != 10) begin
        fail($sformatf("AHB poll of tile %0d index %h: %s after %0d waits", tile, index, resp ? "ERROR" : "OKAY",
                       waits));
        return;
      end
      if ((rdata & mask) === (value & mask))
        return;
      wait_cycles(4);
    end
    fail($sformatf("tile %0d register %h: expected %h, last read %h", tile, index, value & mask, rdata & mask));
  endtask

  // bus cycles with no transfer for this slave
  task automatic bus_without_transfer(string kind, logic [31:0] address, logic write, logic [31:0] wdata, int cycles);
    int answered;
    hready_blocked = kind == "unready";
    u_ahb.present(kind != "ignored", kind == "idle" ? 2'd0 : 2'd2, address, write, wdata, cycles, answered);
    hready_blocked = 1'b0;
    align();
    if (answered != 0)
      fail($sformatf("slave answered in %0d cycles of a %s bus cycle", answered, kind));
  endtask

  // script
  int script_file;
  string line;
  int line_number = 0;

  function automatic int network_port(string network, int channel);
    return (network == "s" ? 4 : 0) + channel;
  endfunction

  function automatic logic next_line();
    line = "";
    while (line == "" || line.substr(0, 0) == "#" || line == "\n") begin
      if (!$fgets(line, script_file))
        return 1'b0;
      line_number++;
    end
    return 1'b1;
  endfunction

  task automatic drain(int limit);
    int start;
    int remaining;
    start = edge_count;
    forever begin
      remaining = 0;
      for (int port = 0; port < PORTS; port++)
        remaining += expected[port].size();
      if (remaining == 0)
        return;
      if (edge_count - start > limit) begin
        for (int port = 0; port < PORTS; port++)
          if (expected[port].size() > 0)
            fail($sformatf("egress %s: %0d words missing after %0d cycles, next %h, %0d ingress words unsent",
                           port_name(port), expected[port].size(), limit, expected[port][0],
                           ingress_queue[port].size()));
        return;
      end
      wait_cycles(1);
    end
  endtask

  task automatic check_edge(string kind, string network, int channel, int number, string reference_kind,
                            string reference_network, int reference_channel, int reference_number, int offset);
    int port;
    int reference_port;
    int event_edge;
    int reference_edge;
    port = network_port(network, channel);
    reference_port = network_port(reference_network, reference_channel);
    if ((kind == "o" ? egress_log[port].size() : accept_log[port].size()) <= number
        || (reference_kind == "o" ? egress_log[reference_port].size() : accept_log[reference_port].size())
           <= reference_number) begin
      fail($sformatf("line %0d: event not seen", line_number));
      return;
    end
    event_edge = kind == "o" ? egress_log[port][number] : accept_log[port][number];
    reference_edge = reference_kind == "o" ? egress_log[reference_port][reference_number]
                                           : accept_log[reference_port][reference_number];
    if (event_edge - reference_edge != offset)
      fail($sformatf("%s %s %0d: %0d edges after %s %s %0d, expected %0d",
                     kind == "o" ? "egress" : "ingress", port_name(port), number, event_edge - reference_edge,
                     reference_kind == "o" ? "egress" : "ingress", port_name(reference_port), reference_number,
                     offset));
  endtask

  task automatic clear_logs();
    for (int port = 0; port < PORTS; port++) begin
      accept_log[port].delete();
      egress_log[port].delete();
    end
  endtask

  // Reset in mid-traffic. The pin is held for hold edges; the lines up to the
  // release line are run in the quarter before the release, so the release
  // line's access is on the pins in the first cycle after it. Their words are
  // offered from the release, or from the first blocked edge where that comes
  // later (a short rst_n), and must be taken at the first edge after the block.
  task automatic reset_in_traffic(string pin, int hold, int first_offset, int last_offset);
    int assert_edge;
    int release_edge;
    string keyword;
    logic handled;
    logic [31:0] address;
    int write;
    logic [31:0] data;
    logic [31:0] mask;
    int waits;
    int first_accept [PORTS];
    logic presented [PORTS];

    assert_edge = edge_count + 1;
    release_edge = assert_edge + hold;
    block_first = assert_edge + first_offset;
    block_last = release_edge + last_offset;
    if (pin == "hresetn") begin
      ahb_reset_first = assert_edge + 1;
      ahb_reset_last = release_edge;
    end
    ingress_poison = 1'b1;
    @(negedge clk);
    if (pin == "rst_n")
      rst_n = 1'b0;
    else
      hresetn = 1'b0;
    wait_edge(release_edge - 1);

    for (int index = 0; index < PORTS; index++) begin
      late_expected[index] = expected[index];
      expected[index].delete();
      ingress_queue[index].delete();
    end
    clear_logs();
    forever begin
      if (!next_line()) begin
        fail("script ends inside a reset");
        return;
      end
      void'($sscanf(line, "%s", keyword));
      if (keyword == "release")
        break;
      execute_simple(keyword, handled);
      if (!handled)
        fail($sformatf("line %0d: %s cannot start with the release", line_number, keyword));
    end
    for (int index = 0; index < PORTS; index++)
      presented[index] = ingress_queue[index].size() > 0;
    void'($sscanf(line, "%s %h %d %h %h %d", keyword, address, write, data, mask, waits));

    // after a short rst_n the adapters take words for a few edges after the pin
    // rises, and those are discarded, so poison is offered up to the block
    fork
      begin
        wait_edge(block_first - 1);
        ingress_poison = 1'b0;
        for (int index = 0; index < PORTS; index++)
          first_accept[index] = accept_total[index];
      end
      begin
        @(negedge clk);
        if (pin == "rst_n")
          rst_n = 1'b1;
        else
          hresetn = 1'b1;
      end
      check_access(address, 3'd2, write[0], data, 1'b0, waits, data, mask);
    join

    // the words presented at the release go in as soon as the adapters leave reset
    wait_edge(block_last + 3);
    for (int index = 0; index < PORTS; index++)
      late_expected[index].delete();
    for (int index = 0; index < PORTS; index++) begin
      int taken;
      int first_edge;
      if (!presented[index])
        continue;
      taken = accept_total[index] - first_accept[index];
      if (taken == 0) begin
        fail($sformatf("ingress %s took no word by edge %0d", port_name(index), block_last + 3));
        continue;
      end
      first_edge = accept_log[index][accept_log[index].size() - taken];
      if (first_edge != block_last + 1)
        fail($sformatf("ingress %s took its first word after the release at edge %0d, expected %0d",
                       port_name(index), first_edge, block_last + 1));
    end
  endtask

  // One-cycle hresetn pulse offset edges after a read is accepted. The read is
  // abandoned, and the access behind it waits in its address phase and is taken
  // at the release edge, while the read's ring word may still be in the tiles.
  task automatic abandon_read(logic [31:0] read_address, int offset, int first_offset, int last_offset,
                              logic [31:0] address, logic write, logic [31:0] data, logic [31:0] mask, int waits);
    int accept_edge;
    int pulse_edge;
    accept_edge = edge_count + 1;
    pulse_edge = accept_edge + offset;
    ahb_reset_first = pulse_edge + 1;
    ahb_reset_last = pulse_edge + 1;
    block_first = pulse_edge + first_offset;
    block_last = pulse_edge + 1 + last_offset;

    u_ahb.beat_trans[0] = 2'd2;
    u_ahb.beat_addr[0] = read_address;
    u_ahb.beat_size[0] = 3'd2;
    u_ahb.beat_write[0] = 1'b0;
    u_ahb.beat_wdata[0] = 32'b0;
    u_ahb.beat_trans[1] = 2'd2;
    u_ahb.beat_addr[1] = address;
    u_ahb.beat_size[1] = 3'd2;
    u_ahb.beat_write[1] = write;
    u_ahb.beat_wdata[1] = data;
    fork
      u_ahb.run_burst(2, 3'd0);
      begin
        wait_edge(pulse_edge - 1);
        @(negedge clk);
        hresetn = 1'b0;
        @(negedge clk);
        hresetn = 1'b1;
      end
    join
    align();

    if (u_ahb.beat_accept[0] != accept_edge || u_ahb.beat_accept[1] != pulse_edge + 1)
      fail($sformatf("read abandoned at %0d: accepts at edges %0d and %0d, planned %0d and %0d", offset,
                     u_ahb.beat_accept[0], u_ahb.beat_accept[1], accept_edge, pulse_edge + 1));
    if (u_ahb.beat_resp[1] !== 1'b0 || u_ahb.beat_waits[1] != waits || (u_ahb.beat_rdata[1] & mask) !== (data & mask))
      fail($sformatf("AHB %s %h after a read abandoned at %0d: expected OKAY %0d waits data %h, seen %s %0d waits data %h",
                     write ? "write" : "read", address, offset, waits, data & mask,
                     u_ahb.beat_resp[1] ? "ERROR" : "OKAY", u_ahb.beat_waits[1], u_ahb.beat_rdata[1] & mask));
  endtask

  // Start command to one tile, accepted offset edges after the first edge that
  // samples rst_n low (negative: before it).
  task automatic start_sweep(int tile, int hold, int offset, logic expect_resp, int expect_waits, int expect_pending);
    int base;
    int assert_edge;
    int access_edge;
    int accepted;
    logic resp;
    logic [31:0] rdata;
    int waits;
    base = edge_count + 2;
    if (offset >= 0) begin
      assert_edge = base;
      access_edge = base + offset;
    end else begin
      access_edge = base;
      assert_edge = base - offset;
    end
    fork
      begin
        wait_edge(assert_edge - 1);
        @(negedge clk);
        rst_n = 1'b0;
        wait_edge(assert_edge + hold - 1);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        wait_edge(access_edge - 1);
        u_ahb.transfer(register_address(tile, 6'h22), 3'd2, 1'b1, 32'd1, resp, rdata, waits, accepted);
      end
    join
    align();
    if (accepted != access_edge)
      fail($sformatf("start sweep: access taken at edge %0d, planned %0d", accepted, access_edge));
    if (resp !== expect_resp || waits != expect_waits)
      fail($sformatf("start to tile %0d accepted %0d edges after rst_n: expected %s after %0d waits, seen %s after %0d",
                     tile, offset, expect_resp ? "ERROR" : "OKAY", expect_waits, resp ? "ERROR" : "OKAY", waits));
    wait_edge(assert_edge + hold + 8);
    poll_register(tile, 6'h23, 32'(expect_pending << 4), 32'h0000_00F0, 1);
  endtask

  task automatic workload(int warmup, int window);
    real ingress_bytes;
    real egress_bytes;
    real slowest;
    measure_first = edge_count + warmup;
    measure_last = measure_first + window - 1;
    for (int port = 0; port < PORTS; port++) begin
      measured_ingress[port] = 0;
      measured_egress[port] = 0;
    end
    measuring = 1'b1;
    wait_edge(measure_last + 1);
    measuring = 1'b0;
    ingress_bytes = 0.0;
    egress_bytes = 0.0;
    slowest = 1.0e9;
    for (int port = 0; port < 4; port++) begin
      ingress_bytes += 16.0 * measured_ingress[port];
      egress_bytes += 16.0 * measured_egress[port];
      if (measured_egress[port] * 1.0 / window < slowest)
        slowest = measured_egress[port] * 1.0 / window;
      $display("channel %0d: %0d vectors in, %0d out over %0d cycles", port, measured_ingress[port],
               measured_egress[port], window);
    end
    $display("FIGURE ingress_gbps %0.2f", ingress_bytes / (window * period));
    $display("FIGURE egress_gbps %0.2f", egress_bytes / (window * period));
    $display("FIGURE slowest_output_vectors_per_cycle %0.4f", slowest);
    $display("FIGURE workload_window_start_ns %0.1f", measure_first * period);
    $display("FIGURE workload_window_end_ns %0.1f", (measure_last + 1) * period);
  endtask

  task automatic execute_simple(string keyword, output logic handled);
    string network;
    int channel;
    int stream;
    int first;
    int count;
    int passes;
    int size;
    int port;
    int value;
    logic [127:0] word;
    int permutation [$];

    handled = 1'b1;
    case (keyword)
      "stream": begin
        void'($sscanf(line, "%s %s %d %d %d %d", keyword, network, channel, stream, first, count));
        port = network_port(network, channel);
        for (int position = 0; position < count; position++)
          ingress_queue[port].push_back(pattern(port / 4, stream, first + position));
      end
      "expect": begin
        void'($sscanf(line, "%s %s %d %h", keyword, network, channel, word));
        expected[network_port(network, channel)].push_back(word);
      end
      "expect_stream": begin
        void'($sscanf(line, "%s %s %d %d %d %d", keyword, network, channel, stream, first, count));
        port = network_port(network, channel);
        for (int position = 0; position < count; position++)
          expected[port].push_back(pattern(port / 4, stream, first + position));
      end
      "expect_passes": begin
        void'($sscanf(line, "%s %s %d %d %d %d %d", keyword, network, channel, stream, first, passes, size));
        port = network_port(network, channel);
        permutation.delete();
        for (int position = 0; position < size; position++) begin
          void'(next_line());
          void'($sscanf(line, "%s %d", keyword, value));
          permutation.push_back(value);
        end
        for (int pass = 0; pass < passes; pass++)
          for (int position = 0; position < size; position++)
            expected[port].push_back(pattern(port / 4, stream, first + pass * size + permutation[position]));
      end
      "pace": begin
        void'($sscanf(line, "%s %d %d %d", keyword, gap_percent, stall_percent, stall_length));
      end
      "hold": begin
        void'($sscanf(line, "%s %s %d %d", keyword, network, channel, value));
        egress_hold[network_port(network, channel)] = value == 0;
      end
      "mark": clear_logs();
      "accepts": begin
        void'($sscanf(line, "%s %s %d %d", keyword, network, channel, count));
        port = network_port(network, channel);
        if (accept_log[port].size() != count)
          fail($sformatf("ingress %s took %0d words since the mark, expected %0d", port_name(port),
                         accept_log[port].size(), count));
      end
      default: handled = 1'b0;
    endcase
  endtask

  task automatic run_script(string path);
    string keyword;
    string network;
    string kind;
    string reference_kind;
    string reference_network;
    string pin;
    int channel;
    int first;
    int count;
    int tile;
    int index;
    int tries;
    int number;
    int reference_channel;
    int reference_number;
    int offset;
    int hold;
    int first_offset;
    int last_offset;
    int value;
    int write;
    int hsize_value;
    int resp;
    int waits;
    int burst_kind;
    int trans;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [127:0] word;
    logic handled;
    logic burst_resp [16];
    int burst_waits [16];
    logic [31:0] burst_rdata [16];
    logic [31:0] burst_mask [16];

    script_file = $fopen(path, "r");
    if (script_file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while (next_line()) begin
      void'($sscanf(line, "%s", keyword));
      case (keyword)
        "depth": begin
          // netlists carry no package, so the depth is only reported
          void'($sscanf(line, "%s %d", keyword, value));
          $display("cases assume INPUT_DEPTH %0d", value);
        end
        "write": begin
          void'($sscanf(line, "%s %d %h %h", keyword, tile, index, data));
          check_access(register_address(tile, index), 3'd2, 1'b1, data, 1'b0, 10, 32'b0, 32'b0);
        end
        "read": begin
          void'($sscanf(line, "%s %d %h %h %h", keyword, tile, index, data, mask));
          check_access(register_address(tile, index), 3'd2, 1'b0, 32'b0, 1'b0, 10, data, mask);
        end
        "poll": begin
          void'($sscanf(line, "%s %d %h %h %h %d", keyword, tile, index, data, mask, tries));
          poll_register(tile, index, data, mask, tries);
        end
        "access": begin
          void'($sscanf(line, "%s %h %d %d %h %d %d %h %h", keyword, address, hsize_value, write, data, resp,
                        waits, word, mask));
          check_access(address, 3'(hsize_value), write[0], data, resp[0], waits, word[31:0], mask);
        end
        "burst": begin
          void'($sscanf(line, "%s %d %d", keyword, burst_kind, count));
          for (int beat = 0; beat < count; beat++) begin
            void'(next_line());
            void'($sscanf(line, "%s %d %h %d %d %h %d %d %h %h", keyword, trans, address, hsize_value, write, data,
                          resp, waits, word, mask));
            u_ahb.beat_trans[beat] = 2'(trans);
            u_ahb.beat_addr[beat] = address;
            u_ahb.beat_size[beat] = 3'(hsize_value);
            u_ahb.beat_write[beat] = write[0];
            u_ahb.beat_wdata[beat] = data;
            burst_resp[beat] = resp[0];
            burst_waits[beat] = waits;
            burst_rdata[beat] = word[31:0];
            burst_mask[beat] = mask;
          end
          u_ahb.run_burst(count, 3'(burst_kind));
          align();
          for (int beat = 0; beat < count; beat++)
            if (u_ahb.beat_resp[beat] !== burst_resp[beat] || u_ahb.beat_waits[beat] != burst_waits[beat]
                || (u_ahb.beat_rdata[beat] & burst_mask[beat]) !== burst_rdata[beat])
              fail($sformatf("burst beat %0d at %h: expected %s %0d waits data %h, seen %s %0d waits data %h", beat,
                             u_ahb.beat_addr[beat], burst_resp[beat] ? "ERROR" : "OKAY", burst_waits[beat],
                             burst_rdata[beat], u_ahb.beat_resp[beat] ? "ERROR" : "OKAY", u_ahb.beat_waits[beat],
                             u_ahb.beat_rdata[beat] & burst_mask[beat]));
        end
        "ignored", "unready": begin
          void'($sscanf(line, "%s %h %d %h %d", keyword, address, write, data, count));
          bus_without_transfer(keyword, address, write[0], data, count);
        end
        "idle_transfer": begin
          void'($sscanf(line, "%s %h %d", keyword, address, count));
          bus_without_transfer("idle", address, 1'b0, 32'b0, count);
        end
        "drain": begin
          void'($sscanf(line, "%s %d", keyword, count));
          drain(count);
        end
        "idle": begin
          void'($sscanf(line, "%s %d", keyword, count));
          wait_cycles(count);
        end
        "edge": begin
          void'($sscanf(line, "%s %s %s %d %d %s %s %d %d %d", keyword, kind, network, channel, number,
                        reference_kind, reference_network, reference_channel, reference_number, offset));
          check_edge(kind, network, channel, number, reference_kind, reference_network, reference_channel,
                     reference_number, offset);
        end
        "reset": begin
          void'($sscanf(line, "%s %s %d %d %d", keyword, pin, hold, first_offset, last_offset));
          reset_in_traffic(pin, hold, first_offset, last_offset);
        end
        "abandon": begin
          void'($sscanf(line, "%s %h %d %d %d %h %d %h %h %d", keyword, data, offset, first_offset, last_offset,
                        address, write, word, mask, waits));
          abandon_read(data, offset, first_offset, last_offset, address, write[0], word[31:0], mask, waits);
        end
        "watchdog": begin
          void'($sscanf(line, "%s %d", keyword, value));
          edge_limit = edge_count + value;
        end
        "start_sweep": begin
          void'($sscanf(line, "%s %d %d %d %d %d %d", keyword, tile, hold, offset, resp, waits, value));
          start_sweep(tile, hold, offset, resp[0], waits, value);
        end
        "workload": begin
          void'($sscanf(line, "%s %d %d", keyword, first, count));
          workload(first, count);
        end
        default: begin
          execute_simple(keyword, handled);
          if (!handled)
            fail($sformatf("line %0d: unknown command %s", line_number, keyword));
        end
      endcase
    end
    $fclose(script_file);
  endtask

  // watchdog
  initial begin
    void'($value$plusargs("edges=%d", edge_limit));
    wait (edge_count >= edge_limit);
    fail($sformatf("watchdog: run still going after %0d edges", edge_limit));
    $display("BENCH FAIL");
    $finish;
  end

  // main
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B1);
    if (random_state == 0)
      random_state = 32'h1;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test given");
      $finish;
    end

    // both resets at once, held long enough for the synchronizer; assertions are
    // off until the reset has reached every register, for random start states
    $assertoff;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_cycles(6);
    check_enable = 1'b1;

    run_script({"tests/cases/", test_name, ".txt"});
    wait_cycles(20);
    finish_run();
  end

endmodule
