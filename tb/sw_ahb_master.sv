`timescale 1ns/1ps

module sw_ahb_master (
  input  logic        clk,
  input  int          edge_count,
  input  logic        check_enable,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output int          protocol_errors
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;
  localparam int MAX_BEATS = 16;

  // beats of the next burst, set by the bench before run_burst
  logic [1:0]  beat_trans [MAX_BEATS];
  logic [31:0] beat_addr [MAX_BEATS];
  logic [2:0]  beat_size [MAX_BEATS];
  logic        beat_write [MAX_BEATS];
  logic [31:0] beat_wdata [MAX_BEATS];

  // results of the last burst
  logic        beat_resp [MAX_BEATS];
  logic [31:0] beat_rdata [MAX_BEATS];
  int          beat_waits [MAX_BEATS];
  int          beat_accept [MAX_BEATS];

  logic error_first_seen = 1'b0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = '0;
    protocol_errors = 0;
  end

  // response shape: ERROR is one low cycle and one high cycle, both with hresp set
  always @(posedge clk) begin
    if (check_enable) begin
      if ($isunknown({hreadyout, hresp})) begin
        protocol_errors <= protocol_errors + 1;
        $display("BENCH ERROR edge %0d: hreadyout or hresp unknown", edge_count + 1);
      end else if (error_first_seen && !(hresp && hreadyout)) begin
        protocol_errors <= protocol_errors + 1;
        $display("BENCH ERROR edge %0d: ERROR response lacks its second cycle", edge_count + 1);
      end else if (!error_first_seen && hresp && hreadyout) begin
        protocol_errors <= protocol_errors + 1;
        $display("BENCH ERROR edge %0d: ERROR response lacks its first cycle", edge_count + 1);
      end
    end
    error_first_seen <= hresp && !hreadyout;
  end

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hburst = 3'd0;
  endtask

  task automatic drive_beat(int index, logic [2:0] burst);
    hsel = 1'b1;
    htrans = beat_trans[index];
    haddr = beat_addr[index];
    hsize = beat_size[index];
    hwrite = beat_write[index];
    hburst = burst;
  endtask

  // Beats are pipelined as AHB-Lite does: the next address phase is on the bus
  // during the data phase of the one before. Call at least a quarter cycle after
  // a rising edge; the first address phase is driven at the next falling edge.
  task automatic run_burst(int count, logic [2:0] burst);
    int address_beat;
    int data_beat;
    address_beat = 0;
    data_beat = -1;
    @(negedge clk);
    drive_beat(0, burst);
    while (address_beat < count || data_beat >= 0) begin
      @(posedge clk);
      if (hreadyout) begin
        if (data_beat >= 0) begin
          beat_resp[data_beat] = hresp;
          beat_rdata[data_beat] = hrdata;
        end
        if (address_beat < count) begin
          beat_accept[address_beat] = edge_count + 1;
          beat_waits[address_beat] = 0;
          data_beat = address_beat;
          address_beat = address_beat + 1;
        end else begin
          data_beat = -1;
        end
        @(negedge clk);
        if (data_beat >= 0)
          hwdata = beat_wdata[data_beat];
        if (address_beat < count)
          drive_beat(address_beat, burst);
        else
          drive_idle();
      end else begin
        if (data_beat >= 0)
          beat_waits[data_beat] = beat_waits[data_beat] + 1;
        @(negedge clk);
      end
    end
  endtask

  // bus cycles that must not start a transfer: hsel low, an IDLE transfer, or a
  // NONSEQ while another slave holds hready low; returns the cycles in which
  // this slave answered anyway
  task automatic present(input logic select, input logic [1:0] trans, input logic [31:0] address,
                         input logic write, input logic [31:0] wdata, input int cycles, output int answered);
    answered = 0;
    @(negedge clk);
    hsel = select;
    htrans = trans;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    hwdata = wdata;
    repeat (cycles) begin
      @(posedge clk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        answered++;
    end
    @(negedge clk);
    drive_idle();
    repeat (12) begin
      @(posedge clk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        answered++;
    end
  endtask

  task automatic transfer(input logic [31:0] address, input logic [2:0] size, input logic write,
                          input logic [31:0] wdata, output logic resp, output logic [31:0] rdata,
                          output int waits, output int accept);
    beat_trans[0] = NONSEQ;
    beat_addr[0] = address;
    beat_size[0] = size;
    beat_write[0] = write;
    beat_wdata[0] = wdata;
    run_burst(1, 3'd0);
    resp = beat_resp[0];
    rdata = beat_rdata[0];
    waits = beat_waits[0];
    accept = beat_accept[0];
  endtask

endmodule
