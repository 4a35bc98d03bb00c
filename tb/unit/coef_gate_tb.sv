// Coefficient port clock gate testbench

`timescale 1ns / 1ps

module coef_gate_tb;

  localparam real CLK_PERIOD_NS = 7.142;
  localparam int  SETS          = 14;

  // Instantiate the coefficient port
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         publish = 1'b0;
  logic [479:0] results = '0;
  logic         coef_pending;
  logic         coef_valid;
  logic         coef_ready = 1'b0;
  logic [63:0]  coef_data;

  tical_coef_out dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .publish      (publish),
    .results      (results),
    .coef_pending (coef_pending),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_data    (coef_data)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // Count failures
  int failures = 0;
  int checks = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 40)
      $display("[%0t] FAIL %s", $realtime, text);
  endfunction

  function automatic void check(input bit condition, input string text);
    checks++;
    if (!condition)
      fail(text);
  endfunction

  function automatic void progress(input string text);
    $display("[%0t] %s", $realtime, text);
  endfunction

  // Force the gate's enable for a fault run
  string gate_fault = "";

  initial begin
    string gate_name;
    if ($value$plusargs("fault_gate=%s", gate_name) && gate_name != "u_clock_gate")
      $fatal(1, "this bench has the gate u_clock_gate only, not %s", gate_name);
    if ($value$plusargs("gate_fault=%s", gate_fault)) begin
      case (gate_fault)
        "open":   force dut.u_clock_gate.enable = 1'b1;
        "closed": force dut.u_clock_gate.enable = 1'b0;
        default:  $fatal(1, "gate_fault is open or closed, not %s", gate_fault);
      endcase
      $display("gate fault: dut.u_clock_gate.enable forced %s", gate_fault);
    end
  end

  // Lay out a word of a set
  function automatic logic [63:0] set_word(input logic [479:0] held, input int channel);
    return {3'(channel), channel == 7, held[60*channel +: 60]};
  endfunction

  // Model the port
  bit          model_valid = 1'b0;
  int          model_channel = 0;
  logic [63:0] model_data = '0;
  logic [479:0] published = '0;
  int          words_sent = 0;
  int          sets_sent = 0;
  int          sets_discarded = 0;

  // Count the gate's cycles by class
  int load_cycles = 0;
  int hold_cycles = 0;
  int scan_cycles = 0;
  int reset_cycles = 0;
  int load_misses = 0;
  int hold_pulses = 0;

  // Check the gate and the port after every edge
  // The class comes from the values before the edge, and the gated clock is
  // sampled a quarter period after it, while clk is high.
  always @(posedge clk) begin : port_monitor
    bit   load;
    bit   offered;
    logic pulsed;
    logic enable;

    offered = model_valid;
    load = rst_n === 1'b1 && (publish === 1'b1 || offered);
    enable = dut.u_clock_gate.enable;

    // Advance the model
    if (rst_n !== 1'b1) begin
      model_valid = 1'b0;
    end else if (publish === 1'b1) begin
      check(!model_valid, "publish while a set is unsent");
      published = results;
      model_valid = 1'b1;
      model_channel = 0;
      model_data = set_word(published, 0);
    end else if (model_valid && coef_ready === 1'b1) begin
      words_sent++;
      if (model_channel == 7) begin
        model_valid = 1'b0;
        sets_sent++;
      end else begin
        model_channel++;
        model_data = set_word(published, model_channel);
      end
    end

    #(CLK_PERIOD_NS / 4.0);
    pulsed = dut.u_clock_gate.gated_clk;
    if (rst_n !== 1'b1) begin
      reset_cycles++;
    end else if (scan_en === 1'b1) begin
      scan_cycles++;
      check(pulsed === 1'b1, $sformatf("u_clock_gate: gated clock %b with scan_en high", pulsed));
    end else if (load) begin
      load_cycles++;
      if (pulsed !== 1'b1)
        load_misses++;
      check(pulsed === 1'b1,
            $sformatf("u_clock_gate: gated clock %b in a load cycle (publish %b, word offered %b, enable %b)",
                      pulsed, publish, offered, enable));
    end else begin
      hold_cycles++;
      if (pulsed !== 1'b0)
        hold_pulses++;
      check(pulsed === 1'b0, $sformatf("u_clock_gate: gated clock %b in a hold cycle (enable %b)", pulsed, enable));
    end

    // Check the port
    check(coef_valid === model_valid, $sformatf("coef_valid %b, expected %b", coef_valid, model_valid));
    check(coef_pending === model_valid, $sformatf("coef_pending %b, expected %b", coef_pending, model_valid));
    if (model_valid)
      check(coef_data === model_data, $sformatf("coef_data %h, expected %h (channel %0d)",
                                                coef_data, model_data, model_channel));
  end

  // Check that reset drops coef_valid without waiting for an edge
  always @(negedge rst_n) begin
    #0.1;
    check(coef_valid === 1'b0, $sformatf("coef_valid %b just after rst_n fell", coef_valid));
  end

  // Publish a set
  task automatic publish_set();
    @(negedge clk);
    for (int c = 0; c < 8; c++)
      results[60*c +: 60] = {$urandom, $urandom};
    publish = 1'b1;
    @(negedge clk);
    publish = 1'b0;
  endtask

  // Drive coef_ready by pattern until the set is sent
  // Pattern 0 holds ready high, 1 holds it low for a while first, 2
  // toggles it every cycle, 3 draws it at random and 4 holds it low between
  // short bursts.
  task automatic send_set(input int pattern);
    int cycle = 0;
    int low_cycles = 20 + int'($urandom_range(40));
    while (model_valid || publish) begin
      case (pattern)
        0:       coef_ready = 1'b1;
        1:       coef_ready = cycle >= low_cycles;
        2:       coef_ready = cycle[0];
        3:       coef_ready = $urandom_range(1);
        default: coef_ready = (cycle % 12) < 2;
      endcase
      @(negedge clk);
      cycle++;
    end
  endtask

  task automatic idle(input int cycles, input bit ready);
    coef_ready = ready;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic reset_block(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  string pattern_names [5] = '{"ready high", "ready low first", "ready toggled", "ready random", "ready in bursts"};

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    progress($sformatf("coefficient port gate, seed %0d", seed));

    // Reset from the unknown start
    #0.5;
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    idle(20, 1'b0);

    // Send sets under every ready pattern, with ready low and high between sets
    for (int set = 0; set < SETS; set++) begin
      automatic int pattern = set % 5;
      coef_ready = set[0];
      publish_set();
      send_set(pattern);
      progress($sformatf("set %0d sent with %s, %0d words so far", set, pattern_names[pattern], words_sent));
      idle(5 + int'($urandom_range(30)), set[1]);
    end

    // Open the gate with scan_en while the port is idle
    progress("scan_en high for three idle cycles");
    @(negedge clk);
    scan_en = 1'b1;
    repeat (3) @(negedge clk);
    scan_en = 1'b0;
    idle(10, 1'b1);

    // Discard a set by reset with ready low, then check that nothing is offered
    progress("reset while a set waits");
    coef_ready = 1'b0;
    publish_set();
    idle(15, 1'b0);
    check(model_valid, "set not held before the reset");
    reset_block(5);
    sets_discarded++;
    idle(30, 1'b1);
    publish_set();
    send_set(0);
    idle(20, 1'b0);

    check(sets_sent == SETS + 1, $sformatf("%0d sets sent, expected %0d", sets_sent, SETS + 1));
    progress($sformatf("u_clock_gate: %0d load cycles, %0d hold cycles, %0d scan cycles, %0d reset cycles unchecked",
                       load_cycles, hold_cycles, scan_cycles, reset_cycles));
    progress($sformatf("u_clock_gate: %0d load cycles without a pulse, %0d hold cycles with one", load_misses,
                       hold_pulses));
    progress($sformatf("%0d words in %0d sets sent, %0d set discarded by reset", words_sent, sets_sent,
                       sets_discarded));
    finish_bench();
  end

  // Stop a hung run
  initial begin
    #(20000.0 * CLK_PERIOD_NS);
    fail("watchdog");
    finish_bench();
  end

  task automatic finish_bench();
    progress($sformatf("%0d checks, %0d failures", checks, failures));
    if (failures == 0) begin
      $display("UNIT PASS coef_gate_tb");
      $finish(0);
    end else begin
      $display("UNIT FAIL coef_gate_tb");
      $fatal(1, "%0d failures", failures);
    end
  endtask

endmodule
