// Capture write side clock gate testbench

`timescale 1ns / 1ps

module capture_write_gate_tb;

  localparam real CLK_PERIOD_NS = 7.142;
  localparam int  SNAPSHOTS     = 12;

  // Instantiate the capture unit and its two SRAMs
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        smp_valid = 1'b0;
  logic [95:0] smp_data = '0;
  logic        capture_arm = 1'b0;
  logic        snapshot_ready;
  logic        read_enable = 1'b0;
  logic [7:0]  read_index = '0;
  logic [11:0] read_sample_low;
  logic [11:0] read_sample_high;
  logic        ram_enable [2];
  logic        ram_write [2];
  logic [5:0]  ram_address [2];
  logic [63:0] ram_write_data [2];
  logic [63:0] ram_read_data [2];

  tical_capture dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .capture_arm      (capture_arm),
    .snapshot_ready   (snapshot_ready),
    .read_enable      (read_enable),
    .read_index       (read_index),
    .read_sample_low  (read_sample_low),
    .read_sample_high (read_sample_high),
    .ram0_enable      (ram_enable[0]),
    .ram0_write       (ram_write[0]),
    .ram0_address     (ram_address[0]),
    .ram0_write_data  (ram_write_data[0]),
    .ram0_read_data   (ram_read_data[0]),
    .ram1_enable      (ram_enable[1]),
    .ram1_write       (ram_write[1]),
    .ram1_address     (ram_address[1]),
    .ram1_write_data  (ram_write_data[1]),
    .ram1_read_data   (ram_read_data[1])
  );

  for (genvar memory = 0; memory < 2; memory++) begin : g_ram
    tical_sram_64x64 u_ram (
      .clk        (clk),
      .enable     (ram_enable[memory]),
      .write      (ram_write[memory]),
      .address    (ram_address[memory]),
      .write_data (ram_write_data[memory]),
      .read_data  (ram_read_data[memory])
    );
  end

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
    if ($value$plusargs("fault_gate=%s", gate_name) && gate_name != "u_write_gate")
      $fatal(1, "this bench has the gate u_write_gate only, not %s", gate_name);
    if ($value$plusargs("gate_fault=%s", gate_fault)) begin
      case (gate_fault)
        "open":   force dut.u_write_gate.enable = 1'b1;
        "closed": force dut.u_write_gate.enable = 1'b0;
        default:  $fatal(1, "gate_fault is open or closed, not %s", gate_fault);
      endcase
      $display("gate fault: dut.u_write_gate.enable forced %s", gate_fault);
    end
  end

  // Model the snapshot
  // A snapshot is the first 64 consecutive valid bus cycles from the arm
  // cycle on. The SRAM words of its last bus cycle load one cycle after it.
  bit          model_taking = 1'b0;
  bit          model_holding = 1'b0;
  bit          last_words_due = 1'b0;
  int          run_length = 0;
  logic [95:0] run_cycles [64];
  logic [95:0] held_cycles [64];
  int          cycles_since_complete = 0;
  int          snapshots_taken = 0;
  int          restarts = 0;

  function automatic logic [11:0] held_sample(input int sample);
    return held_cycles[sample / 8][12 * (sample % 8) +: 12];
  endfunction

  // Keep the reads in flight, checked three cycles after the index
  typedef struct {
    int          due;
    logic [7:0]  index;
    logic [11:0] low;
    logic [11:0] high;
  } read_t;

  read_t reads_in_flight [$];
  int    cycle = 0;
  int    reads_checked = 0;

  // Count the gate's cycles by class
  int load_cycles = 0;
  int hold_cycles = 0;
  int read_hold_cycles = 0;
  int scan_cycles = 0;
  int reset_cycles = 0;
  int load_misses = 0;
  int hold_pulses = 0;

  // Advance the model at every edge and check the gate and the outputs
  // The class comes from the values before the edge, and the gated clock is
  // sampled a quarter period after it, while clk is high.
  always @(posedge clk) begin : capture_monitor
    bit   load;
    bit   reading;
    bit   taking;
    bit   last_words;
    logic pulsed;
    logic enable;

    enable = dut.u_write_gate.enable;
    cycle++;
    reading = 1'b0;
    taking = 1'b0;
    last_words = 1'b0;
    load = 1'b0;

    // Check the read data due in this cycle
    while (reads_in_flight.size() > 0 && reads_in_flight[0].due == cycle) begin
      automatic read_t read = reads_in_flight.pop_front();
      reads_checked++;
      check(read_sample_low === read.low && read_sample_high === read.high,
            $sformatf("read of index %0d returned %h and %h, expected %h and %h", read.index, read_sample_low,
                      read_sample_high, read.low, read.high));
    end

    if (rst_n !== 1'b1) begin
      model_taking = 1'b0;
      model_holding = 1'b0;
      last_words_due = 1'b0;
      run_length = 0;
      reads_in_flight.delete();
    end else begin
      taking = model_taking;
      last_words = last_words_due;
      load = capture_arm === 1'b1 || taking || last_words;
      reading = read_enable === 1'b1 || reads_in_flight.size() > 0;

      // Queue a read of the held snapshot
      if (read_enable === 1'b1) begin
        read_t read;
        check(model_holding, $sformatf("bench read index %0d with no snapshot held", read_index));
        read.due = cycle + 3;
        read.index = read_index;
        read.low = held_sample(int'(read_index));
        read.high = held_sample(int'(read_index) + 256);
        reads_in_flight.push_back(read);
      end

      // Take the bus cycle
      last_words_due = 1'b0;
      if (capture_arm === 1'b1) begin
        model_taking = 1'b1;
        model_holding = 1'b0;
        run_length = 0;
      end
      if (model_taking) begin
        if (smp_valid === 1'b1) begin
          run_cycles[run_length] = smp_data;
          run_length++;
        end else begin
          if (run_length > 0)
            restarts++;
          run_length = 0;
        end
        if (run_length == 64) begin
          model_taking = 1'b0;
          model_holding = 1'b1;
          last_words_due = 1'b1;
          held_cycles = run_cycles;
          cycles_since_complete = 0;
          snapshots_taken++;
        end
      end
      cycles_since_complete++;
    end

    #(CLK_PERIOD_NS / 4.0);
    pulsed = dut.u_write_gate.gated_clk;
    if (rst_n !== 1'b1) begin
      reset_cycles++;
      check(pulsed === 1'b1, $sformatf("u_write_gate: gated clock %b during reset (enable %b)", pulsed, enable));
    end else if (scan_en === 1'b1) begin
      scan_cycles++;
      check(pulsed === 1'b1, $sformatf("u_write_gate: gated clock %b with scan_en high", pulsed));
    end else if (load) begin
      load_cycles++;
      if (pulsed !== 1'b1)
        load_misses++;
      check(pulsed === 1'b1,
            $sformatf("u_write_gate: gated clock %b in a load cycle (arm %b, taking %b, last words %b, enable %b)",
                      pulsed, capture_arm, taking, last_words, enable));
    end else begin
      hold_cycles++;
      if (reading)
        read_hold_cycles++;
      if (pulsed !== 1'b0)
        hold_pulses++;
      check(pulsed === 1'b0, $sformatf("u_write_gate: gated clock %b in a hold cycle%s (enable %b)", pulsed,
                                       reading ? " while reading" : "", enable));
    end

    // Check snapshot_ready, allowing two cycles after the snapshot's last bus cycle
    if (rst_n === 1'b1) begin
      if (!model_holding)
        check(snapshot_ready === 1'b0, $sformatf("snapshot_ready %b with no snapshot complete", snapshot_ready));
      else if (cycles_since_complete > 2)
        check(snapshot_ready === 1'b1, $sformatf("snapshot_ready %b, %0d cycles after the snapshot completed",
                                                 snapshot_ready, cycles_since_complete));
    end
  end

  // Drive the sample bus
  // The bus carries new random samples in every cycle. The valid pattern
  // has no gaps, gaps with a given chance in a hundred, or a long gap.
  int gap_chance = 0;

  always @(negedge clk) begin
    smp_data <= {$urandom, $urandom, $urandom};
    smp_valid <= $urandom_range(99) >= gap_chance;
  end

  task automatic arm();
    @(negedge clk);
    capture_arm = 1'b1;
    @(negedge clk);
    capture_arm = 1'b0;
  endtask

  task automatic wait_ready();
    int wait_cycles = 0;
    while (snapshot_ready !== 1'b1 && wait_cycles < 4000) begin
      @(negedge clk);
      wait_cycles++;
    end
    check(snapshot_ready === 1'b1, "no snapshot within 4000 cycles");
  endtask

  // Read the snapshot as stage 1 does, r = 0, 255, 1, 254, ..., and arm in the next cycle
  task automatic read_as_engine();
    for (int slot = 0; slot < 256; slot++) begin
      @(negedge clk);
      read_enable = 1'b1;
      read_index = slot[0] ? 8'(255 - slot / 2) : 8'(slot / 2);
    end
    @(negedge clk);
    read_enable = 1'b0;
    read_index = $urandom;
    capture_arm = 1'b1;
    @(negedge clk);
    capture_arm = 1'b0;
  endtask

  // Read random indices with random gaps
  task automatic read_scattered(input int count);
    repeat (count) begin
      @(negedge clk);
      read_enable = 1'b1;
      read_index = $urandom;
      @(negedge clk);
      read_enable = 1'b0;
      repeat ($urandom_range(3)) @(negedge clk);
    end
  endtask

  // Run the sequence
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    progress($sformatf("capture write gate, seed %0d", seed));

    // Reset from the unknown start
    #0.5;
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    progress("bus ignored before the first arm");
    repeat (30) @(negedge clk);

    progress("snapshots read as the engine reads them, re-armed after the last read");
    arm();
    for (int snapshot = 0; snapshot < SNAPSHOTS; snapshot++) begin
      gap_chance = snapshot % 3 == 0 ? 0 : snapshot % 3 == 1 ? 1 : 3;
      wait_ready();
      gap_chance = 0;
      repeat ($urandom_range(20)) @(negedge clk);
      if (snapshot % 4 == 3)
        read_scattered(40);
      read_as_engine();
    end

    progress("snapshot after a long bus gap");
    gap_chance = 100;
    repeat (150) @(negedge clk);
    gap_chance = 0;
    wait_ready();

    progress("arm again while a snapshot is taken");
    read_scattered(10);
    arm();
    repeat (30) @(negedge clk);
    arm();
    wait_ready();
    read_scattered(20);

    progress("scan_en high for three cycles while the snapshot is held");
    @(negedge clk);
    scan_en = 1'b1;
    repeat (3) @(negedge clk);
    scan_en = 1'b0;
    read_scattered(20);

    progress("reset while a snapshot is taken");
    arm();
    repeat (20) @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (100) @(negedge clk);
    check(snapshot_ready === 1'b0, "snapshot_ready after a reset without an arm");
    arm();
    wait_ready();
    read_as_engine();
    repeat (100) @(negedge clk);

    progress($sformatf({"u_write_gate: %0d load cycles, %0d hold cycles (%0d reading), %0d reset cycles, ",
                        "%0d scan cycles checked"}, load_cycles, hold_cycles, read_hold_cycles, reset_cycles,
                       scan_cycles));
    progress($sformatf("u_write_gate: %0d load cycles without a pulse, %0d hold cycles with one",
                       load_misses, hold_pulses));
    progress($sformatf("%0d snapshots taken with %0d restarts, %0d reads checked", snapshots_taken, restarts,
                       reads_checked));
    check(restarts > 0 && reads_checked > 3000, "too few restarts or reads");
    finish_bench();
  end

  // Stop a hung run
  initial begin
    #(100000.0 * CLK_PERIOD_NS);
    fail("watchdog");
    finish_bench();
  end

  task automatic finish_bench();
    progress($sformatf("%0d checks, %0d failures", checks, failures));
    if (failures == 0) begin
      $display("UNIT PASS capture_write_gate_tb");
      $finish(0);
    end else begin
      $display("UNIT FAIL capture_write_gate_tb");
      $fatal(1, "%0d failures", failures);
    end
  endtask

endmodule
