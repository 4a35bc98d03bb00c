// Unknown-state testbench

`timescale 1ns / 1ps

module xprop_tb;

  localparam real        RING_PERIOD_NS = 20.0;
  localparam real        RESET_NS       = 80.0;
  localparam int         IDLE_CYCLES    = 1000;
  localparam int         RUN_CYCLES     = 6000;
  localparam logic [6:0] NODE_ADDR      = 7'h15;

  // Every input starts unknown
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        ring_rst_n = 1'bx;
  logic        smp_valid = 1'bx;
  logic [95:0] smp_data = 'x;
  logic        coef_ready = 1'bx;
  logic        ring_in_valid = 1'bx;
  logic [7:0]  ring_in_data = 'x;
  logic [7:0]  scan_in = 'x;
  wire         coef_valid;
  wire  [63:0] coef_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [7:0]  scan_out;

  tical dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Ring node's copy of the main reset, under each design's names
  // The netlist is read at the flip-flops' outputs, because repair may give
  // the net behind a flip-flop another name (scan_out_port_7 for q in one
  // layout).
`ifdef NETLIST
  wire main_copy_stage = dut.\u_ring_node.u_main_reset_sync.stage$_DFF_PN0_ .Q;
  wire main_copy_q     = dut.\u_ring_node.u_main_reset_sync.q$_DFF_PN0_ .Q;
`else
  wire main_copy_stage = dut.u_ring_node.u_main_reset_sync.stage;
  wire main_copy_q     = dut.u_ring_node.u_main_reset_sync.q;
`endif

  // Clocks, ring_clk started off the clk edges
  real clk_period_ns = 7.142;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Known-state checks from the end of reset
  bit checking = 1'b0;
  int main_checks = 0;
  int ring_checks = 0;
  int words = 0;
  int ring_bytes = 0;
  logic [7:0] previous_byte = 8'h00;
  bit id_returned = 1'b0;
  int id_reads = 0;
  int id_count = 0;
  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20)
      $display("[%0t] xprop_tb: FAIL %s", $realtime, text);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      main_checks++;
      if ($isunknown(coef_valid))
        fail($sformatf("coef_valid is %b", coef_valid));
      else if (coef_valid) begin
        words++;
        if ($isunknown(coef_data))
          fail($sformatf("coef_data is %h while coef_valid is high", coef_data));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid))
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
      else if (ring_out_valid) begin
        ring_bytes++;
        if ($isunknown(ring_out_data))
          fail($sformatf("ring_out_data is %h while ring_out_valid is high", ring_out_data));
        if (previous_byte == 8'h7C && ring_out_data[2]) begin
          id_returned = 1'b1;
          id_reads++;
        end
        previous_byte = ring_out_data;
      end
    end
  end

  // Send one frame with the bus unknown around it
  task automatic send_frame(input logic [6:0] node, input bit read, input logic [7:0] address,
                            input logic [7:0] data);
    logic [7:0] frame [4];
    frame = '{{node, read}, address, data, 8'h00};
    foreach (frame[index]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    repeat (8) @(negedge ring_clk);
  endtask

  // Register traffic without a complete window, so the engine stays stopped
  task automatic ring_traffic();
    send_frame(NODE_ADDR, 1'b1, 8'h00, 8'h00);
    send_frame(NODE_ADDR, 1'b1, 8'h02, 8'h00);
    send_frame(NODE_ADDR, 1'b0, 8'h03, 8'h02);
    send_frame(NODE_ADDR, 1'b0, 8'h04, 8'h04);
    send_frame(NODE_ADDR, 1'b1, 8'h03, 8'h00);
    send_frame(7'h2A, 1'b0, 8'h01, 8'h55);
    send_frame(NODE_ADDR, 1'b0, 8'h08, 8'h00);
    for (int word = 0; word < 8; word++) begin
      send_frame(NODE_ADDR, 1'b0, 8'h09, 8'(word * 17));
      send_frame(NODE_ADDR, 1'b0, 8'h0A, 8'(word));
    end
    send_frame(NODE_ADDR, 1'b0, 8'h01, 8'h03);
    send_frame(NODE_ADDR, 1'b1, 8'h02, 8'h00);
    send_frame(NODE_ADDR, 1'b1, 8'h10, 8'h00);
    send_frame(NODE_ADDR, 1'b1, 8'h1F, 8'h00);
    send_frame(NODE_ADDR, 1'b1, 8'h0D, 8'h00);
    send_frame(NODE_ADDR, 1'b0, 8'h01, 8'h00);
    send_frame(NODE_ADDR, 1'b1, 8'h00, 8'h00);
  endtask

  // Samples in bursts, unknown data between them, and a random coef_ready
  task automatic sample_traffic(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      smp_valid = ($urandom_range(0, 7) != 0);
      for (int channel = 0; channel < 8; channel++)
        smp_data[12 * channel +: 12] = smp_valid ? 12'($urandom) : 12'bx;
      coef_ready = $urandom_range(0, 1);
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_data = 'x;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Assert both resets before the first clock edge
    // Clock edges on an unknown state before reset would fire the RTL's
    // immediate assertions on unknown operands, which a real start never has.
    #1.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    smp_valid = 1'b0;
    coef_ready = 1'b0;
    ring_in_valid = 1'b0;
    $display("[%0t] xprop_tb: clk period %0.3f ns, both resets asserted for %0.0f ns", $realtime, clk_period_ns,
             RESET_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("[%0t] xprop_tb: both resets released, checking from here", $realtime);

    // Stay idle, then send register and sample traffic side by side
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("[%0t] xprop_tb: %0d idle cycles done, starting traffic", $realtime, IDLE_CYCLES);
    fork
      ring_traffic();
      sample_traffic(RUN_CYCLES);
    join
    $display("[%0t] xprop_tb: traffic done", $realtime);
    repeat (200) @(posedge clk);

    // Assert the main reset alone while the ring domain runs
    // The copy is sampled 1 ns after rst_n falls and 2 ns after a ring_clk
    // edge, so only the asynchronous clear can have brought it to 0. Without
    // that clear it falls only after two more ring_clk edges.
    @(posedge ring_clk);
    #1.0;
    if ({main_copy_stage, main_copy_q} !== 2'b11)
      fail($sformatf("the ring node's copy of the main reset is %b%b before rst_n falls, not 11",
                     main_copy_stage, main_copy_q));
    rst_n = 1'b0;
    #1.0;
    $display("[%0t] xprop_tb: rst_n asserted alone, the ring node's copy of the main reset is %b%b",
             $realtime, main_copy_stage, main_copy_q);
    if ({main_copy_stage, main_copy_q} !== 2'b00)
      fail($sformatf("the ring node's copy of the main reset is %b%b 1 ns after rst_n fell, not 00",
                     main_copy_stage, main_copy_q));
    #(RESET_NS - 1.0);
    if ({main_copy_stage, main_copy_q} !== 2'b00)
      fail($sformatf("the ring node's copy of the main reset is %b%b at the end of the main reset, not 00",
                     main_copy_stage, main_copy_q));
    rst_n = 1'b1;

    // Release it and read ID over the ring again
    repeat (8) @(posedge ring_clk);
    #1.0;
    $display("[%0t] xprop_tb: rst_n released, the ring node's copy of the main reset is %b%b",
             $realtime, main_copy_stage, main_copy_q);
    if ({main_copy_stage, main_copy_q} !== 2'b11)
      fail($sformatf("the ring node's copy of the main reset is %b%b 8 ring_clk edges after rst_n rose, not 11",
                     main_copy_stage, main_copy_q));
    id_count = id_reads;
    send_frame(NODE_ADDR, 1'b1, 8'h00, 8'h00);
    repeat (40) @(posedge ring_clk);
    if (id_reads == id_count)
      fail("the read of ID after the main reset alone never returned 0x7C");

    $display("xprop_tb: %0d clk and %0d ring_clk samples, %0d ring bytes and %0d coefficient words seen",
             main_checks, ring_checks, ring_bytes, words);
    // Confirm that the traffic reached the main domain
    if (!id_returned)
      fail("the read of ID never returned 0x7C");
    $display("xprop_tb: %0d failures", failures);
    if (failures == 0)
      $display("XPROP PASS");
    else begin
      $display("XPROP FAIL");
      $fatal(1);
    end
    $finish(0);
  end

endmodule
