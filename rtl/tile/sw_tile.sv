module sw_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         config_rst_n,
  input  logic [2:0]   tile_id,

  input  logic [127:0] north_in_vector_data,
  input  logic         north_in_vector_valid,
  output logic         north_in_vector_credit,
  output logic [127:0] north_out_vector_data,
  output logic         north_out_vector_valid,
  input  logic         north_out_vector_credit,
  input  logic [31:0]  north_in_scalar_data,
  input  logic         north_in_scalar_valid,
  output logic         north_in_scalar_credit,
  output logic [31:0]  north_out_scalar_data,
  output logic         north_out_scalar_valid,
  input  logic         north_out_scalar_credit,

  input  logic [127:0] east_in_vector_data,
  input  logic         east_in_vector_valid,
  output logic         east_in_vector_credit,
  output logic [127:0] east_out_vector_data,
  output logic         east_out_vector_valid,
  input  logic         east_out_vector_credit,
  input  logic [31:0]  east_in_scalar_data,
  input  logic         east_in_scalar_valid,
  output logic         east_in_scalar_credit,
  output logic [31:0]  east_out_scalar_data,
  output logic         east_out_scalar_valid,
  input  logic         east_out_scalar_credit,

  input  logic [127:0] south_in_vector_data,
  input  logic         south_in_vector_valid,
  output logic         south_in_vector_credit,
  output logic [127:0] south_out_vector_data,
  output logic         south_out_vector_valid,
  input  logic         south_out_vector_credit,
  input  logic [31:0]  south_in_scalar_data,
  input  logic         south_in_scalar_valid,
  output logic         south_in_scalar_credit,
  output logic [31:0]  south_out_scalar_data,
  output logic         south_out_scalar_valid,
  input  logic         south_out_scalar_credit,

  input  logic [127:0] west_in_vector_data,
  input  logic         west_in_vector_valid,
  output logic         west_in_vector_credit,
  output logic [127:0] west_out_vector_data,
  output logic         west_out_vector_valid,
  input  logic         west_out_vector_credit,
  input  logic [31:0]  west_in_scalar_data,
  input  logic         west_in_scalar_valid,
  output logic         west_in_scalar_credit,
  output logic [31:0]  west_out_scalar_data,
  output logic         west_out_scalar_valid,
  input  logic         west_out_scalar_credit,

  input  logic         config_in_valid,
  input  logic         config_in_write,
  input  logic [2:0]   config_in_tile,
  input  logic [5:0]   config_in_address,
  input  logic [31:0]  config_in_data,
  input  logic         config_in_error,
  output logic         config_out_valid,
  output logic         config_out_write,
  output logic [2:0]   config_out_tile,
  output logic [5:0]   config_out_address,
  output logic [31:0]  config_out_data,
  output logic         config_out_error,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int PORTS = sw_pkg::PORTS;

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // reset stages
  logic fabric_reset;
  logic config_reset;

  always_ff @(posedge clk) begin
    fabric_reset <= !rst_n;
    config_reset <= !config_rst_n;
  end

  // configuration
  logic [PORTS-1:0][2:0] vector_route;
  logic [PORTS-1:0][2:0] scalar_route;
  sw_pkg::program_t write_program;
  sw_pkg::program_t read_program;
  logic write_run;
  logic read_run;
  logic fill_enable;
  logic token_enable;
  logic read_on_start;
  logic [15:0] write_budget;
  logic [15:0] read_budget;
  logic config_start;
  logic config_clear;
  logic config_clear_start;

  // buffer status
  logic [1:0] fill_count;
  logic [15:0] write_pass_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] read_pass_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic write_done;
  logic read_done;
  logic [3:0] pending_count;

  sw_tile_config u_config (
    .clk(clk),
    .config_reset(config_reset),
    .fabric_reset(fabric_reset),
    .tile_id(tile_id),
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
    .vector_route(vector_route),
    .scalar_route(scalar_route),
    .write_program(write_program),
    .read_program(read_program),
    .write_run(write_run),
    .read_run(read_run),
    .fill_enable(fill_enable),
    .token_enable(token_enable),
    .read_on_start(read_on_start),
    .write_budget(write_budget),
    .read_budget(read_budget),
    .config_start(config_start),
    .config_clear(config_clear),
    .config_clear_start(config_clear_start),
    .fill_count(fill_count),
    .pending_count(pending_count),
    .write_done(write_done),
    .read_done(read_done),
    .write_pass_count(write_pass_count[7:0]),
    .read_pass_count(read_pass_count[7:0])
  );

  // vector network
  logic [127:0] local_read_data;
  logic local_read_valid;
  logic local_read_credit;
  logic [127:0] local_write_data;
  logic local_write_valid;
  logic local_write_credit;

  sw_switch #(
    .WIDTH(sw_pkg::VECTOR_WIDTH),
    .LOCAL_DEPTH(sw_pkg::LOCAL_DEPTH)
  ) u_vector_switch (
    .clk(clk),
    .reset(fabric_reset),
    .route(vector_route),
    .in_data({local_read_data, west_in_vector_data, south_in_vector_data, east_in_vector_data, north_in_vector_data}),
    .in_valid({local_read_valid, west_in_vector_valid, south_in_vector_valid, east_in_vector_valid, north_in_vector_valid}),
    .in_credit({local_read_credit, west_in_vector_credit, south_in_vector_credit, east_in_vector_credit, north_in_vector_credit}),
    .out_data({local_write_data, west_out_vector_data, south_out_vector_data, east_out_vector_data, north_out_vector_data}),
    .out_valid({local_write_valid, west_out_vector_valid, south_out_vector_valid, east_out_vector_valid, north_out_vector_valid}),
    .out_credit({local_write_credit, west_out_vector_credit, south_out_vector_credit, east_out_vector_credit, north_out_vector_credit})
  );

  // scalar network
  logic [31:0] token_data;
  logic token_valid;
  logic token_credit;
  logic [31:0] start_data;
  logic start_valid;
  logic start_credit;

  sw_switch #(
    .WIDTH(sw_pkg::SCALAR_WIDTH),
    .LOCAL_DEPTH(sw_pkg::INPUT_DEPTH)
  ) u_scalar_switch (
    .clk(clk),
    .reset(fabric_reset),
    .route(scalar_route),
    .in_data({token_data, west_in_scalar_data, south_in_scalar_data, east_in_scalar_data, north_in_scalar_data}),
    .in_valid({token_valid, west_in_scalar_valid, south_in_scalar_valid, east_in_scalar_valid, north_in_scalar_valid}),
    .in_credit({token_credit, west_in_scalar_credit, south_in_scalar_credit, east_in_scalar_credit, north_in_scalar_credit}),
    .out_data({start_data, west_out_scalar_data, south_out_scalar_data, east_out_scalar_data, north_out_scalar_data}),
    .out_valid({start_valid, west_out_scalar_valid, south_out_scalar_valid, east_out_scalar_valid, north_out_scalar_valid}),
    .out_credit({start_credit, west_out_scalar_credit, south_out_scalar_credit, east_out_scalar_credit, north_out_scalar_credit})
  );

  // starts and completion tokens
  logic start_pending;
  logic start_take;
  logic write_pass_allow;
  logic write_pass_end;

  sw_scalar_local u_scalar_local (
    .clk(clk),
    .reset(fabric_reset),
    .start_in_data(start_data),
    .start_in_valid(start_valid),
    .start_in_credit(start_credit),
    .token_out_data(token_data),
    .token_out_valid(token_valid),
    .token_out_credit(token_credit),
    .config_start(config_start),
    .clear(config_clear),
    .clear_start(config_clear_start),
    .token_enable(token_enable),
    .start_pending(start_pending),
    .start_take(start_take),
    .write_pass_end(write_pass_end),
    .write_pass_allow(write_pass_allow),
    .write_pass_count(write_pass_count),
    .tile_id(tile_id),
    .pending_count(pending_count)
  );

  // tensor buffer
  sw_tensor_buffer u_buffer (
    .clk(clk),
    .reset(fabric_reset),
    .clear(config_clear),
    .scan_en(scan_en),
    .write_in_data(local_write_data),
    .write_in_valid(local_write_valid),
    .write_in_credit(local_write_credit),
    .read_out_data(local_read_data),
    .read_out_valid(local_read_valid),
    .read_out_credit(local_read_credit),
    .write_program(write_program),
    .read_program(read_program),
    .write_run(write_run),
    .read_run(read_run),
    .fill_enable(fill_enable),
    .read_on_start(read_on_start),
    .write_budget(write_budget),
    .read_budget(read_budget),
    .start_pending(start_pending),
    .start_take(start_take),
    .write_pass_allow(write_pass_allow),
    .write_pass_end(write_pass_end),
    .fill_count(fill_count),
    .write_pass_count(write_pass_count),
    .read_pass_count(read_pass_count),
    .write_done(write_done),
    .read_done(read_done)
  );

endmodule
