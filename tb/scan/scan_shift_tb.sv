`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  string stimulus_file;
  string response_file;
  int response;

  // functional inputs stay undriven, so a chain that leans on them shows X
  `SCAN_TOP dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file))
      $fatal(1, "scan shift needs +stimulus=FILE and +response=FILE");
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "cannot write %s", response_file);

    // 100 MHz shift, scan_out sampled just before each rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fwrite(response, "%b\n", scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    $fwrite(response, "done\n");
    $fclose(response);
    $finish;
  end

endmodule
