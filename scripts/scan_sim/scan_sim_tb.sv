`timescale 1ns / 1ps

module scan_sim_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SHIFT_CYCLES;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  string             stimulus_file;

  // Both clock ports take the 100 MHz shift clock. No chain mixes clocks, so
  // their phases do not matter.
`ifdef TOP_LEVEL
  orinoco_spmv dut (
    .clk      (clk),
    .reg_clk  (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  orinoco_tile dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #5.0 clk = ~clk;

  // scan_in changes 2 ns after a rising edge and scan_out is read at the
  // falling edge, so a chain of n flops returns the bit of cycle c in cycle c + n
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $display("scan_sim: no +stimulus file");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #2.0;
      scan_in = stimulus[cycle];
      @(negedge clk);
      $display("out %b", scan_out);
    end
    $display("scan_sim end");
    $finish;
  end

endmodule
