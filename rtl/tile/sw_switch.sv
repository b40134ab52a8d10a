module sw_switch #(
  parameter int WIDTH = sw_pkg::VECTOR_WIDTH,
  parameter int LOCAL_DEPTH = sw_pkg::LOCAL_DEPTH
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic [sw_pkg::PORTS-1:0][2:0]          route,
  input  logic [sw_pkg::PORTS-1:0][WIDTH-1:0]    in_data,
  input  logic [sw_pkg::PORTS-1:0]               in_valid,
  output logic [sw_pkg::PORTS-1:0]               in_credit,
  output logic [sw_pkg::PORTS-1:0][WIDTH-1:0]    out_data,
  output logic [sw_pkg::PORTS-1:0]               out_valid,
  input  logic [sw_pkg::PORTS-1:0]               out_credit
);

  localparam int PORTS = sw_pkg::PORTS;
  localparam int COUNT_WIDTH = $clog2(sw_pkg::INPUT_DEPTH + 1);

  logic [PORTS-1:0][WIDTH-1:0] head_data;
  logic [PORTS-1:0] head_valid;
  logic [PORTS-1:0] take;

  // input buffers
  for (genvar i = 0; i < PORTS; i++) begin : g_input
    sw_input_buffer #(
      .WIDTH(WIDTH),
      .DEPTH(i == sw_pkg::PORT_LOCAL ? LOCAL_DEPTH : sw_pkg::INPUT_DEPTH)
    ) u_buffer (
      .clk(clk),
      .reset(reset),
      .in_data(in_data[i]),
      .in_valid(in_valid[i]),
      .in_credit(in_credit[i]),
      .head_data(head_data[i]),
      .head_valid(head_valid[i]),
      .take(take[i])
    );
  end

  // route decode, select[o][i] when output o carries input i
  logic [PORTS-1:0][PORTS-1:0] select;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int i = 0; i < PORTS; i++)
        select[o][i] = route[o] == 3'(i + 1);
    end
  end

  // multicast decision
  logic [PORTS-1:0][COUNT_WIDTH-1:0] credit_count;
  logic [PORTS-1:0] has_credit;
  logic [PORTS-1:0] wanted;
  logic [PORTS-1:0] blocked;
  logic [PORTS-1:0] send;

  always_comb begin
    for (int o = 0; o < PORTS; o++)
      has_credit[o] = credit_count[o] != '0;

    for (int i = 0; i < PORTS; i++) begin
      wanted[i] = 1'b0;
      blocked[i] = 1'b0;
      for (int o = 0; o < PORTS; o++) begin
        wanted[i] = wanted[i] | select[o][i];
        blocked[i] = blocked[i] | (select[o][i] & ~has_credit[o]);
      end
      take[i] = head_valid[i] & wanted[i] & ~blocked[i];
    end

    for (int o = 0; o < PORTS; o++)
      send[o] = |(select[o] & take);
  end

  // crossbar
  logic [PORTS-1:0][WIDTH-1:0] crossbar_data;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      crossbar_data[o] = '0;
      for (int i = 0; i < PORTS; i++)
        crossbar_data[o] = crossbar_data[o] | ({WIDTH{select[o][i]}} & head_data[i]);
    end
  end

  // the data register follows the selected head every cycle, so it needs no enable
  always_ff @(posedge clk)
    out_data <= crossbar_data;

  // output valids and credit counters
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= '0;
      for (int o = 0; o < PORTS; o++)
        credit_count[o] <= COUNT_WIDTH'(sw_pkg::INPUT_DEPTH);
    end else begin
      out_valid <= send;
      for (int o = 0; o < PORTS; o++)
        credit_count[o] <= credit_count[o] - COUNT_WIDTH'(send[o]) + COUNT_WIDTH'(out_credit[o]);
    end
  end

endmodule
