module sw_ahb_slave_tb;

  localparam int TILES = sw_pkg::TILES;

  logic clk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [10:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  logic [TILES:0] ring_valid;
  logic [TILES:0] ring_write;
  logic [TILES:0][2:0] ring_tile;
  logic [TILES:0][5:0] ring_address;
  logic [TILES:0][31:0] ring_data;
  logic [TILES:0] ring_error;

  always #500 clk = !clk;

  sw_ahb_slave u_dut (
    .clk(clk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans_active(htrans[1]),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .ring_out_valid(ring_valid[0]),
    .ring_out_write(ring_write[0]),
    .ring_out_tile(ring_tile[0]),
    .ring_out_address(ring_address[0]),
    .ring_out_data(ring_data[0]),
    .ring_in_valid(ring_valid[TILES]),
    .ring_in_error(ring_error[TILES]),
    .ring_in_data(ring_data[TILES])
  );

  assign ring_error[0] = 1'b0;

  // ring model with the top's and the tile's reset stages
  logic config_reset_top;
  logic config_reset_tile;
  logic tile_fabric_reset = 1'b0;
  logic [31:0] registers [TILES][64];

  always_ff @(posedge clk) begin
    config_reset_top <= !hresetn;
    config_reset_tile <= config_reset_top;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_stage
    logic hit;
    assign hit = ring_valid[t] && ring_tile[t] == 3'(t);

    always_ff @(posedge clk) begin
      if (config_reset_tile)
        ring_valid[t+1] <= 1'b0;
      else
        ring_valid[t+1] <= ring_valid[t];
      ring_write[t+1] <= ring_write[t];
      ring_tile[t+1] <= ring_tile[t];
      ring_address[t+1] <= ring_address[t];
      ring_data[t+1] <= hit && !ring_write[t] ? registers[t][ring_address[t]] : ring_data[t];
      ring_error[t+1] <= ring_error[t] || (hit && ring_write[t] && ring_address[t] == sw_pkg::REG_COMMAND && tile_fabric_reset);
      if (hit && ring_write[t] && !config_reset_tile)
        registers[t][ring_address[t]] <= ring_data[t];
    end
  end

  // checks
  int errors = 0;
  int issued = 0;

  always @(posedge clk) begin
    if (ring_valid[0])
      issued++;
  end

  task automatic check(input string what, input logic condition);
    if (!condition) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // one transfer, where waits counts data-phase cycles with hreadyout low
  task automatic transfer(input logic write, input logic [10:0] address, input logic [2:0] size, input logic [31:0] data,
                          output logic response, output logic [31:0] read_data, output int waits, output logic first_hresp);
    @(negedge clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    check("ready at address phase", hreadyout);
    @(negedge clk);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = ~address;
    hwrite = !write;
    hwdata = data;
    waits = 0;
    first_hresp = hresp;
    while (!hreadyout) begin
      waits++;
      @(negedge clk);
    end
    response = hresp;
    read_data = hrdata;
  endtask

  task automatic access_okay(input logic write, input int tile, input logic [5:0] index, input logic [31:0] data, input logic [31:0] expected);
    logic response;
    logic [31:0] read_data;
    int waits;
    logic first_hresp;
    transfer(write, {3'(tile), index, 2'b00}, 3'b010, data, response, read_data, waits, first_hresp);
    check("okay response", !response);
    check("ten wait states", waits == 10);
    if (!write)
      check($sformatf("read data %h expected %h", read_data, expected), read_data == expected);
  endtask

  task automatic access_error(input logic write, input logic [10:0] address, input logic [2:0] size, input int expected_waits);
    logic response;
    logic [31:0] read_data;
    int waits;
    logic first_hresp;
    transfer(write, address, size, 32'hdead_beef, response, read_data, waits, first_hresp);
    check("error response", response);
    check($sformatf("error wait states %0d", waits), waits == expected_waits);
    check("error in first cycle", first_hresp || expected_waits > 1);
    @(negedge clk);
    check("okay after error", hreadyout && !hresp);
  endtask

  // releases at the next falling edge, where the following transfer presents its address
  task automatic reset_for(input int cycles);
    @(negedge clk);
    hresetn = 1'b0;
    repeat (cycles - 1) @(negedge clk);
    fork
      begin
        @(negedge clk);
        check("ready in reset", hreadyout && !hresp);
        hresetn = 1'b1;
      end
    join_none
  endtask

  initial begin
    int issued_before;
    logic response;
    logic [31:0] read_data;
    int waits;
    logic first_hresp;

    fork
      begin
        #2000000;
        $display("FAIL watchdog");
        $finish;
      end
    join_none

    repeat (4) @(negedge clk);
    hresetn = 1'b1;

    // ordinary writes and reads, near and far tiles
    access_okay(1'b1, 0, 6'h10, 32'h0000_0123, '0);
    access_okay(1'b1, 7, 6'h21, 32'hcafe_f00d, '0);
    access_okay(1'b1, 3, 6'h04, 32'h0000_0005, '0);
    access_okay(1'b0, 0, 6'h10, '0, 32'h0000_0123);
    access_okay(1'b0, 7, 6'h21, '0, 32'hcafe_f00d);
    access_okay(1'b0, 3, 6'h04, '0, 32'h0000_0005);
    access_okay(1'b0, 5, 6'h23, '0, 32'h0000_0000);
    access_okay(1'b1, 2, 6'h22, 32'h0000_0001, '0);

    // refused transfers take the two-cycle error and never reach the ring
    issued_before = issued;
    access_error(1'b1, {3'd1, 6'h05, 2'b00}, 3'b010, 1);
    access_error(1'b0, {3'd1, 6'h07, 2'b00}, 3'b010, 1);
    access_error(1'b0, {3'd1, 6'h0d, 2'b00}, 3'b010, 1);
    access_error(1'b0, {3'd1, 6'h0f, 2'b00}, 3'b010, 1);
    access_error(1'b0, {3'd1, 6'h24, 2'b00}, 3'b010, 1);
    access_error(1'b0, {3'd1, 6'h3f, 2'b00}, 3'b010, 1);
    access_error(1'b1, {3'd1, 6'h23, 2'b00}, 3'b010, 1);
    access_error(1'b0, {3'd1, 6'h10, 2'b10}, 3'b010, 1);
    access_error(1'b0, {3'd1, 6'h10, 2'b01}, 3'b010, 1);
    access_error(1'b0, {3'd1, 6'h10, 2'b00}, 3'b001, 1);
    access_error(1'b0, {3'd1, 6'h10, 2'b00}, 3'b011, 1);
    access_error(1'b0, {3'd1, 6'h10, 2'b00}, 3'b110, 1);
    check("refused transfers issue nothing", issued == issued_before);

    // a transfer presented in the second error cycle is accepted there
    @(negedge clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = {3'd1, 6'h3f, 2'b00};
    hwrite = 1'b0;
    hsize = 3'b010;
    @(negedge clk);
    check("error first cycle", !hreadyout && hresp);
    haddr = {3'd6, 6'h18, 2'b00};
    hwrite = 1'b1;
    @(negedge clk);
    check("error second cycle", hreadyout && hresp);
    @(negedge clk);
    check("accepted in second error cycle", !hreadyout && !hresp);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_0321;
    while (!hreadyout) @(negedge clk);
    check("okay after error", !hresp);
    access_okay(1'b0, 6, 6'h18, '0, 32'h0000_0321);

    // idle and busy get zero-wait okay
    @(negedge clk);
    hsel = 1'b1;
    htrans = 2'b00;
    @(negedge clk);
    check("idle okay", hreadyout && !hresp);
    htrans = 2'b01;
    @(negedge clk);
    check("busy okay", hreadyout && !hresp);
    hsel = 1'b0;
    htrans = 2'b10;
    @(negedge clk);
    check("unselected okay", hreadyout && !hresp);
    htrans = 2'b00;

    // a start that meets the tile's fabric reset comes back as an error
    tile_fabric_reset = 1'b1;
    access_error(1'b1, {3'd7, 6'h22, 2'b00}, 3'b010, 11);
    tile_fabric_reset = 1'b0;
    access_okay(1'b1, 7, 6'h22, 32'h0000_0001, '0);

    // an access in the first cycle after configuration reset
    reset_for(3);
    access_okay(1'b1, 4, 6'h20, 32'h0000_001f, '0);
    access_okay(1'b0, 4, 6'h20, '0, 32'h0000_001f);

    // a one-cycle reset with a read in flight leaves a stale word on the ring
    transfer(1'b0, {3'd7, 6'h21, 2'b00}, 3'b010, '0, response, read_data, waits, first_hresp);
    @(negedge clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = {3'd7, 6'h21, 2'b00};
    hwrite = 1'b0;
    @(negedge clk);
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (6) @(negedge clk);
    reset_for(1);
    access_okay(1'b1, 0, 6'h21, 32'h1234_5678, '0);
    access_okay(1'b0, 0, 6'h21, '0, 32'h1234_5678);

    repeat (4) @(negedge clk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d", errors);
    $finish;
  end

endmodule
