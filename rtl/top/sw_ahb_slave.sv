module sw_ahb_slave (
  input  logic        clk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [10:0] haddr,
  input  logic        htrans_active,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [2:0]  ring_out_tile,
  output logic [5:0]  ring_out_address,
  output logic [31:0] ring_out_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_error,
  input  logic [31:0] ring_in_data
);

  // address decode
  logic [5:0] index;
  logic mapped;
  logic refused;
  logic accept;

  assign index = haddr[7:2];
  assign accept = hsel && htrans_active && hready;

  always_comb begin
    if (index[5])
      mapped = index[4:2] == 3'd0;
    else
      mapped = index[4] || index[2:0] <= 3'd4;
  end

  assign refused = hsize != 3'b010 || haddr[1:0] != 2'b00 || !mapped || (hwrite && index == sw_pkg::REG_STATUS);

  // hreadyout and hresp hold the state: idle 1 0, waiting on the ring 0 0, first error cycle 0 1, second 1 1
  logic issue;
  logic waiting;
  logic ring_return;

  assign waiting = !hreadyout && !hresp;

  // a word met in the cycle after the head is loaded can only be left over from before a reset
  assign ring_return = waiting && !issue && ring_in_valid;

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      issue <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      if (accept) begin
        hreadyout <= 1'b0;
        hresp <= refused;
      end else if (ring_return) begin
        hreadyout <= !ring_in_error;
        hresp <= ring_in_error;
      end else begin
        hreadyout <= hreadyout || hresp;
        hresp <= hresp && !hreadyout;
      end
      issue <= accept && !refused;
      ring_out_valid <= issue;
    end
  end

  // ring head
  always_ff @(posedge clk) begin
    if (hreadyout) begin
      ring_out_write <= hwrite;
      ring_out_tile <= haddr[10:8];
      ring_out_address <= index;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= hwdata;
  end

  // ring tail
  always_ff @(posedge clk) begin
    hrdata <= ring_in_data;
  end

endmodule
