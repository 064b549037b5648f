`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic              clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  integer            response;

  // functional inputs stay unconnected, so any path from them into a chain shows as X
  `SCAN_TOP dut (
    .clk       (clk),
`ifdef SCAN_ACLK
    .aclk      (clk),
`endif
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // 100 MHz shift: scan_in changes after the falling edge, scan_out is read 1 ns before the rising edge
  initial begin
    $readmemb(`SCAN_STIMULUS, stimulus);
    response = $fopen(`SCAN_RESPONSE, "w");
    clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1 scan_in = stimulus[cycle];
      #3 $fdisplay(response, "%b", scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fclose(response);
    $display("scan shift: %0d cycles on %0d chains", CYCLES, CHAINS);
    $finish;
  end

endmodule
