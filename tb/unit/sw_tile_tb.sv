`timescale 1ns/1ps

module sw_tile_tb;

  localparam int DEPTH = sw_pkg::INPUT_DEPTH;
  localparam logic [2:0] TILE = 3'd5;
  localparam int VECTOR = 0;
  localparam int SCALAR = 1;
  localparam logic [2:0] LOCAL = 3'd5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic config_rst_n = 1'b0;

  always #0.5 clk = !clk;

  // mesh links, [network][direction]
  logic [1:0][3:0][127:0] in_data;
  logic [1:0][3:0] in_valid;
  logic [1:0][3:0] in_credit;
  logic [3:0][127:0] vector_out_data;
  logic [3:0][31:0] scalar_out_data;
  logic [1:0][3:0] out_valid;
  logic [1:0][3:0] out_credit;

  // ring
  logic config_in_valid;
  logic config_in_write;
  logic [2:0] config_in_tile;
  logic [5:0] config_in_address;
  logic [31:0] config_in_data;
  logic config_in_error;
  logic config_out_valid;
  logic config_out_write;
  logic [2:0] config_out_tile;
  logic [5:0] config_out_address;
  logic [31:0] config_out_data;
  logic config_out_error;
  logic [15:0] scan_out;

  sw_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .config_rst_n(config_rst_n),
    .tile_id(TILE),
    .north_in_vector_data(in_data[0][0]),
    .north_in_vector_valid(in_valid[0][0]),
    .north_in_vector_credit(in_credit[0][0]),
    .north_out_vector_data(vector_out_data[0]),
    .north_out_vector_valid(out_valid[0][0]),
    .north_out_vector_credit(out_credit[0][0]),
    .north_in_scalar_data(in_data[1][0][31:0]),
    .north_in_scalar_valid(in_valid[1][0]),
    .north_in_scalar_credit(in_credit[1][0]),
    .north_out_scalar_data(scalar_out_data[0]),
    .north_out_scalar_valid(out_valid[1][0]),
    .north_out_scalar_credit(out_credit[1][0]),
    .east_in_vector_data(in_data[0][1]),
    .east_in_vector_valid(in_valid[0][1]),
    .east_in_vector_credit(in_credit[0][1]),
    .east_out_vector_data(vector_out_data[1]),
    .east_out_vector_valid(out_valid[0][1]),
    .east_out_vector_credit(out_credit[0][1]),
    .east_in_scalar_data(in_data[1][1][31:0]),
    .east_in_scalar_valid(in_valid[1][1]),
    .east_in_scalar_credit(in_credit[1][1]),
    .east_out_scalar_data(scalar_out_data[1]),
    .east_out_scalar_valid(out_valid[1][1]),
    .east_out_scalar_credit(out_credit[1][1]),
    .south_in_vector_data(in_data[0][2]),
    .south_in_vector_valid(in_valid[0][2]),
    .south_in_vector_credit(in_credit[0][2]),
    .south_out_vector_data(vector_out_data[2]),
    .south_out_vector_valid(out_valid[0][2]),
    .south_out_vector_credit(out_credit[0][2]),
    .south_in_scalar_data(in_data[1][2][31:0]),
    .south_in_scalar_valid(in_valid[1][2]),
    .south_in_scalar_credit(in_credit[1][2]),
    .south_out_scalar_data(scalar_out_data[2]),
    .south_out_scalar_valid(out_valid[1][2]),
    .south_out_scalar_credit(out_credit[1][2]),
    .west_in_vector_data(in_data[0][3]),
    .west_in_vector_valid(in_valid[0][3]),
    .west_in_vector_credit(in_credit[0][3]),
    .west_out_vector_data(vector_out_data[3]),
    .west_out_vector_valid(out_valid[0][3]),
    .west_out_vector_credit(out_credit[0][3]),
    .west_in_scalar_data(in_data[1][3][31:0]),
    .west_in_scalar_valid(in_valid[1][3]),
    .west_in_scalar_credit(in_credit[1][3]),
    .west_out_scalar_data(scalar_out_data[3]),
    .west_out_scalar_valid(out_valid[1][3]),
    .west_out_scalar_credit(out_credit[1][3]),
    .config_in_valid(config_in_valid),
    .config_in_write(config_in_write),
    .config_in_tile(config_in_tile),
    .config_in_address(config_in_address),
    .config_in_data(config_in_data),
    .config_in_error(config_in_error),
    .config_out_valid(config_out_valid),
    .config_out_write(config_out_write),
    .config_out_tile(config_out_tile),
    .config_out_address(config_out_address),
    .config_out_data(config_out_data),
    .config_out_error(config_out_error),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // neighbour models
  int errors = 0;
  int cycle = 0;
  logic model_reset = 1'b1;
  int credits [2][4];
  int occupancy [2][4];
  int send_rate [2][4];
  int drain_rate [2][4];
  int sent [2][4];
  int received [2][4];
  int send_cycle [2][4];
  int receive_cycle [2][4];
  logic [2:0] route [2][5];
  logic [127:0] expected [2][4][$];
  logic [127:0] held [2][4][$];
  logic [127:0] tokens [$];
  int sequence_number = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    model_reset <= !rst_n;
  end

  function automatic logic [127:0] network_mask(int n);
    return n == VECTOR ? '1 : 128'(32'hffff_ffff);
  endfunction

  function automatic logic [127:0] output_data(int n, int d);
    return n == VECTOR ? vector_out_data[d] : 128'(scalar_out_data[d]);
  endfunction

  function automatic bit loopback(int d);
    return route[VECTOR][4] == 3'(d + 1);
  endfunction

  // place a word injected at input d on every output that selects it
  task automatic distribute(int n, int d, logic [127:0] word);
    bit taken = 1'b0;
    for (int o = 0; o < 4; o++) begin
      if (route[n][o] == 3'(d + 1)) begin
        expected[n][o].push_back(word);
        taken = 1'b1;
      end
      if (n == VECTOR && loopback(d) && route[n][o] == LOCAL)
        expected[n][o].push_back(word);
    end
    if (!taken && route[n][4] != 3'(d + 1))
      held[n][d].push_back(word);
  endtask

  always @(negedge clk) begin
    if (!model_reset && ($isunknown(out_valid) || $isunknown(in_credit) || $isunknown(config_out_valid))) begin
      $display("ERROR unknown control output at cycle %0d", cycle);
      errors++;
    end
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 4; d++) begin
        if (model_reset) begin
          sent[n][d] = 0;
          received[n][d] = 0;
          tokens.delete();
          credits[n][d] = DEPTH;
          occupancy[n][d] = 0;
          expected[n][d].delete();
          held[n][d].delete();
          in_valid[n][d] = 1'b0;
          out_credit[n][d] = 1'b0;
        end else begin
          // receiver
          if (out_valid[n][d]) begin
            automatic logic [127:0] word = output_data(n, d);
            occupancy[n][d]++;
            received[n][d]++;
            receive_cycle[n][d] = cycle;
            if (occupancy[n][d] > DEPTH) begin
              $display("ERROR overflow at output %0d network %0d", d, n);
              errors++;
            end
            if (route[n][d] == LOCAL && (n == SCALAR || !loopback(0) && !loopback(1) && !loopback(2) && !loopback(3))) begin
              if (n == SCALAR)
                tokens.push_back(word);
            end else if (expected[n][d].size() == 0) begin
              $display("ERROR unexpected word %h at output %0d network %0d cycle %0d", word, d, n, cycle);
              errors++;
            end else begin
              automatic logic [127:0] want = expected[n][d].pop_front();
              if (want != word) begin
                $display("ERROR output %0d network %0d got %h want %h cycle %0d", d, n, word, want, cycle);
                errors++;
              end
            end
          end
          out_credit[n][d] = occupancy[n][d] > 0 && $urandom_range(99) < 32'(drain_rate[n][d]);
          if (out_credit[n][d])
            occupancy[n][d]--;

          // sender
          if (in_credit[n][d])
            credits[n][d]++;
          if (credits[n][d] > DEPTH) begin
            $display("ERROR credit overflow at input %0d network %0d", d, n);
            errors++;
          end
          in_valid[n][d] = credits[n][d] > 0 && $urandom_range(99) < 32'(send_rate[n][d]);
          if (in_valid[n][d]) begin
            automatic logic [127:0] word = {$urandom, $urandom, $urandom, 4'(n), 4'(d), 24'(sequence_number)};
            sequence_number++;
            in_data[n][d] = word;
            credits[n][d]--;
            sent[n][d]++;
            send_cycle[n][d] = cycle;
            distribute(n, d, word & network_mask(n));
          end else begin
            in_data[n][d] = {$urandom, $urandom, $urandom, $urandom};
          end
        end
      end
    end
  end

  // ring access, one word in flight
  logic [31:0] ring_data;
  bit ring_error;
  bit ring_reset_seen;

  task automatic ring(bit write, logic [2:0] tile, logic [5:0] address, logic [31:0] data, bit error_in = 1'b0);
    @(negedge clk);
    config_in_valid = 1'b1;
    config_in_write = write;
    config_in_tile = tile;
    config_in_address = address;
    config_in_data = data;
    config_in_error = error_in;
    ring_reset_seen = model_reset;
    @(negedge clk);
    config_in_valid = 1'b0;
    config_in_data = $urandom;
    if (!config_out_valid || config_out_write != write || config_out_tile != tile || config_out_address != address) begin
      $display("ERROR ring word changed in passing");
      errors++;
    end
    ring_data = config_out_data;
    ring_error = config_out_error;
  endtask

  task automatic write_register(logic [5:0] address, logic [31:0] data);
    ring(1'b1, TILE, address, data);
    if (ring_data != data || ring_error) begin
      $display("ERROR write to %h returned %h error %0d", address, ring_data, ring_error);
      errors++;
    end
    for (int o = 0; o < 5; o++) begin
      if (address == sw_pkg::REG_VECTOR_ROUTE + 6'(o))
        route[VECTOR][o] = data[2:0];
      if (address == sw_pkg::REG_SCALAR_ROUTE + 6'(o))
        route[SCALAR][o] = data[2:0];
    end
    // words held in unselected inputs leave on the new route before the next write
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 4; d++) begin
        int count = held[n][d].size();
        for (int k = 0; k < count; k++)
          distribute(n, d, held[n][d].pop_front());
        if (count > held[n][d].size())
          repeat (4 * DEPTH) @(negedge clk);
      end
    end
  endtask

  task automatic check_register(logic [5:0] address, logic [31:0] want);
    ring(1'b0, TILE, address, $urandom);
    if (ring_data != want || ring_error) begin
      $display("ERROR register %h reads %h want %h", address, ring_data, want);
      errors++;
    end
  endtask

  task automatic set_rates(int send, int drain);
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 4; d++) begin
        send_rate[n][d] = send;
        drain_rate[n][d] = drain;
      end
    end
  endtask

  task automatic clear_counts();
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 4; d++) begin
        sent[n][d] = 0;
        received[n][d] = 0;
      end
    end
  endtask

  task automatic settle();
    set_rates(0, 100);
    repeat (60) @(negedge clk);
  endtask

  task automatic check_drained(string name);
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 4; d++) begin
        if (expected[n][d].size() != 0) begin
          $display("ERROR %s: %0d words missing at output %0d network %0d", name, expected[n][d].size(), d, n);
          errors++;
        end
      end
    end
  endtask

  task automatic fabric_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic set_routes(logic [2:0] v0, logic [2:0] v1, logic [2:0] v2, logic [2:0] v3, logic [2:0] v4,
                            logic [2:0] s0, logic [2:0] s1, logic [2:0] s2, logic [2:0] s3, logic [2:0] s4);
    logic [2:0] codes [10] = '{v0, v1, v2, v3, v4, s0, s1, s2, s3, s4};
    for (int k = 0; k < 5; k++) begin
      write_register(sw_pkg::REG_VECTOR_ROUTE + 6'(k), 32'(codes[k]));
      write_register(sw_pkg::REG_SCALAR_ROUTE + 6'(k), 32'(codes[k + 5]));
    end
  endtask

  task automatic traffic(string name, int cycles, int send, int drain);
    set_rates(send, drain);
    repeat (cycles) @(negedge clk);
    settle();
    check_drained(name);
  endtask

  task automatic write_program(logic [5:0] base_address, logic [9:0] base, logic [9:0] offset, logic [9:0] count0);
    write_register(base_address + 6'd0, 32'(base));
    write_register(base_address + 6'd1, 32'(offset));
    write_register(base_address + 6'd2, 32'd1);
    write_register(base_address + 6'd3, 32'd0);
    write_register(base_address + 6'd4, 32'd0);
    write_register(base_address + 6'd5, 32'(count0));
    write_register(base_address + 6'd6, 32'd0);
    write_register(base_address + 6'd7, 32'd0);
  endtask

  function automatic logic [31:0] status_word(int fill, int pending, bit write_done, bit read_done, int read_passes, int write_passes);
    return {8'(write_passes), 8'(read_passes), 1'b0, TILE, 2'b0, read_done, write_done, 4'(pending), 2'b0, 2'(fill)};
  endfunction

  // runs
  initial begin
    logic [31:0] values [64];
    int first;
    int base_passes;

    config_in_valid = 1'b0;
    config_in_write = 1'b0;
    config_in_tile = '0;
    config_in_address = '0;
    config_in_data = '0;
    config_in_error = 1'b0;
    set_rates(0, 100);
    for (int n = 0; n < 2; n++)
      for (int o = 0; o < 5; o++)
        route[n][o] = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    config_rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // register map after configuration reset
    if (scan_out != 16'd0) begin
      $display("ERROR scan_out not tied low");
      errors++;
    end
    for (int a = 0; a < 64; a++)
      check_register(6'(a), a == 32'(sw_pkg::REG_STATUS) ? status_word(0, 0, 0, 0, 0, 0) : 32'd0);

    // every bit of every register, then unmapped and foreign writes
    for (int a = 0; a < 64; a++) begin
      values[a] = $urandom;
      if (a == 32'(sw_pkg::REG_CONTROL))
        values[a] = values[a] & ~32'h3;
      ring(1'b1, TILE, 6'(a), values[a]);
    end
    for (int a = 0; a < 64; a++) begin
      logic [31:0] want;
      if (a < 5 || a >= 8 && a < 13)
        want = values[a] & 32'h7;
      else if (a >= 16 && a < 32)
        want = values[a] & 32'h3ff;
      else if (a == 32)
        want = values[a] & 32'h1f;
      else if (a == 33)
        want = values[a];
      else
        want = 32'd0;
      if (a != 35)
        check_register(6'(a), want);
    end
    for (int a = 0; a < 64; a++) begin
      automatic logic [31:0] data = $urandom;
      ring(1'b1, TILE + 3'd1, 6'(a), data, a[0]);
      if (ring_data != data || ring_error != a[0]) begin
        $display("ERROR foreign write changed in passing");
        errors++;
      end
      ring(1'b0, TILE - 3'd1, 6'(a), data, a[1]);
      if (ring_data != data || ring_error != a[1]) begin
        $display("ERROR foreign read changed in passing");
        errors++;
      end
    end
    check_register(sw_pkg::REG_BUDGET, values[33]);
    ring(1'b0, TILE, sw_pkg::REG_CONTROL, 32'd0, 1'b1);
    if (!ring_error) begin
      $display("ERROR error bit lost on a read");
      errors++;
    end

    // configuration reset clears the registers and the ring stage
    @(negedge clk);
    config_rst_n = 1'b0;
    rst_n = 1'b0;
    @(negedge clk);
    config_in_valid = 1'b1;
    config_in_write = 1'b1;
    config_in_tile = TILE;
    config_in_address = sw_pkg::REG_VECTOR_ROUTE + 6'd1;
    config_in_data = 32'd5;
    @(negedge clk);
    config_in_valid = 1'b0;
    if (config_out_valid) begin
      $display("ERROR ring stage valid in configuration reset");
      errors++;
    end
    @(negedge clk);
    config_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int a = 0; a < 35; a++)
      check_register(6'(a), 32'd0);

    // single hop latency
    set_routes(3'd3, 3'd0, 3'd1, 3'd0, 3'd0, 3'd3, 3'd0, 3'd1, 3'd0, 3'd0);
    clear_counts();
    @(posedge clk);
    send_rate[VECTOR][0] = 100;
    @(posedge clk);
    send_rate[VECTOR][0] = 0;
    repeat (5) @(negedge clk);
    if (sent[VECTOR][0] != 1 || received[VECTOR][2] != 1 || receive_cycle[VECTOR][2] - send_cycle[VECTOR][0] != 2) begin
      $display("ERROR hop latency %0d", receive_cycle[VECTOR][2] - send_cycle[VECTOR][0]);
      errors++;
    end

    // straight through, then throughput at full rate
    set_routes(3'd3, 3'd4, 3'd1, 3'd2, 3'd0, 3'd3, 3'd4, 3'd1, 3'd2, 3'd0);
    traffic("straight", 400, 70, 60);
    clear_counts();
    set_rates(100, 100);
    repeat (300) @(negedge clk);
    for (int n = 0; n < 2; n++)
      for (int d = 0; d < 4; d++)
        if (received[n][d] < 295) begin
          $display("ERROR throughput %0d words in 300 cycles at output %0d network %0d", received[n][d], d, n);
          errors++;
        end
    settle();
    check_drained("throughput");

    // multicast with u-turn, one input held
    set_routes(3'd1, 3'd1, 3'd1, 3'd4, 3'd0, 3'd2, 3'd2, 3'd0, 3'd2, 3'd0);
    clear_counts();
    traffic("multicast", 600, 80, 40);
    send_rate[VECTOR][2] = 100;
    send_rate[SCALAR][3] = 100;
    repeat (20) @(negedge clk);
    settle();
    if (sent[VECTOR][2] != DEPTH || sent[SCALAR][3] != DEPTH) begin
      $display("ERROR unselected input took %0d words", sent[VECTOR][2]);
      errors++;
    end
    set_routes(3'd3, 3'd3, 3'd3, 3'd4, 3'd0, 3'd4, 3'd4, 3'd4, 3'd4, 3'd0);
    traffic("reroute", 600, 50, 90);
    set_routes(3'd7, 3'd6, 3'd2, 3'd3, 3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd0);
    traffic("mixed", 600, 90, 30);

    // fabric reset in mid traffic keeps the routes
    set_rates(80, 60);
    repeat (57) @(negedge clk);
    fabric_reset(1);
    set_rates(80, 60);
    repeat (43) @(negedge clk);
    fabric_reset(3);
    traffic("after reset", 300, 80, 60);
    check_register(sw_pkg::REG_VECTOR_ROUTE, 32'd7);
    check_register(sw_pkg::REG_SCALAR_ROUTE + 6'd3, 32'd4);

    // start words saturate the pending count and back up
    set_routes(3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd4);
    clear_counts();
    send_rate[SCALAR][3] = 100;
    repeat (60) @(negedge clk);
    send_rate[SCALAR][3] = 0;
    if (sent[SCALAR][3] != 15 + 2 * DEPTH)
      begin
        $display("ERROR %0d start words accepted", sent[SCALAR][3]);
        errors++;
      end
    check_register(sw_pkg::REG_STATUS, status_word(0, 15, 0, 0, 0, 0));
    write_register(sw_pkg::REG_COMMAND, 32'd1);
    check_register(sw_pkg::REG_STATUS, status_word(0, 15, 0, 0, 0, 0));

    // each read pass takes one start
    write_program(sw_pkg::REG_READ_PROGRAM, 10'd0, 10'd0, 10'd0);
    write_register(sw_pkg::REG_VECTOR_ROUTE, 32'(LOCAL));
    write_register(sw_pkg::REG_CONTROL, 32'h12);
    repeat (100) @(negedge clk);
    if (received[VECTOR][0] != 15 + 2 * DEPTH) begin
      $display("ERROR %0d read passes for %0d starts", received[VECTOR][0], 15 + 2 * DEPTH);
      errors++;
    end
    check_register(sw_pkg::REG_STATUS, status_word(0, 0, 0, 0, 15 + 2 * DEPTH, 0));
    write_register(sw_pkg::REG_COMMAND, 32'd0);
    write_register(sw_pkg::REG_CONTROL, 32'h00);
    write_register(sw_pkg::REG_COMMAND, 32'd1);
    write_register(sw_pkg::REG_COMMAND, 32'd3);
    check_register(sw_pkg::REG_STATUS, status_word(0, 2, 0, 0, 15 + 2 * DEPTH, 0));

    // start words in flight across a fabric reset
    for (int length = 20; length < 24; length++) begin
      write_register(sw_pkg::REG_CONTROL, 32'h12);
      send_rate[SCALAR][3] = 100;
      drain_rate[VECTOR][0] = length % 2 == 0 ? 100 : 30;
      repeat (length) @(negedge clk);
      fabric_reset(1);
      send_rate[SCALAR][3] = 100;
      repeat (length) @(negedge clk);
      write_register(sw_pkg::REG_CONTROL, 32'h00);
      repeat (60) @(negedge clk);
      ring(1'b0, TILE, sw_pkg::REG_STATUS, 32'd0);
      if (sent[SCALAR][3] != 32'(ring_data[23:16]) + 15 + 2 * DEPTH || ring_data[7:4] != 4'd15) begin
        $display("ERROR %0d start words accepted for %0d read passes after reset", sent[SCALAR][3], ring_data[23:16]);
        errors++;
      end
    end
    send_rate[SCALAR][3] = 0;
    drain_rate[VECTOR][0] = 100;
    fabric_reset(1);

    // a start in fabric reset is dropped and flagged
    for (int offset = 0; offset < 6; offset++) begin
      @(negedge clk);
      rst_n = 1'b0;
      fork
        begin
          repeat (offset) @(negedge clk);
          ring(1'b1, TILE, sw_pkg::REG_COMMAND, 32'd1);
        end
        begin
          repeat (3) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      repeat (3) @(negedge clk);
      if (ring_error != ring_reset_seen) begin
        $display("ERROR start at offset %0d: error %0d reset %0d", offset, ring_error, ring_reset_seen);
        errors++;
      end
      check_register(sw_pkg::REG_STATUS, status_word(0, ring_reset_seen ? 0 : 1, 0, 0, 0, 0));
    end

    // completion tokens, then a stall on a full scalar path and its release
    fabric_reset(2);
    set_routes(3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd5, 3'd0, 3'd0, 3'd0, 3'd0);
    write_program(sw_pkg::REG_WRITE_PROGRAM, 10'd0, 10'd0, 10'd3);
    write_register(sw_pkg::REG_CONTROL, 32'h09);
    tokens.delete();
    clear_counts();
    send_rate[VECTOR][0] = 100;
    repeat (12) @(negedge clk);
    send_rate[VECTOR][0] = 0;
    repeat (20) @(negedge clk);
    for (int k = 0; k < 3; k++) begin
      if (tokens.size() <= k || tokens[k] != 128'({16'(k + 1), 13'd0, TILE})) begin
        $display("ERROR token %0d missing or wrong", k);
        errors++;
      end
    end
    check_register(sw_pkg::REG_STATUS, status_word(0, 0, 0, 0, 0, sent[VECTOR][0] / 4));
    base_passes = sent[VECTOR][0] / 4;
    tokens.delete();
    drain_rate[SCALAR][0] = 0;
    send_rate[VECTOR][0] = 100;
    repeat (200) @(negedge clk);
    check_register(sw_pkg::REG_STATUS, status_word(0, 0, 0, 0, 0, base_passes + 2 * DEPTH + 1));
    write_register(sw_pkg::REG_CONTROL, 32'h01);
    repeat (40) @(negedge clk);
    send_rate[VECTOR][0] = 0;
    drain_rate[SCALAR][0] = 100;
    repeat (40) @(negedge clk);
    check_register(sw_pkg::REG_STATUS, status_word(0, 0, 0, 0, 0, (sent[VECTOR][0] / 4) % 256));
    if (tokens.size() != 2 * DEPTH) begin
      $display("ERROR %0d tokens after release", tokens.size());
      errors++;
    end
    first = base_passes + 1;
    foreach (tokens[k])
      if (tokens[k] != 128'({16'(first + k), 13'd0, TILE})) begin
        $display("ERROR token %0d reads %h", k, tokens[k]);
        errors++;
      end

    // clearing token_enable against a credit that frees the waiting token
    for (int offset = 0; offset < 6; offset++) begin
      fabric_reset(1);
      write_register(sw_pkg::REG_CONTROL, 32'h09);
      drain_rate[SCALAR][0] = 0;
      send_rate[VECTOR][0] = 100;
      repeat (150) @(negedge clk);
      send_rate[VECTOR][0] = 0;
      @(posedge clk);
      drain_rate[SCALAR][0] = 100;
      repeat (offset) @(negedge clk);
      write_register(sw_pkg::REG_CONTROL, 32'h01);
      repeat (60) @(negedge clk);
      if (tokens.size() != 2 * DEPTH + (offset >= 3 ? 1 : 0)) begin
        $display("ERROR %0d tokens with token_enable cleared %0d cycles after the credit", tokens.size(), offset);
        errors++;
      end
      foreach (tokens[k])
        if (tokens[k] != 128'({16'(k + 1), 13'd0, TILE})) begin
          $display("ERROR token %0d reads %h", k, tokens[k]);
          errors++;
        end
    end

    // tokens across a fabric reset, the last one while a token waits for its credit
    write_register(sw_pkg::REG_CONTROL, 32'h09);
    for (int offset = 0; offset < 9; offset++) begin
      drain_rate[SCALAR][0] = offset == 8 ? 0 : 100;
      send_rate[VECTOR][0] = 100;
      repeat (offset == 8 ? 100 : 10 + offset) @(negedge clk);
      fabric_reset(1);
      drain_rate[SCALAR][0] = 100;
      send_rate[VECTOR][0] = offset == 8 ? 0 : 100;
      repeat (12) @(negedge clk);
      send_rate[VECTOR][0] = 0;
      repeat (30) @(negedge clk);
      ring(1'b0, TILE, sw_pkg::REG_STATUS, 32'd0);
      if (tokens.size() != 32'(ring_data[31:24])) begin
        $display("ERROR %0d tokens for %0d write passes after reset", tokens.size(), ring_data[31:24]);
        errors++;
      end
    end

    // stream through the tensor buffer, double buffered
    fabric_reset(2);
    set_routes(3'd0, 3'd0, 3'd5, 3'd0, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0);
    write_program(sw_pkg::REG_WRITE_PROGRAM, 10'd0, 10'd256, 10'd7);
    write_program(sw_pkg::REG_READ_PROGRAM, 10'd0, 10'd256, 10'd7);
    write_register(sw_pkg::REG_CONTROL, 32'h07);
    clear_counts();
    set_rates(0, 100);
    send_rate[VECTOR][0] = 70;
    drain_rate[VECTOR][2] = 50;
    repeat (400) @(negedge clk);
    send_rate[VECTOR][0] = 0;
    repeat (100) @(negedge clk);
    if (expected[VECTOR][2].size() != sent[VECTOR][0] % 8) begin
      $display("ERROR buffer stream left %0d of %0d words", expected[VECTOR][2].size(), sent[VECTOR][0]);
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "%0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "watchdog");
  end

endmodule
