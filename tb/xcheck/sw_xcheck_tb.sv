`timescale 1ns / 1ps

module sw_xcheck_tb;

  localparam int CHANNELS = 4;
  localparam int TILES = 8;
  localparam int RESET_CYCLES = 2;
  localparam int IDLE_CYCLES = 40;
  localparam int TRAFFIC_CYCLES = 200;
  localparam int AFTER_RESET_CYCLES = 80;
  localparam int DRAIN_CYCLES = 40;
  localparam int REPORT_LIMIT = 20;

  // edges after the first one that samples hresetn low, from the reset tables
  localparam int SLAVE_DEFINED = 0;
  localparam int PORTS_DEFINED = 1;
  localparam int TILES_DEFINED = 2;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [2:0] ROUTE_NORTH = 3'd1;
  localparam logic [2:0] ROUTE_SOUTH = 3'd3;
  localparam logic [2:0] ROUTE_WEST = 3'd4;
  localparam logic [5:0] VECTOR_ROUTE = 6'h00;
  localparam logic [5:0] SCALAR_ROUTE = 6'h08;
  localparam logic [5:0] STATUS = 6'h23;
  localparam int OUTPUT_NORTH = 0;
  localparam int OUTPUT_EAST = 1;
  localparam int OUTPUT_SOUTH = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  int edges = 0;

  logic [CHANNELS-1:0][127:0] ingress_vector_data;
  logic [CHANNELS-1:0] ingress_vector_valid = '0;
  logic [CHANNELS-1:0] ingress_vector_ready;
  logic [CHANNELS-1:0][31:0] ingress_scalar_data;
  logic [CHANNELS-1:0] ingress_scalar_valid = '0;
  logic [CHANNELS-1:0] ingress_scalar_ready;
  logic [CHANNELS-1:0][127:0] egress_vector_data;
  logic [CHANNELS-1:0] egress_vector_valid;
  logic [CHANNELS-1:0] egress_vector_ready = '1;
  logic [CHANNELS-1:0][31:0] egress_scalar_data;
  logic [CHANNELS-1:0] egress_scalar_valid;
  logic [CHANNELS-1:0] egress_scalar_ready = '1;

  logic hsel = 1'b0;
  logic [31:0] haddr = 'x;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'bx;
  logic [2:0] hsize = 'x;
  logic [2:0] hburst = 'x;
  logic [3:0] hprot = 'x;
  logic hmastlock = 1'bx;
  logic [31:0] hwdata = 'x;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  wire hready = hreadyout;

  logic scan_en = 1'b0;
  logic [139:0] scan_in = '0;
  logic [139:0] scan_out;

  sw_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .ingress0_vector_data(ingress_vector_data[0]),
    .ingress0_vector_valid(ingress_vector_valid[0]),
    .ingress0_vector_ready(ingress_vector_ready[0]),
    .ingress0_scalar_data(ingress_scalar_data[0]),
    .ingress0_scalar_valid(ingress_scalar_valid[0]),
    .ingress0_scalar_ready(ingress_scalar_ready[0]),
    .egress0_vector_data(egress_vector_data[0]),
    .egress0_vector_valid(egress_vector_valid[0]),
    .egress0_vector_ready(egress_vector_ready[0]),
    .egress0_scalar_data(egress_scalar_data[0]),
    .egress0_scalar_valid(egress_scalar_valid[0]),
    .egress0_scalar_ready(egress_scalar_ready[0]),
    .ingress1_vector_data(ingress_vector_data[1]),
    .ingress1_vector_valid(ingress_vector_valid[1]),
    .ingress1_vector_ready(ingress_vector_ready[1]),
    .ingress1_scalar_data(ingress_scalar_data[1]),
    .ingress1_scalar_valid(ingress_scalar_valid[1]),
    .ingress1_scalar_ready(ingress_scalar_ready[1]),
    .egress1_vector_data(egress_vector_data[1]),
    .egress1_vector_valid(egress_vector_valid[1]),
    .egress1_vector_ready(egress_vector_ready[1]),
    .egress1_scalar_data(egress_scalar_data[1]),
    .egress1_scalar_valid(egress_scalar_valid[1]),
    .egress1_scalar_ready(egress_scalar_ready[1]),
    .ingress2_vector_data(ingress_vector_data[2]),
    .ingress2_vector_valid(ingress_vector_valid[2]),
    .ingress2_vector_ready(ingress_vector_ready[2]),
    .ingress2_scalar_data(ingress_scalar_data[2]),
    .ingress2_scalar_valid(ingress_scalar_valid[2]),
    .ingress2_scalar_ready(ingress_scalar_ready[2]),
    .egress2_vector_data(egress_vector_data[2]),
    .egress2_vector_valid(egress_vector_valid[2]),
    .egress2_vector_ready(egress_vector_ready[2]),
    .egress2_scalar_data(egress_scalar_data[2]),
    .egress2_scalar_valid(egress_scalar_valid[2]),
    .egress2_scalar_ready(egress_scalar_ready[2]),
    .ingress3_vector_data(ingress_vector_data[3]),
    .ingress3_vector_valid(ingress_vector_valid[3]),
    .ingress3_vector_ready(ingress_vector_ready[3]),
    .ingress3_scalar_data(ingress_scalar_data[3]),
    .ingress3_scalar_valid(ingress_scalar_valid[3]),
    .ingress3_scalar_ready(ingress_scalar_ready[3]),
    .egress3_vector_data(egress_vector_data[3]),
    .egress3_vector_valid(egress_vector_valid[3]),
    .egress3_vector_ready(egress_vector_ready[3]),
    .egress3_scalar_data(egress_scalar_data[3]),
    .egress3_scalar_valid(egress_scalar_valid[3]),
    .egress3_scalar_ready(egress_scalar_ready[3]),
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

  // checked signals
  localparam int PORT_SIGNALS = 4 * CHANNELS;
  localparam int LINK_GROUPS = 32;
  localparam int RING_SIGNALS = TILES + 1;

  logic [1:0] slave_control;
  logic [PORT_SIGNALS-1:0] port_control;
  logic [LINK_GROUPS-1:0][TILES-1:0] link_control;
  logic [RING_SIGNALS-1:0] ring_control;

  assign slave_control = {hreadyout, hresp};
  assign port_control = {ingress_vector_ready, ingress_scalar_ready, egress_vector_valid, egress_scalar_valid};
  assign ring_control = dut.ring_valid;

  `define LINK_CONTROL(direction, network) \
    dut.direction``_in_``network``_valid, dut.direction``_in_``network``_credit, \
    dut.direction``_out_``network``_valid, dut.direction``_out_``network``_credit

  assign link_control = {
    `LINK_CONTROL(north, vector), `LINK_CONTROL(north, scalar),
    `LINK_CONTROL(east, vector), `LINK_CONTROL(east, scalar),
    `LINK_CONTROL(south, vector), `LINK_CONTROL(south, scalar),
    `LINK_CONTROL(west, vector), `LINK_CONTROL(west, scalar)
  };

  function automatic string port_signal(int bit_index);
    string kinds [4] = '{"egress%0d_scalar_valid", "egress%0d_vector_valid",
                         "ingress%0d_scalar_ready", "ingress%0d_vector_ready"};
    return $sformatf(kinds[bit_index / CHANNELS], bit_index % CHANNELS);
  endfunction

  function automatic string link_signal(int group, int tile);
    string directions [4] = '{"north", "east", "south", "west"};
    string networks [2] = '{"vector", "scalar"};
    string kinds [4] = '{"in_%s_valid", "in_%s_credit", "out_%s_valid", "out_%s_credit"};
    int position = LINK_GROUPS - 1 - group;
    return $sformatf("u_tile%0d.%s_%s", tile, directions[position / 8],
                     $sformatf(kinds[position % 4], networks[(position / 4) % 2]));
  endfunction

  // an X forced onto one signal, to see the check fail
  string inject_name;
  int inject_edge;
  initial begin
    if (!$value$plusargs("inject_x=%s", inject_name))
      inject_name = "";
    if (!$value$plusargs("inject_edge=%d", inject_edge))
      inject_edge = 150;
  end

  always @(posedge clk) begin
    if (inject_name == "egress1_vector_valid" && edges + 1 == inject_edge)
      force dut.egress1_vector_valid = 1'bx;
    if (inject_name == "egress1_vector_valid" && edges + 1 == inject_edge + 3)
      release dut.egress1_vector_valid;
    if (inject_name == "tile5_north_credit" && edges + 1 == inject_edge)
      force dut.u_tile5.north_in_vector_credit = 1'bx;
    if (inject_name == "tile5_north_credit" && edges + 1 == inject_edge + 3)
      release dut.u_tile5.north_in_vector_credit;
  end

  // clock and edge count
  always #0.5 clk = !clk;

  always @(posedge clk)
    edges <= edges + 1;

  // check in the middle of every cycle
  int hresetn_low_edge = -1;
  int checked_cycles = 0;
  int unknown_count = 0;
  int first_unknown = -1;
  int traffic_words = 0;
  int egress_words = 0;
  int unknown_at_start = 0;

  // the run means nothing unless the design starts unknown
  initial begin
    #0.25;
    for (int bit_index = 0; bit_index < $bits({slave_control, port_control, link_control, ring_control}); bit_index++)
      unknown_at_start += $isunknown({slave_control, port_control, link_control, ring_control} >> bit_index & 1'b1);
  end

  always @(posedge clk)
    if (hresetn_low_edge < 0 && hresetn === 1'b0)
      hresetn_low_edge <= edges + 1;

  task automatic report_unknown(string name, logic value);
    unknown_count++;
    if (first_unknown < 0)
      first_unknown = edges;
    if (unknown_count <= REPORT_LIMIT)
      $display("XCHECK ERROR cycle %0d: %s is %b", edges, name, value);
  endtask

  always @(negedge clk) begin
    if (hresetn_low_edge >= 0) begin
      if (edges >= hresetn_low_edge + SLAVE_DEFINED) begin
        if ($isunknown(hreadyout))
          report_unknown("hreadyout", hreadyout);
        if ($isunknown(hresp))
          report_unknown("hresp", hresp);
      end
      if (edges >= hresetn_low_edge + PORTS_DEFINED)
        for (int bit_index = 0; bit_index < PORT_SIGNALS; bit_index++)
          if ($isunknown(port_control[bit_index]))
            report_unknown(port_signal(bit_index), port_control[bit_index]);
      if (edges >= hresetn_low_edge + TILES_DEFINED) begin
        for (int group = 0; group < LINK_GROUPS; group++)
          for (int tile = 0; tile < TILES; tile++)
            if ($isunknown(link_control[group][tile]))
              report_unknown(link_signal(group, tile), link_control[group][tile]);
        for (int stage = 0; stage < RING_SIGNALS; stage++)
          if ($isunknown(ring_control[stage]))
            report_unknown($sformatf("ring_valid[%0d]", stage), ring_control[stage]);
        checked_cycles++;
      end
    end
  end

  // AHB-Lite single transfer, as the only master on the bus
  task automatic register_access(int tile, logic [5:0] index, logic write, logic [31:0] data);
    @(negedge clk);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = {21'b0, tile[2:0], index, 2'b00};
    hwrite = write;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    do
      @(posedge clk);
    while (hreadyout !== 1'b1);
    @(negedge clk);
    hsel = 1'b0;
    htrans = IDLE;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    hburst = 'x;
    hprot = 'x;
    hmastlock = 1'bx;
    hwdata = write ? data : 'x;
    do
      @(posedge clk);
    while (hreadyout !== 1'b1);
    @(negedge clk);
    hwdata = 'x;
  endtask

  // ingress words with data known only while valid is high
  logic traffic = 1'b0;
  logic [CHANNELS-1:0] vector_ready_seen = '0;
  logic [CHANNELS-1:0] scalar_ready_seen = '0;

  initial begin
    ingress_vector_data = 'x;
    ingress_scalar_data = 'x;
  end

  always @(negedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (ingress_vector_valid[channel] && vector_ready_seen[channel])
        traffic_words++;
      if (!ingress_vector_valid[channel] || vector_ready_seen[channel]) begin
        ingress_vector_valid[channel] = traffic && $urandom_range(99) < 70;
        ingress_vector_data[channel] = ingress_vector_valid[channel] ? {4{$urandom()}} : 'x;
      end
      if (ingress_scalar_valid[channel] && scalar_ready_seen[channel])
        traffic_words++;
      if (!ingress_scalar_valid[channel] || scalar_ready_seen[channel]) begin
        ingress_scalar_valid[channel] = traffic && $urandom_range(99) < 50;
        ingress_scalar_data[channel] = ingress_scalar_valid[channel] ? $urandom() : 'x;
      end
      egress_vector_ready[channel] = $urandom_range(99) < 80;
      egress_scalar_ready[channel] = $urandom_range(99) < 80;
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      egress_words += (egress_vector_valid[channel] && egress_vector_ready[channel])
                    + (egress_scalar_valid[channel] && egress_scalar_ready[channel]);
    vector_ready_seen = ingress_vector_ready;
    scalar_ready_seen = ingress_scalar_ready;
  end

  // sequence
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // channel 0 through tiles 0 and 7 and back, 1 turns in tile 1, 2 runs east into tile 3
    register_access(0, VECTOR_ROUTE + OUTPUT_NORTH, 1'b1, ROUTE_SOUTH);
    register_access(7, VECTOR_ROUTE + OUTPUT_SOUTH, 1'b1, ROUTE_SOUTH);
    register_access(0, VECTOR_ROUTE + OUTPUT_SOUTH, 1'b1, ROUTE_NORTH);
    register_access(0, SCALAR_ROUTE + OUTPUT_SOUTH, 1'b1, ROUTE_SOUTH);
    register_access(1, VECTOR_ROUTE + OUTPUT_SOUTH, 1'b1, ROUTE_SOUTH);
    register_access(1, SCALAR_ROUTE + OUTPUT_SOUTH, 1'b1, ROUTE_SOUTH);
    register_access(2, VECTOR_ROUTE + OUTPUT_EAST, 1'b1, ROUTE_SOUTH);
    register_access(3, VECTOR_ROUTE + OUTPUT_SOUTH, 1'b1, ROUTE_WEST);

    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES / 2) @(posedge clk);
    register_access(5, STATUS, 1'b0, '0);
    repeat (TRAFFIC_CYCLES / 2) @(posedge clk);

    // fabric reset alone in mid-traffic
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (AFTER_RESET_CYCLES) @(posedge clk);

    traffic = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);

    $display("XCHECK SUMMARY cycles %0d checked %0d ingress %0d egress %0d unknown %0d first %0d start_unknown %0d",
             edges, checked_cycles, traffic_words, egress_words, unknown_count, first_unknown, unknown_at_start);
    if (unknown_count > 0 || traffic_words == 0 || egress_words == 0 || checked_cycles == 0 || unknown_at_start == 0) begin
      $display("XCHECK FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
