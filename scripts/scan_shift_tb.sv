// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  MAX_CYCLES      = 16384;

  logic        clk = 1'b1;
  logic        ring_clk = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         coef_valid;
  wire  [63:0] coef_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  // Shift mode with both resets released and the functional inputs idle
  tical dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .smp_valid      (1'b0),
    .smp_data       (96'b0),
    .coef_valid     (coef_valid),
    .coef_ready     (1'b0),
    .coef_data      (coef_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at 25 MHz, in phase, with a falling edge first
  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
  always #(SHIFT_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  logic [7:0] pattern [0:MAX_CYCLES-1];
  string      pattern_file;
  string      observed_file;
  int         cycles;
  int         observed;

  // Drive scan_in after each falling edge and record scan_out before it changes
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: needs +patterns, +observed and +cycles");
      $fatal(1);
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    $display("scan_shift_tb: shifting %0d cycles at %0.1f ns", cycles, SHIFT_PERIOD_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(observed, "%b", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 500 == 0)
        $display("scan_shift_tb: cycle %0d", cycle);
    end
    $fclose(observed);
    $display("scan_shift_tb: done");
    $finish(0);
  end

endmodule
