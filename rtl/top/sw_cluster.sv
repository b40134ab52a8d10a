module sw_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hresetn,

  input  logic [127:0] ingress0_vector_data,
  input  logic         ingress0_vector_valid,
  output logic         ingress0_vector_ready,
  input  logic [31:0]  ingress0_scalar_data,
  input  logic         ingress0_scalar_valid,
  output logic         ingress0_scalar_ready,
  output logic [127:0] egress0_vector_data,
  output logic         egress0_vector_valid,
  input  logic         egress0_vector_ready,
  output logic [31:0]  egress0_scalar_data,
  output logic         egress0_scalar_valid,
  input  logic         egress0_scalar_ready,

  input  logic [127:0] ingress1_vector_data,
  input  logic         ingress1_vector_valid,
  output logic         ingress1_vector_ready,
  input  logic [31:0]  ingress1_scalar_data,
  input  logic         ingress1_scalar_valid,
  output logic         ingress1_scalar_ready,
  output logic [127:0] egress1_vector_data,
  output logic         egress1_vector_valid,
  input  logic         egress1_vector_ready,
  output logic [31:0]  egress1_scalar_data,
  output logic         egress1_scalar_valid,
  input  logic         egress1_scalar_ready,

  input  logic [127:0] ingress2_vector_data,
  input  logic         ingress2_vector_valid,
  output logic         ingress2_vector_ready,
  input  logic [31:0]  ingress2_scalar_data,
  input  logic         ingress2_scalar_valid,
  output logic         ingress2_scalar_ready,
  output logic [127:0] egress2_vector_data,
  output logic         egress2_vector_valid,
  input  logic         egress2_vector_ready,
  output logic [31:0]  egress2_scalar_data,
  output logic         egress2_scalar_valid,
  input  logic         egress2_scalar_ready,

  input  logic [127:0] ingress3_vector_data,
  input  logic         ingress3_vector_valid,
  output logic         ingress3_vector_ready,
  input  logic [31:0]  ingress3_scalar_data,
  input  logic         ingress3_scalar_valid,
  output logic         ingress3_scalar_ready,
  output logic [127:0] egress3_vector_data,
  output logic         egress3_vector_valid,
  input  logic         egress3_vector_ready,
  output logic [31:0]  egress3_scalar_data,
  output logic         egress3_scalar_valid,
  input  logic         egress3_scalar_ready,

  // bursts, protection and locking do not change a transfer here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [139:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [139:0] scan_out
);

  import sw_pkg::*;

  localparam int COLUMNS = TILES / 2;

  // resets
  logic fabric_reset;
  logic config_reset;
  logic adapter_reset;

  sw_reset_control u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .fabric_reset(fabric_reset),
    .config_reset(config_reset),
    .adapter_reset(adapter_reset)
  );

  // configuration ring, entry 0 from the head and entry t+1 from tile t
  // the tail needs only valid, error and data
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES:0] ring_valid;
  logic [TILES:0] ring_write;
  logic [TILES:0][TILE_ID_WIDTH-1:0] ring_tile;
  logic [TILES:0][REGISTER_ADDRESS_WIDTH-1:0] ring_address;
  logic [TILES:0][31:0] ring_data;
  logic [TILES:0] ring_error;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ring_error[0] = 1'b0;

  sw_ahb_slave u_ahb (
    .clk(clk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr[10:0]),
    .htrans_active(htrans[1]),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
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

  // the top's own chains are stitched in the layout flow
  assign scan_out[TILES*TILE_CHAINS +: TOP_CHAINS] = '0;

  // tile ports
  // outputs toward the open cluster edges stay unconnected
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0][VECTOR_WIDTH-1:0] north_in_vector_data;
  logic [TILES-1:0] north_in_vector_valid;
  logic [TILES-1:0] north_in_vector_credit;
  logic [TILES-1:0][VECTOR_WIDTH-1:0] north_out_vector_data;
  logic [TILES-1:0] north_out_vector_valid;
  logic [TILES-1:0] north_out_vector_credit;
  logic [TILES-1:0][SCALAR_WIDTH-1:0] north_in_scalar_data;
  logic [TILES-1:0] north_in_scalar_valid;
  logic [TILES-1:0] north_in_scalar_credit;
  logic [TILES-1:0][SCALAR_WIDTH-1:0] north_out_scalar_data;
  logic [TILES-1:0] north_out_scalar_valid;
  logic [TILES-1:0] north_out_scalar_credit;

  logic [TILES-1:0][VECTOR_WIDTH-1:0] east_in_vector_data;
  logic [TILES-1:0] east_in_vector_valid;
  logic [TILES-1:0] east_in_vector_credit;
  logic [TILES-1:0][VECTOR_WIDTH-1:0] east_out_vector_data;
  logic [TILES-1:0] east_out_vector_valid;
  logic [TILES-1:0] east_out_vector_credit;
  logic [TILES-1:0][SCALAR_WIDTH-1:0] east_in_scalar_data;
  logic [TILES-1:0] east_in_scalar_valid;
  logic [TILES-1:0] east_in_scalar_credit;
  logic [TILES-1:0][SCALAR_WIDTH-1:0] east_out_scalar_data;
  logic [TILES-1:0] east_out_scalar_valid;
  logic [TILES-1:0] east_out_scalar_credit;

  logic [TILES-1:0][VECTOR_WIDTH-1:0] south_in_vector_data;
  logic [TILES-1:0] south_in_vector_valid;
  logic [TILES-1:0] south_in_vector_credit;
  logic [TILES-1:0][VECTOR_WIDTH-1:0] south_out_vector_data;
  logic [TILES-1:0] south_out_vector_valid;
  logic [TILES-1:0] south_out_vector_credit;
  logic [TILES-1:0][SCALAR_WIDTH-1:0] south_in_scalar_data;
  logic [TILES-1:0] south_in_scalar_valid;
  logic [TILES-1:0] south_in_scalar_credit;
  logic [TILES-1:0][SCALAR_WIDTH-1:0] south_out_scalar_data;
  logic [TILES-1:0] south_out_scalar_valid;
  logic [TILES-1:0] south_out_scalar_credit;

  logic [TILES-1:0][VECTOR_WIDTH-1:0] west_in_vector_data;
  logic [TILES-1:0] west_in_vector_valid;
  logic [TILES-1:0] west_in_vector_credit;
  logic [TILES-1:0][VECTOR_WIDTH-1:0] west_out_vector_data;
  logic [TILES-1:0] west_out_vector_valid;
  logic [TILES-1:0] west_out_vector_credit;
  logic [TILES-1:0][SCALAR_WIDTH-1:0] west_in_scalar_data;
  logic [TILES-1:0] west_in_scalar_valid;
  logic [TILES-1:0] west_in_scalar_credit;
  logic [TILES-1:0][SCALAR_WIDTH-1:0] west_out_scalar_data;
  logic [TILES-1:0] west_out_scalar_valid;
  logic [TILES-1:0] west_out_scalar_credit;
  /* verilator lint_on UNUSEDSIGNAL */

  // mesh links
  // with the ring numbering, tile t faces tile TILES-1-t across the row channel
  for (genvar t = 0; t < TILES; t++) begin : g_link
    localparam int ROW = t < TILES / 2 ? 0 : 1;
    localparam int COLUMN = ROW == 0 ? t : TILES - 1 - t;
    localparam int ABOVE = TILES - 1 - t;
    localparam int EAST = ROW == 0 ? t + 1 : t - 1;

    if (ROW == 0) begin : g_vertical
      assign north_in_vector_data[t] = south_out_vector_data[ABOVE];
      assign north_in_vector_valid[t] = south_out_vector_valid[ABOVE];
      assign south_out_vector_credit[ABOVE] = north_in_vector_credit[t];
      assign south_in_vector_data[ABOVE] = north_out_vector_data[t];
      assign south_in_vector_valid[ABOVE] = north_out_vector_valid[t];
      assign north_out_vector_credit[t] = south_in_vector_credit[ABOVE];
      assign north_in_scalar_data[t] = south_out_scalar_data[ABOVE];
      assign north_in_scalar_valid[t] = south_out_scalar_valid[ABOVE];
      assign south_out_scalar_credit[ABOVE] = north_in_scalar_credit[t];
      assign south_in_scalar_data[ABOVE] = north_out_scalar_data[t];
      assign south_in_scalar_valid[ABOVE] = north_out_scalar_valid[t];
      assign north_out_scalar_credit[t] = south_in_scalar_credit[ABOVE];
    end else begin : g_north_edge
      assign north_in_vector_data[t] = '0;
      assign north_in_vector_valid[t] = 1'b0;
      assign north_out_vector_credit[t] = 1'b0;
      assign north_in_scalar_data[t] = '0;
      assign north_in_scalar_valid[t] = 1'b0;
      assign north_out_scalar_credit[t] = 1'b0;
    end

    if (COLUMN < COLUMNS - 1) begin : g_horizontal
      assign east_in_vector_data[t] = west_out_vector_data[EAST];
      assign east_in_vector_valid[t] = west_out_vector_valid[EAST];
      assign west_out_vector_credit[EAST] = east_in_vector_credit[t];
      assign west_in_vector_data[EAST] = east_out_vector_data[t];
      assign west_in_vector_valid[EAST] = east_out_vector_valid[t];
      assign east_out_vector_credit[t] = west_in_vector_credit[EAST];
      assign east_in_scalar_data[t] = west_out_scalar_data[EAST];
      assign east_in_scalar_valid[t] = west_out_scalar_valid[EAST];
      assign west_out_scalar_credit[EAST] = east_in_scalar_credit[t];
      assign west_in_scalar_data[EAST] = east_out_scalar_data[t];
      assign west_in_scalar_valid[EAST] = east_out_scalar_valid[t];
      assign east_out_scalar_credit[t] = west_in_scalar_credit[EAST];
    end else begin : g_east_edge
      assign east_in_vector_data[t] = '0;
      assign east_in_vector_valid[t] = 1'b0;
      assign east_out_vector_credit[t] = 1'b0;
      assign east_in_scalar_data[t] = '0;
      assign east_in_scalar_valid[t] = 1'b0;
      assign east_out_scalar_credit[t] = 1'b0;
    end

    if (COLUMN == 0) begin : g_west_edge
      assign west_in_vector_data[t] = '0;
      assign west_in_vector_valid[t] = 1'b0;
      assign west_out_vector_credit[t] = 1'b0;
      assign west_in_scalar_data[t] = '0;
      assign west_in_scalar_valid[t] = 1'b0;
      assign west_out_scalar_credit[t] = 1'b0;
    end
  end

  // edge adapters
  sw_ingress_adapter #(
    .WIDTH(VECTOR_WIDTH)
  ) u_ingress0_vector (
    .clk(clk),
    .reset(adapter_reset),
    .port_reset(fabric_reset),
    .in_data(ingress0_vector_data),
    .in_valid(ingress0_vector_valid),
    .in_ready(ingress0_vector_ready),
    .out_data(south_in_vector_data[0]),
    .out_valid(south_in_vector_valid[0]),
    .out_credit(south_in_vector_credit[0])
  );

  sw_ingress_adapter #(
    .WIDTH(SCALAR_WIDTH)
  ) u_ingress0_scalar (
    .clk(clk),
    .reset(adapter_reset),
    .port_reset(fabric_reset),
    .in_data(ingress0_scalar_data),
    .in_valid(ingress0_scalar_valid),
    .in_ready(ingress0_scalar_ready),
    .out_data(south_in_scalar_data[0]),
    .out_valid(south_in_scalar_valid[0]),
    .out_credit(south_in_scalar_credit[0])
  );

  sw_egress_adapter #(
    .WIDTH(VECTOR_WIDTH)
  ) u_egress0_vector (
    .clk(clk),
    .reset(adapter_reset),
    .port_reset(fabric_reset),
    .in_data(south_out_vector_data[0]),
    .in_valid(south_out_vector_valid[0]),
    .in_credit(south_out_vector_credit[0]),
    .out_data(egress0_vector_data),
    .out_valid(egress0_vector_valid),
    .out_ready(egress0_vector_ready)
  );

  sw_egress_adapter #(
    .WIDTH(SCALAR_WIDTH)
  ) u_egress0_scalar (
    .clk(clk),
    .reset(adapter_reset),
    .port_reset(fabric_reset),
    .in_data(south_out_scalar_data[0]),
    .in_valid(south_out_scalar_valid[0]),
    .in_credit(south_out_scalar_credit[0]),
    .out_data(egress0_scalar_data),
    .out_valid(egress0_scalar_valid),
    .out_ready(egress0_scalar_ready)
  );

  sw_ingress_adapter #(
    .WIDTH(VECTOR_WIDTH)
  ) u_ingress1_vector (
    .clk(clk),
    .reset(adapter_reset),
    .port_reset(fabric_reset),
    .in_data(ingress1_vector_data),
    .in_valid(ingress1_vector_valid),
    .in_ready(ingress1_vector_ready),
    .out_data(south_in_vector_data[1]),
    .out_valid(south_in_vector_valid[1]),
    .out_credit(south_in_vector_credit[1])
  );

  sw_ingress_adapter #(
    .WIDTH(SCALAR_WIDTH)
  ) u_ingress1_scalar (
    .clk(clk),
    .reset(adapter_reset),
    .port_reset(fabric_reset),
    .in_data(ingress1_scalar_data),
    .in_valid(ingress1_scalar_valid),
    .in_ready(ingress1_scalar_ready),
    .out_data(south_in_scalar_data[1]),
    .out_valid(south_in_scalar_valid[1]),
    .out_credit(south_in_scalar_credit[1])
  );

  sw_egress_adapter #(
    .WIDTH(VECTOR_WIDTH)
  ) u_egress1_vector (
    .clk(clk),
    .reset(adapter_reset),
    .port_reset(fabric_reset),
    .in_data(south_out_vector_data[1]),
    .in_valid(south_out_vector_valid[1]),
    .in_credit(south_out_vector_credit[1]),
    .out_data(egress1_vector_data),
    .out_valid(egress1_vector_valid),
    .out_ready(egress1_vector_ready)
  );

  sw_egress_adapter #(
    .WIDTH(SCALAR_WIDTH)
  ) u_egress1_scalar (
    .clk(clk),
    .reset(adapter_reset),
    .port_reset(fabric_reset),
    .in_data(south_out_scalar_data[1]),
    .in_valid(south_out_scalar_valid[1]),
    .in_credit(south_out_scalar_credit[1]),
    .out_data(egress1_scalar_data),
    .out_valid(egress1_scalar_valid),
    .out_ready(egress1_scalar_ready)
  );

  sw_ingress_adapter #(
    .WIDTH(VECTOR_WIDTH)
  ) u_ingress2_vector (
    .clk(clk),
    .reset(adapter_reset),
    .port_reset(fabric_reset),
    .in_data(ingress2_vector_data),
    .in_valid(ingress2_vector_valid),
    .in_ready(ingress2_vector_ready),
    .out_data(south_in_vector_data[2]),
    .out_valid(south_in_vector_valid[2]),
    .out_credit(south_in_vector_credit[2])
  );

  sw_ingress_adapter #(
    .WIDTH(SCALAR_WIDTH)
  ) u_ingress2_scalar (
    .clk(clk),
    .reset(adapter_reset),
    .port_reset(fabric_reset),
    .in_data(ingress2_scalar_data),
    .in_valid(ingress2_scalar_valid),
    .in_ready(ingress2_scalar_ready),
    .out_data(south_in_scalar_data[2]),
    .out_valid(south_in_scalar_valid[2]),
    .out_credit(south_in_scalar_credit[2])
  );

  sw_egress_adapter #(
    .WIDTH(VECTOR_WIDTH)
  ) u_egress2_vector (
    .clk(clk),
    .reset(adapter_reset),
    .port_reset(fabric_reset),
    .in_data(south_out_vector_data[2]),
    .in_valid(south_out_vector_valid[2]),
    .in_credit(south_out_vector_credit[2]),
    .out_data(egress2_vector_data),
    .out_valid(egress2_vector_valid),
    .out_ready(egress2_vector_ready)
  );

  sw_egress_adapter #(
    .WIDTH(SCALAR_WIDTH)
  ) u_egress2_scalar (
    .clk(clk),
    .reset(adapter_reset),
    .port_reset(fabric_reset),
    .in_data(south_out_scalar_data[2]),
    .in_valid(south_out_scalar_valid[2]),
    .in_credit(south_out_scalar_credit[2]),
    .out_data(egress2_scalar_data),
    .out_valid(egress2_scalar_valid),
    .out_ready(egress2_scalar_ready)
  );

  sw_ingress_adapter #(
    .WIDTH(VECTOR_WIDTH)
  ) u_ingress3_vector (
    .clk(clk),
    .reset(adapter_reset),
    .port_reset(fabric_reset),
    .in_data(ingress3_vector_data),
    .in_valid(ingress3_vector_valid),
    .in_ready(ingress3_vector_ready),
    .out_data(south_in_vector_data[3]),
    .out_valid(south_in_vector_valid[3]),
    .out_credit(south_in_vector_credit[3])
  );

  sw_ingress_adapter #(
    .WIDTH(SCALAR_WIDTH)
  ) u_ingress3_scalar (
    .clk(clk),
    .reset(adapter_reset),
    .port_reset(fabric_reset),
    .in_data(ingress3_scalar_data),
    .in_valid(ingress3_scalar_valid),
    .in_ready(ingress3_scalar_ready),
    .out_data(south_in_scalar_data[3]),
    .out_valid(south_in_scalar_valid[3]),
    .out_credit(south_in_scalar_credit[3])
  );

  sw_egress_adapter #(
    .WIDTH(VECTOR_WIDTH)
  ) u_egress3_vector (
    .clk(clk),
    .reset(adapter_reset),
    .port_reset(fabric_reset),
    .in_data(south_out_vector_data[3]),
    .in_valid(south_out_vector_valid[3]),
    .in_credit(south_out_vector_credit[3]),
    .out_data(egress3_vector_data),
    .out_valid(egress3_vector_valid),
    .out_ready(egress3_vector_ready)
  );

  sw_egress_adapter #(
    .WIDTH(SCALAR_WIDTH)
  ) u_egress3_scalar (
    .clk(clk),
    .reset(adapter_reset),
    .port_reset(fabric_reset),
    .in_data(south_out_scalar_data[3]),
    .in_valid(south_out_scalar_valid[3]),
    .in_credit(south_out_scalar_credit[3]),
    .out_data(egress3_scalar_data),
    .out_valid(egress3_scalar_valid),
    .out_ready(egress3_scalar_ready)
  );
  // tiles
  sw_tile u_tile0 (
    .clk(clk),
    .rst_n(!fabric_reset),
    .config_rst_n(!config_reset),
    .tile_id(3'd0),
    .north_in_vector_data(north_in_vector_data[0]),
    .north_in_vector_valid(north_in_vector_valid[0]),
    .north_in_vector_credit(north_in_vector_credit[0]),
    .north_out_vector_data(north_out_vector_data[0]),
    .north_out_vector_valid(north_out_vector_valid[0]),
    .north_out_vector_credit(north_out_vector_credit[0]),
    .north_in_scalar_data(north_in_scalar_data[0]),
    .north_in_scalar_valid(north_in_scalar_valid[0]),
    .north_in_scalar_credit(north_in_scalar_credit[0]),
    .north_out_scalar_data(north_out_scalar_data[0]),
    .north_out_scalar_valid(north_out_scalar_valid[0]),
    .north_out_scalar_credit(north_out_scalar_credit[0]),
    .east_in_vector_data(east_in_vector_data[0]),
    .east_in_vector_valid(east_in_vector_valid[0]),
    .east_in_vector_credit(east_in_vector_credit[0]),
    .east_out_vector_data(east_out_vector_data[0]),
    .east_out_vector_valid(east_out_vector_valid[0]),
    .east_out_vector_credit(east_out_vector_credit[0]),
    .east_in_scalar_data(east_in_scalar_data[0]),
    .east_in_scalar_valid(east_in_scalar_valid[0]),
    .east_in_scalar_credit(east_in_scalar_credit[0]),
    .east_out_scalar_data(east_out_scalar_data[0]),
    .east_out_scalar_valid(east_out_scalar_valid[0]),
    .east_out_scalar_credit(east_out_scalar_credit[0]),
    .south_in_vector_data(south_in_vector_data[0]),
    .south_in_vector_valid(south_in_vector_valid[0]),
    .south_in_vector_credit(south_in_vector_credit[0]),
    .south_out_vector_data(south_out_vector_data[0]),
    .south_out_vector_valid(south_out_vector_valid[0]),
    .south_out_vector_credit(south_out_vector_credit[0]),
    .south_in_scalar_data(south_in_scalar_data[0]),
    .south_in_scalar_valid(south_in_scalar_valid[0]),
    .south_in_scalar_credit(south_in_scalar_credit[0]),
    .south_out_scalar_data(south_out_scalar_data[0]),
    .south_out_scalar_valid(south_out_scalar_valid[0]),
    .south_out_scalar_credit(south_out_scalar_credit[0]),
    .west_in_vector_data(west_in_vector_data[0]),
    .west_in_vector_valid(west_in_vector_valid[0]),
    .west_in_vector_credit(west_in_vector_credit[0]),
    .west_out_vector_data(west_out_vector_data[0]),
    .west_out_vector_valid(west_out_vector_valid[0]),
    .west_out_vector_credit(west_out_vector_credit[0]),
    .west_in_scalar_data(west_in_scalar_data[0]),
    .west_in_scalar_valid(west_in_scalar_valid[0]),
    .west_in_scalar_credit(west_in_scalar_credit[0]),
    .west_out_scalar_data(west_out_scalar_data[0]),
    .west_out_scalar_valid(west_out_scalar_valid[0]),
    .west_out_scalar_credit(west_out_scalar_credit[0]),
    .config_in_valid(ring_valid[0]),
    .config_in_write(ring_write[0]),
    .config_in_tile(ring_tile[0]),
    .config_in_address(ring_address[0]),
    .config_in_data(ring_data[0]),
    .config_in_error(ring_error[0]),
    .config_out_valid(ring_valid[1]),
    .config_out_write(ring_write[1]),
    .config_out_tile(ring_tile[1]),
    .config_out_address(ring_address[1]),
    .config_out_data(ring_data[1]),
    .config_out_error(ring_error[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:0]),
    .scan_out(scan_out[15:0])
  );

  sw_tile u_tile1 (
    .clk(clk),
    .rst_n(!fabric_reset),
    .config_rst_n(!config_reset),
    .tile_id(3'd1),
    .north_in_vector_data(north_in_vector_data[1]),
    .north_in_vector_valid(north_in_vector_valid[1]),
    .north_in_vector_credit(north_in_vector_credit[1]),
    .north_out_vector_data(north_out_vector_data[1]),
    .north_out_vector_valid(north_out_vector_valid[1]),
    .north_out_vector_credit(north_out_vector_credit[1]),
    .north_in_scalar_data(north_in_scalar_data[1]),
    .north_in_scalar_valid(north_in_scalar_valid[1]),
    .north_in_scalar_credit(north_in_scalar_credit[1]),
    .north_out_scalar_data(north_out_scalar_data[1]),
    .north_out_scalar_valid(north_out_scalar_valid[1]),
    .north_out_scalar_credit(north_out_scalar_credit[1]),
    .east_in_vector_data(east_in_vector_data[1]),
    .east_in_vector_valid(east_in_vector_valid[1]),
    .east_in_vector_credit(east_in_vector_credit[1]),
    .east_out_vector_data(east_out_vector_data[1]),
    .east_out_vector_valid(east_out_vector_valid[1]),
    .east_out_vector_credit(east_out_vector_credit[1]),
    .east_in_scalar_data(east_in_scalar_data[1]),
    .east_in_scalar_valid(east_in_scalar_valid[1]),
    .east_in_scalar_credit(east_in_scalar_credit[1]),
    .east_out_scalar_data(east_out_scalar_data[1]),
    .east_out_scalar_valid(east_out_scalar_valid[1]),
    .east_out_scalar_credit(east_out_scalar_credit[1]),
    .south_in_vector_data(south_in_vector_data[1]),
    .south_in_vector_valid(south_in_vector_valid[1]),
    .south_in_vector_credit(south_in_vector_credit[1]),
    .south_out_vector_data(south_out_vector_data[1]),
    .south_out_vector_valid(south_out_vector_valid[1]),
    .south_out_vector_credit(south_out_vector_credit[1]),
    .south_in_scalar_data(south_in_scalar_data[1]),
    .south_in_scalar_valid(south_in_scalar_valid[1]),
    .south_in_scalar_credit(south_in_scalar_credit[1]),
    .south_out_scalar_data(south_out_scalar_data[1]),
    .south_out_scalar_valid(south_out_scalar_valid[1]),
    .south_out_scalar_credit(south_out_scalar_credit[1]),
    .west_in_vector_data(west_in_vector_data[1]),
    .west_in_vector_valid(west_in_vector_valid[1]),
    .west_in_vector_credit(west_in_vector_credit[1]),
    .west_out_vector_data(west_out_vector_data[1]),
    .west_out_vector_valid(west_out_vector_valid[1]),
    .west_out_vector_credit(west_out_vector_credit[1]),
    .west_in_scalar_data(west_in_scalar_data[1]),
    .west_in_scalar_valid(west_in_scalar_valid[1]),
    .west_in_scalar_credit(west_in_scalar_credit[1]),
    .west_out_scalar_data(west_out_scalar_data[1]),
    .west_out_scalar_valid(west_out_scalar_valid[1]),
    .west_out_scalar_credit(west_out_scalar_credit[1]),
    .config_in_valid(ring_valid[1]),
    .config_in_write(ring_write[1]),
    .config_in_tile(ring_tile[1]),
    .config_in_address(ring_address[1]),
    .config_in_data(ring_data[1]),
    .config_in_error(ring_error[1]),
    .config_out_valid(ring_valid[2]),
    .config_out_write(ring_write[2]),
    .config_out_tile(ring_tile[2]),
    .config_out_address(ring_address[2]),
    .config_out_data(ring_data[2]),
    .config_out_error(ring_error[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:16]),
    .scan_out(scan_out[31:16])
  );

  sw_tile u_tile2 (
    .clk(clk),
    .rst_n(!fabric_reset),
    .config_rst_n(!config_reset),
    .tile_id(3'd2),
    .north_in_vector_data(north_in_vector_data[2]),
    .north_in_vector_valid(north_in_vector_valid[2]),
    .north_in_vector_credit(north_in_vector_credit[2]),
    .north_out_vector_data(north_out_vector_data[2]),
    .north_out_vector_valid(north_out_vector_valid[2]),
    .north_out_vector_credit(north_out_vector_credit[2]),
    .north_in_scalar_data(north_in_scalar_data[2]),
    .north_in_scalar_valid(north_in_scalar_valid[2]),
    .north_in_scalar_credit(north_in_scalar_credit[2]),
    .north_out_scalar_data(north_out_scalar_data[2]),
    .north_out_scalar_valid(north_out_scalar_valid[2]),
    .north_out_scalar_credit(north_out_scalar_credit[2]),
    .east_in_vector_data(east_in_vector_data[2]),
    .east_in_vector_valid(east_in_vector_valid[2]),
    .east_in_vector_credit(east_in_vector_credit[2]),
    .east_out_vector_data(east_out_vector_data[2]),
    .east_out_vector_valid(east_out_vector_valid[2]),
    .east_out_vector_credit(east_out_vector_credit[2]),
    .east_in_scalar_data(east_in_scalar_data[2]),
    .east_in_scalar_valid(east_in_scalar_valid[2]),
    .east_in_scalar_credit(east_in_scalar_credit[2]),
    .east_out_scalar_data(east_out_scalar_data[2]),
    .east_out_scalar_valid(east_out_scalar_valid[2]),
    .east_out_scalar_credit(east_out_scalar_credit[2]),
    .south_in_vector_data(south_in_vector_data[2]),
    .south_in_vector_valid(south_in_vector_valid[2]),
    .south_in_vector_credit(south_in_vector_credit[2]),
    .south_out_vector_data(south_out_vector_data[2]),
    .south_out_vector_valid(south_out_vector_valid[2]),
    .south_out_vector_credit(south_out_vector_credit[2]),
    .south_in_scalar_data(south_in_scalar_data[2]),
    .south_in_scalar_valid(south_in_scalar_valid[2]),
    .south_in_scalar_credit(south_in_scalar_credit[2]),
    .south_out_scalar_data(south_out_scalar_data[2]),
    .south_out_scalar_valid(south_out_scalar_valid[2]),
    .south_out_scalar_credit(south_out_scalar_credit[2]),
    .west_in_vector_data(west_in_vector_data[2]),
    .west_in_vector_valid(west_in_vector_valid[2]),
    .west_in_vector_credit(west_in_vector_credit[2]),
    .west_out_vector_data(west_out_vector_data[2]),
    .west_out_vector_valid(west_out_vector_valid[2]),
    .west_out_vector_credit(west_out_vector_credit[2]),
    .west_in_scalar_data(west_in_scalar_data[2]),
    .west_in_scalar_valid(west_in_scalar_valid[2]),
    .west_in_scalar_credit(west_in_scalar_credit[2]),
    .west_out_scalar_data(west_out_scalar_data[2]),
    .west_out_scalar_valid(west_out_scalar_valid[2]),
    .west_out_scalar_credit(west_out_scalar_credit[2]),
    .config_in_valid(ring_valid[2]),
    .config_in_write(ring_write[2]),
    .config_in_tile(ring_tile[2]),
    .config_in_address(ring_address[2]),
    .config_in_data(ring_data[2]),
    .config_in_error(ring_error[2]),
    .config_out_valid(ring_valid[3]),
    .config_out_write(ring_write[3]),
    .config_out_tile(ring_tile[3]),
    .config_out_address(ring_address[3]),
    .config_out_data(ring_data[3]),
    .config_out_error(ring_error[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[47:32]),
    .scan_out(scan_out[47:32])
  );

  sw_tile u_tile3 (
    .clk(clk),
    .rst_n(!fabric_reset),
    .config_rst_n(!config_reset),
    .tile_id(3'd3),
    .north_in_vector_data(north_in_vector_data[3]),
    .north_in_vector_valid(north_in_vector_valid[3]),
    .north_in_vector_credit(north_in_vector_credit[3]),
    .north_out_vector_data(north_out_vector_data[3]),
    .north_out_vector_valid(north_out_vector_valid[3]),
    .north_out_vector_credit(north_out_vector_credit[3]),
    .north_in_scalar_data(north_in_scalar_data[3]),
    .north_in_scalar_valid(north_in_scalar_valid[3]),
    .north_in_scalar_credit(north_in_scalar_credit[3]),
    .north_out_scalar_data(north_out_scalar_data[3]),
    .north_out_scalar_valid(north_out_scalar_valid[3]),
    .north_out_scalar_credit(north_out_scalar_credit[3]),
    .east_in_vector_data(east_in_vector_data[3]),
    .east_in_vector_valid(east_in_vector_valid[3]),
    .east_in_vector_credit(east_in_vector_credit[3]),
    .east_out_vector_data(east_out_vector_data[3]),
    .east_out_vector_valid(east_out_vector_valid[3]),
    .east_out_vector_credit(east_out_vector_credit[3]),
    .east_in_scalar_data(east_in_scalar_data[3]),
    .east_in_scalar_valid(east_in_scalar_valid[3]),
    .east_in_scalar_credit(east_in_scalar_credit[3]),
    .east_out_scalar_data(east_out_scalar_data[3]),
    .east_out_scalar_valid(east_out_scalar_valid[3]),
    .east_out_scalar_credit(east_out_scalar_credit[3]),
    .south_in_vector_data(south_in_vector_data[3]),
    .south_in_vector_valid(south_in_vector_valid[3]),
    .south_in_vector_credit(south_in_vector_credit[3]),
    .south_out_vector_data(south_out_vector_data[3]),
    .south_out_vector_valid(south_out_vector_valid[3]),
    .south_out_vector_credit(south_out_vector_credit[3]),
    .south_in_scalar_data(south_in_scalar_data[3]),
    .south_in_scalar_valid(south_in_scalar_valid[3]),
    .south_in_scalar_credit(south_in_scalar_credit[3]),
    .south_out_scalar_data(south_out_scalar_data[3]),
    .south_out_scalar_valid(south_out_scalar_valid[3]),
    .south_out_scalar_credit(south_out_scalar_credit[3]),
    .west_in_vector_data(west_in_vector_data[3]),
    .west_in_vector_valid(west_in_vector_valid[3]),
    .west_in_vector_credit(west_in_vector_credit[3]),
    .west_out_vector_data(west_out_vector_data[3]),
    .west_out_vector_valid(west_out_vector_valid[3]),
    .west_out_vector_credit(west_out_vector_credit[3]),
    .west_in_scalar_data(west_in_scalar_data[3]),
    .west_in_scalar_valid(west_in_scalar_valid[3]),
    .west_in_scalar_credit(west_in_scalar_credit[3]),
    .west_out_scalar_data(west_out_scalar_data[3]),
    .west_out_scalar_valid(west_out_scalar_valid[3]),
    .west_out_scalar_credit(west_out_scalar_credit[3]),
    .config_in_valid(ring_valid[3]),
    .config_in_write(ring_write[3]),
    .config_in_tile(ring_tile[3]),
    .config_in_address(ring_address[3]),
    .config_in_data(ring_data[3]),
    .config_in_error(ring_error[3]),
    .config_out_valid(ring_valid[4]),
    .config_out_write(ring_write[4]),
    .config_out_tile(ring_tile[4]),
    .config_out_address(ring_address[4]),
    .config_out_data(ring_data[4]),
    .config_out_error(ring_error[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[63:48]),
    .scan_out(scan_out[63:48])
  );

  sw_tile u_tile4 (
    .clk(clk),
    .rst_n(!fabric_reset),
    .config_rst_n(!config_reset),
    .tile_id(3'd4),
    .north_in_vector_data(north_in_vector_data[4]),
    .north_in_vector_valid(north_in_vector_valid[4]),
    .north_in_vector_credit(north_in_vector_credit[4]),
    .north_out_vector_data(north_out_vector_data[4]),
    .north_out_vector_valid(north_out_vector_valid[4]),
    .north_out_vector_credit(north_out_vector_credit[4]),
    .north_in_scalar_data(north_in_scalar_data[4]),
    .north_in_scalar_valid(north_in_scalar_valid[4]),
    .north_in_scalar_credit(north_in_scalar_credit[4]),
    .north_out_scalar_data(north_out_scalar_data[4]),
    .north_out_scalar_valid(north_out_scalar_valid[4]),
    .north_out_scalar_credit(north_out_scalar_credit[4]),
    .east_in_vector_data(east_in_vector_data[4]),
    .east_in_vector_valid(east_in_vector_valid[4]),
    .east_in_vector_credit(east_in_vector_credit[4]),
    .east_out_vector_data(east_out_vector_data[4]),
    .east_out_vector_valid(east_out_vector_valid[4]),
    .east_out_vector_credit(east_out_vector_credit[4]),
    .east_in_scalar_data(east_in_scalar_data[4]),
    .east_in_scalar_valid(east_in_scalar_valid[4]),
    .east_in_scalar_credit(east_in_scalar_credit[4]),
    .east_out_scalar_data(east_out_scalar_data[4]),
    .east_out_scalar_valid(east_out_scalar_valid[4]),
    .east_out_scalar_credit(east_out_scalar_credit[4]),
    .south_in_vector_data(south_in_vector_data[4]),
    .south_in_vector_valid(south_in_vector_valid[4]),
    .south_in_vector_credit(south_in_vector_credit[4]),
    .south_out_vector_data(south_out_vector_data[4]),
    .south_out_vector_valid(south_out_vector_valid[4]),
    .south_out_vector_credit(south_out_vector_credit[4]),
    .south_in_scalar_data(south_in_scalar_data[4]),
    .south_in_scalar_valid(south_in_scalar_valid[4]),
    .south_in_scalar_credit(south_in_scalar_credit[4]),
    .south_out_scalar_data(south_out_scalar_data[4]),
    .south_out_scalar_valid(south_out_scalar_valid[4]),
    .south_out_scalar_credit(south_out_scalar_credit[4]),
    .west_in_vector_data(west_in_vector_data[4]),
    .west_in_vector_valid(west_in_vector_valid[4]),
    .west_in_vector_credit(west_in_vector_credit[4]),
    .west_out_vector_data(west_out_vector_data[4]),
    .west_out_vector_valid(west_out_vector_valid[4]),
    .west_out_vector_credit(west_out_vector_credit[4]),
    .west_in_scalar_data(west_in_scalar_data[4]),
    .west_in_scalar_valid(west_in_scalar_valid[4]),
    .west_in_scalar_credit(west_in_scalar_credit[4]),
    .west_out_scalar_data(west_out_scalar_data[4]),
    .west_out_scalar_valid(west_out_scalar_valid[4]),
    .west_out_scalar_credit(west_out_scalar_credit[4]),
    .config_in_valid(ring_valid[4]),
    .config_in_write(ring_write[4]),
    .config_in_tile(ring_tile[4]),
    .config_in_address(ring_address[4]),
    .config_in_data(ring_data[4]),
    .config_in_error(ring_error[4]),
    .config_out_valid(ring_valid[5]),
    .config_out_write(ring_write[5]),
    .config_out_tile(ring_tile[5]),
    .config_out_address(ring_address[5]),
    .config_out_data(ring_data[5]),
    .config_out_error(ring_error[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[79:64]),
    .scan_out(scan_out[79:64])
  );

  sw_tile u_tile5 (
    .clk(clk),
    .rst_n(!fabric_reset),
    .config_rst_n(!config_reset),
    .tile_id(3'd5),
    .north_in_vector_data(north_in_vector_data[5]),
    .north_in_vector_valid(north_in_vector_valid[5]),
    .north_in_vector_credit(north_in_vector_credit[5]),
    .north_out_vector_data(north_out_vector_data[5]),
    .north_out_vector_valid(north_out_vector_valid[5]),
    .north_out_vector_credit(north_out_vector_credit[5]),
    .north_in_scalar_data(north_in_scalar_data[5]),
    .north_in_scalar_valid(north_in_scalar_valid[5]),
    .north_in_scalar_credit(north_in_scalar_credit[5]),
    .north_out_scalar_data(north_out_scalar_data[5]),
    .north_out_scalar_valid(north_out_scalar_valid[5]),
    .north_out_scalar_credit(north_out_scalar_credit[5]),
    .east_in_vector_data(east_in_vector_data[5]),
    .east_in_vector_valid(east_in_vector_valid[5]),
    .east_in_vector_credit(east_in_vector_credit[5]),
    .east_out_vector_data(east_out_vector_data[5]),
    .east_out_vector_valid(east_out_vector_valid[5]),
    .east_out_vector_credit(east_out_vector_credit[5]),
    .east_in_scalar_data(east_in_scalar_data[5]),
    .east_in_scalar_valid(east_in_scalar_valid[5]),
    .east_in_scalar_credit(east_in_scalar_credit[5]),
    .east_out_scalar_data(east_out_scalar_data[5]),
    .east_out_scalar_valid(east_out_scalar_valid[5]),
    .east_out_scalar_credit(east_out_scalar_credit[5]),
    .south_in_vector_data(south_in_vector_data[5]),
    .south_in_vector_valid(south_in_vector_valid[5]),
    .south_in_vector_credit(south_in_vector_credit[5]),
    .south_out_vector_data(south_out_vector_data[5]),
    .south_out_vector_valid(south_out_vector_valid[5]),
    .south_out_vector_credit(south_out_vector_credit[5]),
    .south_in_scalar_data(south_in_scalar_data[5]),
    .south_in_scalar_valid(south_in_scalar_valid[5]),
    .south_in_scalar_credit(south_in_scalar_credit[5]),
    .south_out_scalar_data(south_out_scalar_data[5]),
    .south_out_scalar_valid(south_out_scalar_valid[5]),
    .south_out_scalar_credit(south_out_scalar_credit[5]),
    .west_in_vector_data(west_in_vector_data[5]),
    .west_in_vector_valid(west_in_vector_valid[5]),
    .west_in_vector_credit(west_in_vector_credit[5]),
    .west_out_vector_data(west_out_vector_data[5]),
    .west_out_vector_valid(west_out_vector_valid[5]),
    .west_out_vector_credit(west_out_vector_credit[5]),
    .west_in_scalar_data(west_in_scalar_data[5]),
    .west_in_scalar_valid(west_in_scalar_valid[5]),
    .west_in_scalar_credit(west_in_scalar_credit[5]),
    .west_out_scalar_data(west_out_scalar_data[5]),
    .west_out_scalar_valid(west_out_scalar_valid[5]),
    .west_out_scalar_credit(west_out_scalar_credit[5]),
    .config_in_valid(ring_valid[5]),
    .config_in_write(ring_write[5]),
    .config_in_tile(ring_tile[5]),
    .config_in_address(ring_address[5]),
    .config_in_data(ring_data[5]),
    .config_in_error(ring_error[5]),
    .config_out_valid(ring_valid[6]),
    .config_out_write(ring_write[6]),
    .config_out_tile(ring_tile[6]),
    .config_out_address(ring_address[6]),
    .config_out_data(ring_data[6]),
    .config_out_error(ring_error[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[95:80]),
    .scan_out(scan_out[95:80])
  );

  sw_tile u_tile6 (
    .clk(clk),
    .rst_n(!fabric_reset),
    .config_rst_n(!config_reset),
    .tile_id(3'd6),
    .north_in_vector_data(north_in_vector_data[6]),
    .north_in_vector_valid(north_in_vector_valid[6]),
    .north_in_vector_credit(north_in_vector_credit[6]),
    .north_out_vector_data(north_out_vector_data[6]),
    .north_out_vector_valid(north_out_vector_valid[6]),
    .north_out_vector_credit(north_out_vector_credit[6]),
    .north_in_scalar_data(north_in_scalar_data[6]),
    .north_in_scalar_valid(north_in_scalar_valid[6]),
    .north_in_scalar_credit(north_in_scalar_credit[6]),
    .north_out_scalar_data(north_out_scalar_data[6]),
    .north_out_scalar_valid(north_out_scalar_valid[6]),
    .north_out_scalar_credit(north_out_scalar_credit[6]),
    .east_in_vector_data(east_in_vector_data[6]),
    .east_in_vector_valid(east_in_vector_valid[6]),
    .east_in_vector_credit(east_in_vector_credit[6]),
    .east_out_vector_data(east_out_vector_data[6]),
    .east_out_vector_valid(east_out_vector_valid[6]),
    .east_out_vector_credit(east_out_vector_credit[6]),
    .east_in_scalar_data(east_in_scalar_data[6]),
    .east_in_scalar_valid(east_in_scalar_valid[6]),
    .east_in_scalar_credit(east_in_scalar_credit[6]),
    .east_out_scalar_data(east_out_scalar_data[6]),
    .east_out_scalar_valid(east_out_scalar_valid[6]),
    .east_out_scalar_credit(east_out_scalar_credit[6]),
    .south_in_vector_data(south_in_vector_data[6]),
    .south_in_vector_valid(south_in_vector_valid[6]),
    .south_in_vector_credit(south_in_vector_credit[6]),
    .south_out_vector_data(south_out_vector_data[6]),
    .south_out_vector_valid(south_out_vector_valid[6]),
    .south_out_vector_credit(south_out_vector_credit[6]),
    .south_in_scalar_data(south_in_scalar_data[6]),
    .south_in_scalar_valid(south_in_scalar_valid[6]),
    .south_in_scalar_credit(south_in_scalar_credit[6]),
    .south_out_scalar_data(south_out_scalar_data[6]),
    .south_out_scalar_valid(south_out_scalar_valid[6]),
    .south_out_scalar_credit(south_out_scalar_credit[6]),
    .west_in_vector_data(west_in_vector_data[6]),
    .west_in_vector_valid(west_in_vector_valid[6]),
    .west_in_vector_credit(west_in_vector_credit[6]),
    .west_out_vector_data(west_out_vector_data[6]),
    .west_out_vector_valid(west_out_vector_valid[6]),
    .west_out_vector_credit(west_out_vector_credit[6]),
    .west_in_scalar_data(west_in_scalar_data[6]),
    .west_in_scalar_valid(west_in_scalar_valid[6]),
    .west_in_scalar_credit(west_in_scalar_credit[6]),
    .west_out_scalar_data(west_out_scalar_data[6]),
    .west_out_scalar_valid(west_out_scalar_valid[6]),
    .west_out_scalar_credit(west_out_scalar_credit[6]),
    .config_in_valid(ring_valid[6]),
    .config_in_write(ring_write[6]),
    .config_in_tile(ring_tile[6]),
    .config_in_address(ring_address[6]),
    .config_in_data(ring_data[6]),
    .config_in_error(ring_error[6]),
    .config_out_valid(ring_valid[7]),
    .config_out_write(ring_write[7]),
    .config_out_tile(ring_tile[7]),
    .config_out_address(ring_address[7]),
    .config_out_data(ring_data[7]),
    .config_out_error(ring_error[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[111:96]),
    .scan_out(scan_out[111:96])
  );

  sw_tile u_tile7 (
    .clk(clk),
    .rst_n(!fabric_reset),
    .config_rst_n(!config_reset),
    .tile_id(3'd7),
    .north_in_vector_data(north_in_vector_data[7]),
    .north_in_vector_valid(north_in_vector_valid[7]),
    .north_in_vector_credit(north_in_vector_credit[7]),
    .north_out_vector_data(north_out_vector_data[7]),
    .north_out_vector_valid(north_out_vector_valid[7]),
    .north_out_vector_credit(north_out_vector_credit[7]),
    .north_in_scalar_data(north_in_scalar_data[7]),
    .north_in_scalar_valid(north_in_scalar_valid[7]),
    .north_in_scalar_credit(north_in_scalar_credit[7]),
    .north_out_scalar_data(north_out_scalar_data[7]),
    .north_out_scalar_valid(north_out_scalar_valid[7]),
    .north_out_scalar_credit(north_out_scalar_credit[7]),
    .east_in_vector_data(east_in_vector_data[7]),
    .east_in_vector_valid(east_in_vector_valid[7]),
    .east_in_vector_credit(east_in_vector_credit[7]),
    .east_out_vector_data(east_out_vector_data[7]),
    .east_out_vector_valid(east_out_vector_valid[7]),
    .east_out_vector_credit(east_out_vector_credit[7]),
    .east_in_scalar_data(east_in_scalar_data[7]),
    .east_in_scalar_valid(east_in_scalar_valid[7]),
    .east_in_scalar_credit(east_in_scalar_credit[7]),
    .east_out_scalar_data(east_out_scalar_data[7]),
    .east_out_scalar_valid(east_out_scalar_valid[7]),
    .east_out_scalar_credit(east_out_scalar_credit[7]),
    .south_in_vector_data(south_in_vector_data[7]),
    .south_in_vector_valid(south_in_vector_valid[7]),
    .south_in_vector_credit(south_in_vector_credit[7]),
    .south_out_vector_data(south_out_vector_data[7]),
    .south_out_vector_valid(south_out_vector_valid[7]),
    .south_out_vector_credit(south_out_vector_credit[7]),
    .south_in_scalar_data(south_in_scalar_data[7]),
    .south_in_scalar_valid(south_in_scalar_valid[7]),
    .south_in_scalar_credit(south_in_scalar_credit[7]),
    .south_out_scalar_data(south_out_scalar_data[7]),
    .south_out_scalar_valid(south_out_scalar_valid[7]),
    .south_out_scalar_credit(south_out_scalar_credit[7]),
    .west_in_vector_data(west_in_vector_data[7]),
    .west_in_vector_valid(west_in_vector_valid[7]),
    .west_in_vector_credit(west_in_vector_credit[7]),
    .west_out_vector_data(west_out_vector_data[7]),
    .west_out_vector_valid(west_out_vector_valid[7]),
    .west_out_vector_credit(west_out_vector_credit[7]),
    .west_in_scalar_data(west_in_scalar_data[7]),
    .west_in_scalar_valid(west_in_scalar_valid[7]),
    .west_in_scalar_credit(west_in_scalar_credit[7]),
    .west_out_scalar_data(west_out_scalar_data[7]),
    .west_out_scalar_valid(west_out_scalar_valid[7]),
    .west_out_scalar_credit(west_out_scalar_credit[7]),
    .config_in_valid(ring_valid[7]),
    .config_in_write(ring_write[7]),
    .config_in_tile(ring_tile[7]),
    .config_in_address(ring_address[7]),
    .config_in_data(ring_data[7]),
    .config_in_error(ring_error[7]),
    .config_out_valid(ring_valid[8]),
    .config_out_write(ring_write[8]),
    .config_out_tile(ring_tile[8]),
    .config_out_address(ring_address[8]),
    .config_out_data(ring_data[8]),
    .config_out_error(ring_error[8]),
    .scan_en(scan_en),
    .scan_in(scan_in[127:112]),
    .scan_out(scan_out[127:112])
  );

endmodule
