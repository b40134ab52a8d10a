module sw_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic hresetn,
  output logic fabric_reset,
  output logic config_reset,
  output logic adapter_reset
);

  logic rst_sync_n;

  sw_sync u_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_sync_n)
  );

  // the fabric reset covers both pins to avoid stale words behind cleared routes
  always_ff @(posedge clk) begin
    fabric_reset <= !rst_sync_n || !hresetn;
    config_reset <= !hresetn;
  end

  // the adapters leave reset in the same cycle as the tiles' own reset stage
  always_ff @(posedge clk) begin
    adapter_reset <= fabric_reset;
  end

endmodule
