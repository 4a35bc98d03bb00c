// FFT engine clock gates testbench

`timescale 1ns / 1ps

module fft_gates_tb;

  localparam real CLK_PERIOD_NS = 7.142;
  localparam int  STAGE_CYCLES  = 264;
  localparam int  BLOCK_CYCLES  = 9 * STAGE_CYCLES;

  // Instantiate the engine and its SRAMs
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         engine_enable = 1'b0;
  logic         engine_busy;
  logic         snapshot_ready = 1'b0;
  logic         capture_arm;
  logic         capture_read_enable;
  logic [7:0]   capture_read_index;
  logic [11:0]  capture_sample_low = 'x;
  logic [11:0]  capture_sample_high = 'x;
  logic         window_write = 1'b0;
  logic [7:0]   window_write_address = 'x;
  logic [15:0]  window_write_data = 'x;
  logic         window_ram_enable;
  logic         window_ram_write;
  logic [7:0]   window_ram_address;
  logic [15:0]  window_ram_write_data;
  logic [15:0]  window_ram_read_data;
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [31:0]  bank_address;
  logic [127:0] bank_write_data;
  logic [127:0] bank_read_data;
  logic         spectrum_done;
  logic         stream_valid;
  logic [7:0]   stream_bin;
  logic [15:0]  stream_re;
  logic [15:0]  stream_im;
  logic         spectrum_read = 1'b0;
  logic [8:0]   spectrum_bin_a = 'x;
  logic [8:0]   spectrum_bin_b = 'x;
  logic [31:0]  spectrum_data_a;
  logic [31:0]  spectrum_data_b;

  tical_fft dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .engine_enable         (engine_enable),
    .engine_busy           (engine_busy),
    .snapshot_ready        (snapshot_ready),
    .capture_arm           (capture_arm),
    .capture_read_enable   (capture_read_enable),
    .capture_read_index    (capture_read_index),
    .capture_sample_low    (capture_sample_low),
    .capture_sample_high   (capture_sample_high),
    .window_write          (window_write),
    .window_write_address  (window_write_address),
    .window_write_data     (window_write_data),
    .window_ram_enable     (window_ram_enable),
    .window_ram_write      (window_ram_write),
    .window_ram_address    (window_ram_address),
    .window_ram_write_data (window_ram_write_data),
    .window_ram_read_data  (window_ram_read_data),
    .bank_enable           (bank_enable),
    .bank_write            (bank_write),
    .bank_address          (bank_address),
    .bank_write_data       (bank_write_data),
    .bank_read_data        (bank_read_data),
    .spectrum_done         (spectrum_done),
    .stream_valid          (stream_valid),
    .stream_bin            (stream_bin),
    .stream_re             (stream_re),
    .stream_im             (stream_im),
    .spectrum_read         (spectrum_read),
    .spectrum_bin_a        (spectrum_bin_a),
    .spectrum_bin_b        (spectrum_bin_b),
    .spectrum_data_a       (spectrum_data_a),
    .spectrum_data_b       (spectrum_data_b)
  );

  tical_sram_256x16 u_win_ram (
    .clk        (clk),
    .enable     (window_ram_enable),
    .write      (window_ram_write),
    .address    (window_ram_address),
    .write_data (window_ram_write_data),
    .read_data  (window_ram_read_data)
  );

  // Place memory m, bank p in bank 2m+p
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    tical_sram_256x32 u_ram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[8*bank +: 8]),
      .write_data (bank_write_data[32*bank +: 32]),
      .read_data  (bank_read_data[32*bank +: 32])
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

  // Force one gate's enable for a fault run
  // +fault_gate names the gate, because this bench checks three.
  string gate_fault = "";
  string fault_gate = "";

  initial begin
    if ($value$plusargs("gate_fault=%s", gate_fault)) begin
      if (!$value$plusargs("fault_gate=%s", fault_gate))
        $fatal(1, "gate_fault needs fault_gate=u_port_gate, u_window_gate or u_stage_gate");
      case ({fault_gate, ":", gate_fault})
        "u_port_gate:open":     force dut.u_port_gate.enable = 1'b1;
        "u_port_gate:closed":   force dut.u_port_gate.enable = 1'b0;
        "u_window_gate:open":   force dut.u_window_gate.enable = 1'b1;
        "u_window_gate:closed": force dut.u_window_gate.enable = 1'b0;
        "u_stage_gate:open":    force dut.u_stage_gate.enable = 1'b1;
        "u_stage_gate:closed":  force dut.u_stage_gate.enable = 1'b0;
        default:                $fatal(1, "no fault %s on gate %s", gate_fault, fault_gate);
      endcase
      $display("gate fault: dut.%s.enable forced %s", fault_gate, gate_fault);
    end
  end

  // Compute the twiddle table and the fixed-point transform
  longint cosine_table [256];
  longint sine_table [256];

  initial
    for (int t = 0; t < 256; t++) begin
      cosine_table[t] = longint'(32767.0 * $cos(2.0 * 3.14159265358979323846 * t / 512.0));
      sine_table[t] = longint'(32767.0 * $sin(2.0 * 3.14159265358979323846 * t / 512.0));
    end

  function automatic longint sat16(input longint value);
    return value > 32767 ? 32767 : value < -32768 ? -32768 : value;
  endfunction

  function automatic int rev9(input int position);
    int reversed = 0;
    for (int bit_number = 0; bit_number < 9; bit_number++)
      reversed |= ((position >> bit_number) & 1) << (8 - bit_number);
    return reversed;
  endfunction

  typedef logic [31:0] spectrum_t [512];

  function automatic spectrum_t transform(input int samples [512], input int window [256]);
    longint   re [512];
    longint   im [512];
    spectrum_t result;

    // Pair samples r and r + 256 with the window words w[r] and w[255 - r]
    for (int pair = 0; pair < 256; pair++) begin
      int     r = rev9(2 * pair);
      longint a = longint'(samples[r]) * window[r];
      longint b = longint'(samples[r + 256]) * window[255 - r];
      re[2 * pair] = sat16((a + b + 4096) >>> 13);
      re[2 * pair + 1] = sat16((a - b + 4096) >>> 13);
      im[2 * pair] = 0;
      im[2 * pair + 1] = 0;
    end

    // Run stages 2 to 9
    for (int stage = 2; stage <= 9; stage++) begin
      int half = 1 << (stage - 1);
      for (int i = 0; i < 512; i++) begin
        if ((i & half) == 0) begin
          int     t = (i % half) << (9 - stage);
          longint product_re = re[i + half] * cosine_table[t] + im[i + half] * sine_table[t];
          longint product_im = im[i + half] * cosine_table[t] - re[i + half] * sine_table[t];
          longint a_re = re[i];
          longint a_im = im[i];
          re[i] = sat16((a_re * 32768 + product_re + 32768) >>> 16);
          im[i] = sat16((a_im * 32768 + product_im + 32768) >>> 16);
          re[i + half] = sat16((a_re * 32768 - product_re + 32768) >>> 16);
          im[i + half] = sat16((a_im * 32768 - product_im + 32768) >>> 16);
        end
      end
    end
    foreach (result[k])
      result[k] = {16'(re[k]), 16'(im[k])};
    return result;
  endfunction

  // Model the window and the snapshot
  int window_model [256];
  int snapshot [512];
  bit snapshot_held = 1'b0;
  int ready_countdown = -1;
  int snapshot_delays [$];
  int snapshots_taken = 0;

  // Return capture reads three cycles after the index
  typedef struct {
    int         due;
    logic [7:0] index;
  } capture_read_t;

  capture_read_t capture_reads [$];

  // Check spectrum reads three cycles after the bins
  typedef struct {
    int          due;
    logic [8:0]  bin_a;
    logic [8:0]  bin_b;
    logic [31:0] data_a;
    logic [31:0] data_b;
  } spectrum_read_t;

  spectrum_read_t spectrum_reads [$];
  int             spectrum_reads_checked = 0;

  // Model the blocks
  // A stage issues butterfly j in cycle j of the stage. Stage 1 presents
  // index r_j at the capture read port and reads w[r_j] at the window SRAM
  // pins in cycle j + 1, one cycle ahead of the capture SRAM read, which is
  // the butterfly's cycle 0. In stages 2 to 9 cycle 0 is cycle j + 1, where
  // the read address is at the bank pins. Cycle 7 is the SRAM write.
  int        cycle = 0;
  bit        busy_before = 1'b0;
  bit        in_block = 1'b0;
  int        block_cycle = 0;
  int        block_number = -1;
  int        blocks_done = 0;
  spectrum_t spectra [$];
  int        stream_count = 0;
  int        stream_block = 0;
  int        last_stream_cycle = 0;
  int        arms = 0;
  int        arm_expected = 0;
  int        idle_ready_cycles = 0;
  int        block_starts [$];

  // Track the stage of the butterfly in each pipeline cycle, 0 for none, and
  // of the last one that passed, 0 until one has
  int pipe [8] = '{default: 0};
  int pipe_last [8] = '{default: 0};
  int pipe_block [8] = '{default: 0};

  function automatic int stage_of(input int cycle_in_block);
    return cycle_in_block / STAGE_CYCLES + 1;
  endfunction

  function automatic int slot_index(input int slot);
    return slot % 2 == 0 ? slot / 2 : 255 - slot / 2;
  endfunction

  // Count each gate's cycles by class
  typedef enum int {LOAD, HOLD, OTHER, RESET, SCAN} gate_class_t;

  string gate_names [3] = '{"u_port_gate", "u_window_gate", "u_stage_gate"};
  int    tallies [3][5];
  int    load_misses [3];
  int    hold_pulses [3];

  function automatic void check_gate(input int gate, input gate_class_t gate_class, input logic pulsed,
                                     input logic enable, input string detail);
    tallies[gate][gate_class]++;
    case (gate_class)
      RESET:
        check(pulsed === 1'b1, $sformatf("%s: gated clock %b during reset (enable %b)", gate_names[gate], pulsed,
                                         enable));
      SCAN:
        check(pulsed === 1'b1, $sformatf("%s: gated clock %b with scan_en high", gate_names[gate], pulsed));
      LOAD: begin
        if (pulsed !== 1'b1)
          load_misses[gate]++;
        check(pulsed === 1'b1, $sformatf("%s: gated clock %b in a load cycle, %s (enable %b)", gate_names[gate], pulsed,
                                         detail, enable));
      end
      HOLD: begin
        if (pulsed !== 1'b0)
          hold_pulses[gate]++;
        check(pulsed === 1'b0, $sformatf("%s: gated clock %b in a hold cycle, %s (enable %b)", gate_names[gate], pulsed,
                                         detail, enable));
      end
      default: ;
    endcase
  endfunction

  // Keep the monitor's state between edges
  bit          window_write_seen = 1'b0;
  logic [7:0]  window_write_seen_address;
  logic [15:0] window_write_seen_data;
  bit          spectrum_read_seen = 1'b0;
  int          spectrum_read_memory = 0;
  int          spectrum_block = 0;
  int          spectra_to_read [$];
  bit          enable_before = 1'b0;
  int          cycles_since_rise = 1000;

  // Advance the models at every edge and check the gates and the ports
  // The classes come from the values before the edge, and the gated clocks
  // are sampled a quarter period after it, while clk is high.
  always @(posedge clk) begin : engine_monitor
    int          stage;
    int          count;
    int          issue_stage;
    int          next_pipe [8];
    bit          window_load;
    bit          port_load;
    bit          window_hold;
    bit          stage_load;
    bit          stage_hold;
    bit          uniform;
    bit          pipe_empty;
    bit          engine_read [2];
    bit          engine_write [2];
    bit          readout_read [2];
    gate_class_t port_class;
    gate_class_t window_class;
    gate_class_t stage_class;
    logic        enables [3];
    logic        pulses [3];
    string       stage_detail;

    cycle++;
    enables = '{dut.u_port_gate.enable, dut.u_window_gate.enable, dut.u_stage_gate.enable};

    // Follow the blocks by engine_busy and hold them to 2,376 cycles
    if (rst_n !== 1'b1) begin
      in_block = 1'b0;
      busy_before = 1'b0;
      snapshot_held = 1'b0;
      ready_countdown = -1;
      pipe = '{default: 0};
      pipe_last = '{default: 0};
      block_number = -1;
      capture_reads.delete();
      spectrum_reads.delete();
      spectra_to_read.delete();
    end else begin
      if (engine_busy === 1'b1 && (!busy_before || block_cycle == BLOCK_CYCLES - 1)) begin
        in_block = 1'b1;
        block_cycle = 0;
        block_number++;
        check(snapshot_held, $sformatf("block %0d started without a snapshot", block_number));
        check(engine_enable === 1'b1, $sformatf("block %0d started with engine_enable low", block_number));
        spectra.push_back(transform(snapshot, window_model));
        block_starts.push_back(cycle);
        arm_expected++;
      end else if (engine_busy === 1'b1) begin
        block_cycle++;
      end else begin
        check(!busy_before || block_cycle == BLOCK_CYCLES - 1,
              $sformatf("engine_busy fell in cycle %0d of block %0d", block_cycle, block_number));
        check(engine_busy === 1'b0, $sformatf("engine_busy %b", engine_busy));
        in_block = 1'b0;
      end
      busy_before = engine_busy === 1'b1;

      // Require a block start within two cycles of a held snapshot with the engine running
      if (!in_block && snapshot_held && engine_enable === 1'b1)
        idle_ready_cycles++;
      else
        idle_ready_cycles = 0;
      check(idle_ready_cycles <= 2, "no block start with a snapshot held and engine_enable high");
    end
    stage = in_block ? stage_of(block_cycle) : 0;
    count = in_block ? block_cycle % STAGE_CYCLES : 0;

    // Find the butterfly that enters cycle 0 in the next cycle
    issue_stage = 0;
    if (stage == 1 && count >= 1 && count <= 256)
      issue_stage = 1;
    else if (stage >= 2 && count <= 255)
      issue_stage = stage;

    // Check the capture read port and the window SRAM pins
    if (rst_n === 1'b1) begin
      automatic bit         reading = stage == 1 && count >= 1 && count <= 256;
      automatic logic [7:0] index = reading ? 8'(slot_index(count - 1)) : 'x;
      automatic bit         writing = window_write_seen;
      check(capture_read_enable === reading, $sformatf("capture_read_enable %b in cycle %0d of stage %0d",
                                                       capture_read_enable, count, stage));
      if (reading)
        check(capture_read_index === index, $sformatf("capture index %0d, expected %0d", capture_read_index, index));
      check(window_ram_enable === (reading || writing) && window_ram_write === writing,
            $sformatf("window SRAM enable %b write %b in cycle %0d of stage %0d, expected %b %b", window_ram_enable,
                      window_ram_write, count, stage, reading || writing, writing));
      if (reading)
        check(window_ram_address === index, $sformatf("window read at %0d, expected %0d", window_ram_address, index));
      if (writing)
        check(window_ram_address === window_write_seen_address && window_ram_write_data === window_write_seen_data,
              $sformatf("window write of %h at %0d, expected %h at %0d", window_ram_write_data, window_ram_address,
                        window_write_seen_data, window_write_seen_address));
    end

    // Check the bank pins
    // Stage s of block k reads memory (k + s) mod 2 and writes the other.
    if (rst_n === 1'b1) begin
      for (int memory = 0; memory < 2; memory++) begin
        engine_read[memory] = stage >= 2 && count >= 1 && count <= 256 && (block_number + stage) % 2 == memory;
        engine_write[memory] = pipe[7] != 0 && (pipe_block[7] + pipe[7] - 1) % 2 == memory;
        readout_read[memory] = spectrum_read_seen && spectrum_read_memory == memory;
        check(!(engine_write[memory] && readout_read[memory]),
              $sformatf("readout reads memory %0d while the engine writes it", memory));
        for (int parity = 0; parity < 2; parity++) begin
          automatic int bank = 2 * memory + parity;
          check(bank_enable[bank] === (engine_read[memory] || engine_write[memory] || readout_read[memory])
                && bank_write[bank] === engine_write[memory],
                $sformatf("bank %0d enable %b write %b in cycle %0d of stage %0d, expected %b %b", bank,
                          bank_enable[bank], bank_write[bank], count, stage,
                          engine_read[memory] || engine_write[memory] || readout_read[memory], engine_write[memory]));
        end
      end
    end

    // Check the stage-9 stream and the end of the spectrum
    if (rst_n === 1'b1 && stream_valid === 1'b1) begin
      automatic logic [31:0] expected = spectra[block_number][stream_count];
      check(stage == 9, $sformatf("stream_valid in stage %0d", stage));
      check(stream_bin === 8'(stream_count) && {stream_re, stream_im} === expected,
            $sformatf("block %0d stream bin %0d (%0d, %0d), expected bin %0d (%0d, %0d)", block_number, stream_bin,
                      $signed(stream_re), $signed(stream_im), stream_count, $signed(expected[31:16]),
                      $signed(expected[15:0])));
      stream_count++;
      stream_block = block_number;
      last_stream_cycle = cycle;
    end
    if (rst_n === 1'b1 && spectrum_done === 1'b1) begin
      check(stream_count == 256, $sformatf("spectrum_done after %0d stream values", stream_count));
      check(cycle >= last_stream_cycle + 2 && cycle <= block_starts[block_starts.size() - 1] + BLOCK_CYCLES + 2,
            $sformatf("spectrum_done %0d cycles after the last stream value", cycle - last_stream_cycle));
      stream_count = 0;
      blocks_done++;
      spectra_to_read.push_back(stream_block);
    end
    check(rst_n !== 1'b1 || spectrum_done !== 1'bx, "spectrum_done unknown");

    // Check the arm
    // The engine arms the capture unit when it starts and after the last stage-1 read.
    if (rst_n === 1'b1 && engine_enable === 1'b1 && !enable_before)
      cycles_since_rise = 0;
    else if (cycles_since_rise < 1000)
      cycles_since_rise++;
    if (rst_n === 1'b1 && capture_arm === 1'b1) begin
      arms++;
      if (in_block) begin
        check(stage == 1 && count >= 257 && count <= 263,
              $sformatf("capture_arm in cycle %0d of stage %0d", count, stage));
        arm_expected--;
      end else begin
        check(cycles_since_rise <= 2, "capture_arm while idle without a rising engine_enable");
      end
    end
    check(rst_n !== 1'b1 || capture_arm !== 1'bx, "capture_arm unknown");

    // Classify the port gate's cycle
    port_load = window_write === 1'b1 || (stage == 1 && count <= 255);
    port_class = port_load ? LOAD : HOLD;

    // Classify the window gate's cycle
    // The words load where one leaves the window SRAM and hold outside stage 1
    // or with the pipeline empty.
    pipe_empty = 1'b1;
    foreach (pipe[k])
      if (pipe[k] != 0)
        pipe_empty = 1'b0;
    window_load = stage == 1 && count >= 2 && count <= 257;
    window_hold = stage != 1 || pipe_empty;
    window_class = window_load ? LOAD : window_hold ? HOLD : OTHER;

    // Classify the stage gate's cycle
    // Load where a butterfly enters pipeline cycle 1 to 6 with another stage
    // than the last one there, hold with the pipeline empty or with every
    // stage number in it and entering it the same.
    next_pipe[0] = issue_stage;
    for (int k = 1; k < 8; k++)
      next_pipe[k] = pipe[k - 1];
    stage_load = 1'b0;
    stage_detail = "";
    uniform = pipe_last[0] != 0;
    for (int k = 0; k < 8; k++) begin
      uniform = uniform && pipe_last[k] == pipe_last[0] && (next_pipe[k] == 0 || next_pipe[k] == pipe_last[0]);
      if (k >= 1 && k <= 6 && next_pipe[k] != 0 && pipe_last[k] != 0 && next_pipe[k] != pipe_last[k]) begin
        stage_load = 1'b1;
        stage_detail = $sformatf("stage %0d enters cycle %0d after stage %0d", next_pipe[k], k, pipe_last[k]);
      end
    end
    stage_hold = pipe_empty || uniform;
    stage_class = stage_load ? LOAD : stage_hold ? HOLD : OTHER;
    if (!stage_load)
      stage_detail = pipe_empty ? "pipeline empty" : $sformatf("every stage number %0d", pipe_last[0]);

    // Advance the pipeline
    for (int k = 7; k >= 1; k--) begin
      pipe[k] = pipe[k - 1];
      pipe_block[k] = pipe_block[k - 1];
    end
    pipe[0] = issue_stage;
    pipe_block[0] = block_number;
    foreach (pipe[k])
      if (pipe[k] != 0)
        pipe_last[k] = pipe[k];

    // Serve the capture read port and take the window words
    if (rst_n === 1'b1) begin
      if (capture_read_enable === 1'b1)
        capture_reads.push_back('{cycle + 2, capture_read_index});
      if (capture_reads.size() > 0 && capture_reads[0].due == cycle) begin
        automatic capture_read_t read = capture_reads.pop_front();
        capture_sample_low <= 12'(snapshot[read.index]);
        capture_sample_high <= 12'(snapshot[read.index + 256]);
      end else begin
        capture_sample_low <= 'x;
        capture_sample_high <= 'x;
      end
      window_write_seen = window_write === 1'b1;
      if (window_write === 1'b1) begin
        check(!in_block, "window write during a block");
        window_model[window_write_address] = window_write_data;
        window_write_seen_address = window_write_address;
        window_write_seen_data = window_write_data;
      end

      // Take a snapshot some cycles after each arm
      if (capture_arm === 1'b1) begin
        snapshot_held = 1'b0;
        ready_countdown = snapshot_delays.size() > 0 ? snapshot_delays.pop_front() : 80;
      end else if (ready_countdown > 0) begin
        ready_countdown--;
      end else if (ready_countdown == 0) begin
        foreach (snapshot[n])
          snapshot[n] = int'($urandom_range(4095)) - 2048;
        snapshot_held = 1'b1;
        ready_countdown = -1;
        snapshots_taken++;
      end
      snapshot_ready <= snapshot_held;
      enable_before = engine_enable === 1'b1;

      // Check the spectrum reads due in this cycle and queue the new one
      if (spectrum_reads.size() > 0 && spectrum_reads[0].due == cycle) begin
        automatic spectrum_read_t read = spectrum_reads.pop_front();
        spectrum_reads_checked++;
        check(spectrum_data_a === read.data_a && spectrum_data_b === read.data_b,
              $sformatf("spectrum bins %0d and %0d read as %h and %h, expected %h and %h", read.bin_a, read.bin_b,
                        spectrum_data_a, spectrum_data_b, read.data_a, read.data_b));
      end
      spectrum_read_seen = spectrum_read === 1'b1;
      if (spectrum_read === 1'b1) begin
        spectrum_read_memory = spectrum_block % 2;
        spectrum_reads.push_back('{cycle + 3, spectrum_bin_a, spectrum_bin_b,
                                   spectra[spectrum_block][spectrum_bin_a], spectra[spectrum_block][spectrum_bin_b]});
      end
    end else begin
      snapshot_ready <= 1'b0;
      window_write_seen = 1'b0;
      spectrum_read_seen = 1'b0;
      enable_before = 1'b0;
    end

    // Sample the gated clocks
    #(CLK_PERIOD_NS / 4.0);
    pulses = '{dut.u_port_gate.gated_clk, dut.u_window_gate.gated_clk, dut.u_stage_gate.gated_clk};
    if (rst_n !== 1'b1) begin
      port_class = RESET;
      window_class = RESET;
      stage_class = RESET;
    end else if (scan_en === 1'b1) begin
      port_class = SCAN;
      window_class = SCAN;
      stage_class = SCAN;
    end
    check_gate(0, port_class, pulses[0], enables[0], $sformatf("cycle %0d of stage %0d, window write %b", count, stage,
                                                                window_write));
    check_gate(1, window_class, pulses[1], enables[1], $sformatf("cycle %0d of stage %0d", count, stage));
    check_gate(2, stage_class, pulses[2], enables[2], $sformatf("cycle %0d of stage %0d, %s", count, stage,
                                                                stage_detail));
  end

  // Model the readout
  // Read every bin pair of each spectrum once in the 256 cycles after
  // spectrum_done, in random order, bins 2k and 2k + 1 in either port.
  initial
    forever begin
      @(negedge clk);
      if (spectra_to_read.size() > 0) begin
        automatic int order [256];
        spectrum_block = spectra_to_read.pop_front();
        foreach (order[k])
          order[k] = k;
        order.shuffle();
        foreach (order[k]) begin
          automatic bit swap = $urandom_range(1);
          spectrum_read = 1'b1;
          spectrum_bin_a = 9'(2 * order[k] + swap);
          spectrum_bin_b = 9'(2 * order[k] + !swap);
          @(negedge clk);
        end
        spectrum_read = 1'b0;
        spectrum_bin_a = 'x;
        spectrum_bin_b = 'x;
      end
    end

  // Load window words from a pointer with random gaps, as the register file sends them
  task automatic load_window(input int first, input int count, input bit random_words);
    for (int word = 0; word < count; word++) begin
      @(negedge clk);
      window_write = 1'b1;
      window_write_address = 8'(first + word);
      window_write_data = random_words ? 16'($urandom)
                                        : 16'($rtoi(65535.0 * (0.5 - 0.5 * $cos(2.0 * 3.14159265358979323846
                                                                                * (first + word) / 511.0))));
      @(negedge clk);
      window_write = 1'b0;
      window_write_address = 'x;
      window_write_data = 'x;
      repeat ($urandom_range(5)) @(negedge clk);
    end
  endtask

  // Run blocks and wait until the engine is idle
  task automatic run_blocks(input int blocks);
    int target = blocks_done + blocks;
    @(negedge clk);
    engine_enable = 1'b1;
    while (blocks_done < target - 1)
      @(negedge clk);
    while (!(in_block && stage_of(block_cycle) == 5))
      @(negedge clk);
    engine_enable = 1'b0;
    while (blocks_done < target || in_block || spectrum_read === 1'b1)
      @(negedge clk);
    repeat (20) @(negedge clk);
  endtask

  // Run the sequence
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    progress($sformatf("FFT engine gates, seed %0d", seed));

    // Reset from the unknown start, long enough to fill the stage numbers
    #0.5;
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    progress("random window loaded from pointer 0xA0");
    load_window(8'hA0, 256, 1'b1);

    progress("scan_en high for three idle cycles");
    @(negedge clk);
    scan_en = 1'b1;
    repeat (3) @(negedge clk);
    scan_en = 1'b0;
    repeat (5) @(negedge clk);

    // Delay each snapshot after its arm, the fifth one past the end of its block
    snapshot_delays = '{80, 120, 300, 70, 2300, 100, 64};
    progress("five blocks, four of them back to back");
    run_blocks(5);

    progress("Hann window words 0 to 99 loaded, then three blocks");
    load_window(0, 100, 1'b0);
    snapshot_delays = '{64, 200, 150};
    run_blocks(3);

    progress("reset with the engine idle, window loaded again, one block");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    load_window(0, 256, 1'b1);
    spectra.delete();
    blocks_done = 0;
    snapshot_delays = '{90};
    run_blocks(1);

    check(blocks_done == 1 && block_number == 0, $sformatf("%0d blocks after the reset", blocks_done));
    check(arm_expected == 0, $sformatf("%0d blocks without an arm after stage 1", arm_expected));
    for (int gate = 0; gate < 3; gate++) begin
      progress($sformatf("%s: %0d load cycles, %0d hold cycles, %0d reset cycles, %0d scan cycles checked, %0d not",
                         gate_names[gate], tallies[gate][LOAD], tallies[gate][HOLD], tallies[gate][RESET],
                         tallies[gate][SCAN], tallies[gate][OTHER]));
      progress($sformatf("%s: %0d load cycles without a pulse, %0d hold cycles with one", gate_names[gate],
                         load_misses[gate], hold_pulses[gate]));
    end
    progress($sformatf("%0d snapshots, %0d arms, %0d spectrum reads checked", snapshots_taken, arms,
                       spectrum_reads_checked));
    finish_bench();
  end

  // Stop a hung run
  initial begin
    #(60000.0 * CLK_PERIOD_NS);
    fail("watchdog");
    finish_bench();
  end

  task automatic finish_bench();
    progress($sformatf("%0d checks, %0d failures", checks, failures));
    if (failures == 0) begin
      $display("UNIT PASS fft_gates_tb");
      $finish(0);
    end else begin
      $display("UNIT FAIL fft_gates_tb");
      $fatal(1, "%0d failures", failures);
    end
  endtask

endmodule
