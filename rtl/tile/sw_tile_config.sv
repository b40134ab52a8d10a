module sw_tile_config (
  input  logic                          clk,
  input  logic                          config_reset,
  input  logic                          fabric_reset,
  input  logic [2:0]                    tile_id,

  input  logic                          config_in_valid,
  input  logic                          config_in_write,
  input  logic [2:0]                    config_in_tile,
  input  logic [5:0]                    config_in_address,
  input  logic [31:0]                   config_in_data,
  input  logic                          config_in_error,
  output logic                          config_out_valid,
  output logic                          config_out_write,
  output logic [2:0]                    config_out_tile,
  output logic [5:0]                    config_out_address,
  output logic [31:0]                   config_out_data,
  output logic                          config_out_error,

  output logic [sw_pkg::PORTS-1:0][2:0] vector_route,
  output logic [sw_pkg::PORTS-1:0][2:0] scalar_route,
  output sw_pkg::program_t              write_program,
  output sw_pkg::program_t              read_program,
  output logic                          write_run,
  output logic                          read_run,
  output logic                          fill_enable,
  output logic                          token_enable,
  output logic                          read_on_start,
  output logic [15:0]                   write_budget,
  output logic [15:0]                   read_budget,
  output logic                          config_start,
  output logic                          config_clear,
  output logic                          config_clear_start,

  input  logic [1:0]                    fill_count,
  input  logic [3:0]                    pending_count,
  input  logic                          write_done,
  input  logic                          read_done,
  input  logic [7:0]                    write_pass_count,
  input  logic [7:0]                    read_pass_count
);

  localparam int PORTS = sw_pkg::PORTS;
  localparam int FIELDS = 8;

  logic [FIELDS-1:0][9:0] write_fields;
  logic [FIELDS-1:0][9:0] read_fields;
  logic [4:0] control;
  logic [31:0] budget;

  assign write_program = write_fields;
  assign read_program = read_fields;
  assign write_run = control[0];
  assign read_run = control[1];
  assign fill_enable = control[2];
  assign token_enable = control[3];
  assign read_on_start = control[4];
  assign write_budget = budget[15:0];
  assign read_budget = budget[31:16];

  // ring decode
  logic hit;
  logic write_hit;
  logic read_hit;

  assign hit = config_in_valid && config_in_tile == tile_id;
  assign write_hit = hit && config_in_write;
  assign read_hit = hit && !config_in_write;
  assign config_start = write_hit && config_in_address == sw_pkg::REG_COMMAND && config_in_data[0];

  // new region
  // The clear is registered, because the ring word arrives late and the clear
  // resets both generators. A start of the same write is kept with it, since
  // the clear one edge later would otherwise remove it again.
  logic clear_request;
  logic clear_refused;

  assign clear_request = write_hit && config_in_address == sw_pkg::REG_COMMAND && config_in_data[1];
  assign clear_refused = control[0] | control[1];

  always_ff @(posedge clk) begin
    if (config_reset) begin
      config_clear <= 1'b0;
      config_clear_start <= 1'b0;
    end else begin
      config_clear <= clear_request && !clear_refused;
      config_clear_start <= config_start && !fabric_reset;
    end
  end

  // register writes
  always_ff @(posedge clk) begin
    if (config_reset) begin
      vector_route <= '0;
      scalar_route <= '0;
      write_fields <= '0;
      read_fields <= '0;
      control <= '0;
      budget <= '0;
    end else if (write_hit) begin
      for (int p = 0; p < PORTS; p++) begin
        if (config_in_address == sw_pkg::REG_VECTOR_ROUTE + 6'(p))
          vector_route[p] <= config_in_data[2:0];
        if (config_in_address == sw_pkg::REG_SCALAR_ROUTE + 6'(p))
          scalar_route[p] <= config_in_data[2:0];
      end
      for (int f = 0; f < FIELDS; f++) begin
        if (config_in_address == sw_pkg::REG_WRITE_PROGRAM + 6'(f))
          write_fields[f] <= config_in_data[9:0];
        if (config_in_address == sw_pkg::REG_READ_PROGRAM + 6'(f))
          read_fields[f] <= config_in_data[9:0];
      end
      if (config_in_address == sw_pkg::REG_CONTROL)
        control <= config_in_data[4:0];
      if (config_in_address == sw_pkg::REG_BUDGET)
        budget <= config_in_data;
    end
  end

  // register reads
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {write_pass_count, read_pass_count, 1'b0, tile_id, 2'b0, read_done, write_done, pending_count, 2'b0, fill_count};

  always_comb begin
    read_value = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (config_in_address == sw_pkg::REG_VECTOR_ROUTE + 6'(p))
        read_value[2:0] = vector_route[p];
      if (config_in_address == sw_pkg::REG_SCALAR_ROUTE + 6'(p))
        read_value[2:0] = scalar_route[p];
    end
    for (int f = 0; f < FIELDS; f++) begin
      if (config_in_address == sw_pkg::REG_WRITE_PROGRAM + 6'(f))
        read_value[9:0] = write_fields[f];
      if (config_in_address == sw_pkg::REG_READ_PROGRAM + 6'(f))
        read_value[9:0] = read_fields[f];
    end
    if (config_in_address == sw_pkg::REG_CONTROL)
      read_value[4:0] = control;
    if (config_in_address == sw_pkg::REG_BUDGET)
      read_value = budget;
    if (config_in_address == sw_pkg::REG_STATUS)
      read_value = status;
  end

  // ring stage
  always_ff @(posedge clk) begin
    if (config_reset)
      config_out_valid <= 1'b0;
    else
      config_out_valid <= config_in_valid;
  end

  always_ff @(posedge clk) begin
    config_out_write <= config_in_write;
    config_out_tile <= config_in_tile;
    config_out_address <= config_in_address;
    config_out_data <= read_hit ? read_value : config_in_data;
    // a start met during fabric reset is lost to the reset of the pending count, so it is flagged here
    config_out_error <= config_in_error || (config_start && fabric_reset) || (clear_request && clear_refused);
  end

endmodule
