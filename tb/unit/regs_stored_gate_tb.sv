// Register file clock gate testbench

`timescale 1ns / 1ps

module regs_stored_gate_tb;

  localparam real CLK_PERIOD_NS = 7.142;
  localparam int  TONES         = 16;

  // Name the register addresses
  localparam logic [7:0] ADDR_ID               = 8'h00;
  localparam logic [7:0] ADDR_CTRL             = 8'h01;
  localparam logic [7:0] ADDR_STATUS           = 8'h02;
  localparam logic [7:0] ADDR_AVERAGE          = 8'h03;
  localparam logic [7:0] ADDR_GUARD            = 8'h04;
  localparam logic [7:0] ADDR_FLOOR            = 8'h05;
  localparam logic [7:0] ADDR_SKIP_FRACTION    = 8'h06;
  localparam logic [7:0] ADDR_OFFSET_LIMIT     = 8'h07;
  localparam logic [7:0] ADDR_WINDOW_ADDRESS   = 8'h08;
  localparam logic [7:0] ADDR_WINDOW_DATA_LOW  = 8'h09;
  localparam logic [7:0] ADDR_WINDOW_DATA_HIGH = 8'h0A;
  localparam logic [7:0] ADDR_TONE_SELECT      = 8'h0B;
  localparam logic [7:0] ADDR_TONE_BIN         = 8'h0C;
  localparam logic [7:0] ADDR_BLOCK_COUNT      = 8'h0D;
  localparam logic [7:0] ADDR_SKIPPED_SOLVES   = 8'h0E;
  localparam logic [7:0] ADDR_SOLVE_COUNT      = 8'h0F;
  localparam logic [7:0] ADDR_TONE_COUNT       = 8'h10;
  localparam logic [7:0] ADDR_RESULT           = 8'h11;
  localparam logic [7:0] ADDR_OFFSET_GUARD     = 8'h12;
  localparam int         LAST_ADDRESS          = 8'h12;

  // Instantiate the register file
  logic               clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               scan_en = 1'b0;
  logic               ring_request = 1'b0;
  logic               ring_read = 1'b0;
  logic [7:0]         ring_address = '0;
  logic [7:0]         ring_write_data = '0;
  logic               ring_acknowledge;
  logic [7:0]         ring_read_data;
  logic               engine_enable;
  logic               accumulate;
  logic [2:0]         average_log2;
  logic [4:0]         guard;
  logic [7:0]         tone_floor;
  logic [7:0]         skip_fraction;
  logic [7:0]         offset_limit;
  logic [4:0]         offset_guard;
  logic               window_write;
  logic [7:0]         window_write_address;
  logic [15:0]        window_write_data;
  logic               window_reload;
  logic [23:0]        window_sum;
  logic               engine_busy = 1'b0;
  logic               spectrum_done = 1'b0;
  logic               run_active = 1'b0;
  logic               solver_busy = 1'b0;
  logic               coef_pending = 1'b0;
  logic               list_valid = 1'b0;
  logic [8*TONES-1:0] tone_bins = '0;
  logic               offset_flag = 1'b0;
  logic               solve_skipped = 1'b0;
  logic               publish = 1'b0;
  logic               offset_had_data = 1'b0;
  logic               slope_had_data = 1'b0;

  tical_regs #(
    .TONES (TONES)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .ring_request         (ring_request),
    .ring_read            (ring_read),
    .ring_address         (ring_address),
    .ring_write_data      (ring_write_data),
    .ring_acknowledge     (ring_acknowledge),
    .ring_read_data       (ring_read_data),
    .engine_enable        (engine_enable),
    .accumulate           (accumulate),
    .average_log2         (average_log2),
    .guard                (guard),
    .tone_floor           (tone_floor),
    .skip_fraction        (skip_fraction),
    .offset_limit         (offset_limit),
    .offset_guard         (offset_guard),
    .window_write         (window_write),
    .window_write_address (window_write_address),
    .window_write_data    (window_write_data),
    .window_reload        (window_reload),
    .window_sum           (window_sum),
    .engine_busy          (engine_busy),
    .spectrum_done        (spectrum_done),
    .run_active           (run_active),
    .solver_busy          (solver_busy),
    .coef_pending         (coef_pending),
    .list_valid           (list_valid),
    .tone_bins            (tone_bins),
    .offset_flag          (offset_flag),
    .solve_skipped        (solve_skipped),
    .publish              (publish),
    .offset_had_data      (offset_had_data),
    .slope_had_data       (slope_had_data)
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
    if ($value$plusargs("fault_gate=%s", gate_name) && gate_name != "u_stored_gate")
      $fatal(1, "this bench has the gate u_stored_gate only, not %s", gate_name);
    if ($value$plusargs("gate_fault=%s", gate_fault)) begin
      case (gate_fault)
        "open":   force dut.u_stored_gate.enable = 1'b1;
        "closed": force dut.u_stored_gate.enable = 1'b0;
        default:  $fatal(1, "gate_fault is open or closed, not %s", gate_fault);
      endcase
      $display("gate fault: dut.u_stored_gate.enable forced %s", gate_fault);
    end
  end

  // Model the register file
  bit          request_first;
  bit          request_seen;
  bit          model_acknowledge;
  bit          run_before = 1'b0;
  logic [7:0]  model_read_data = 'x;
  bit          model_run;
  bit          model_accumulate;
  logic [2:0]  model_average;
  logic [4:0]  model_guard;
  logic [7:0]  model_floor;
  logic [7:0]  model_skip_fraction;
  logic [7:0]  model_offset_limit;
  logic [4:0]  model_offset_guard;
  logic [4:0]  model_tone_select;
  logic [7:0]  model_pointer;
  int          model_load_count;
  bit          model_window_valid;
  bit          model_window_error;
  logic [7:0]  model_window_low;
  logic [23:0] model_window_sum;
  logic [7:0]  model_block_count;
  logic [7:0]  model_skipped;
  logic [7:0]  model_solve_count;
  logic [1:0]  model_result;

  // Model the window port and the two steps of each addition to the sum
  bit          model_window_write = 1'b0;
  logic [7:0]  model_write_address;
  logic [15:0] model_write_data;
  bit          carry_due = 1'b0;
  logic [15:0] window_words [256];
  int          words_stored = 0;
  int          words_refused = 0;
  int          reloads = 0;
  int          carries = 0;

  task automatic reset_model();
    request_first = 1'b0;
    request_seen = 1'b0;
    model_acknowledge = 1'b0;
    run_before = 1'b0;
    model_run = 1'b0;
    model_accumulate = 1'b0;
    model_average = 3'd3;
    model_guard = 5'd4;
    model_floor = 8'h10;
    model_skip_fraction = 8'h40;
    model_offset_limit = 8'h10;
    model_offset_guard = 5'd8;
    model_tone_select = 5'd0;
    model_pointer = 8'h00;
    model_load_count = 0;
    model_window_valid = 1'b0;
    model_window_error = 1'b0;
    model_window_low = 8'h00;
    model_window_sum = 24'd0;
    model_block_count = 8'h00;
    model_skipped = 8'h00;
    model_solve_count = 8'h00;
    model_result = 2'b00;
    model_window_write = 1'b0;
    carry_due = 1'b0;
  endtask

  function automatic logic [7:0] model_status();
    return {offset_flag, list_valid, model_window_error, coef_pending,
            solver_busy, run_active, model_window_valid, engine_busy};
  endfunction

  function automatic logic [7:0] model_tone_bin();
    if (!list_valid || model_tone_select == 0 || model_tone_select > TONES)
      return 8'h00;
    return tone_bins[8*model_tone_select-1 -: 8];
  endfunction

  function automatic logic [7:0] model_value(input logic [7:0] address);
    case (address)
      ADDR_ID:              return 8'h7C;
      ADDR_CTRL:            return {6'd0, model_accumulate, model_run};
      ADDR_STATUS:          return model_status();
      ADDR_AVERAGE:         return {5'd0, model_average};
      ADDR_GUARD:           return {3'd0, model_guard};
      ADDR_FLOOR:           return model_floor;
      ADDR_SKIP_FRACTION:   return model_skip_fraction;
      ADDR_OFFSET_LIMIT:    return model_offset_limit;
      ADDR_WINDOW_ADDRESS:  return model_pointer;
      ADDR_WINDOW_DATA_LOW: return model_window_low;
      ADDR_TONE_SELECT:     return {3'd0, model_tone_select};
      ADDR_TONE_BIN:        return model_tone_bin();
      ADDR_BLOCK_COUNT:     return model_block_count;
      ADDR_SKIPPED_SOLVES:  return model_skipped;
      ADDR_SOLVE_COUNT:     return model_solve_count;
      ADDR_TONE_COUNT:      return 8'(TONES);
      ADDR_RESULT:          return {6'd0, model_result};
      ADDR_OFFSET_GUARD:    return {3'd0, model_offset_guard};
      default:              return 8'h00;
    endcase
  endfunction

  // Count the gate's cycles by class
  int load_cycles = 0;
  int hold_cycles = 0;
  int scan_cycles = 0;
  int reset_cycles = 0;
  int load_misses = 0;
  int hold_pulses = 0;
  int accesses = 0;

  // Expect window_reload in the current cycle
  bit reload_now;

  // Advance the model at every edge and check the gate and the outputs
  // The class comes from the values before the edge, and the gated clock is
  // sampled a quarter period after it, while clk is high.
  always @(posedge clk) begin : register_monitor
    bit          execute;
    bit          load;
    bit          word_added;
    bit          carry_added;
    bit          window_idle;
    bit          store;
    logic        pulsed;
    logic        enable;
    logic [16:0] low_sum;
    string       events;

    enable = dut.u_stored_gate.enable;
    execute = 1'b0;
    word_added = 1'b0;
    carry_added = 1'b0;
    reload_now = 1'b0;
    events = "";
    if (rst_n !== 1'b1) begin
      reset_model();
    end else begin
      execute = request_seen && !model_acknowledge;
      word_added = model_window_write;
      carry_added = carry_due;
      window_idle = !model_run && !engine_busy && !solver_busy && !(run_before && !run_active);
      store = 1'b0;

      // Check the reload pulse
      reload_now = execute && !ring_read && ring_address == ADDR_WINDOW_ADDRESS && window_idle;
      check(window_reload === reload_now, $sformatf("window_reload %b, expected %b", window_reload, reload_now));

      // Add the word on the window port and then its carry
      carry_due = 1'b0;
      if (word_added) begin
        low_sum = {1'b0, model_window_sum[15:0]} + {1'b0, model_write_data};
        model_window_sum[15:0] = low_sum[15:0];
        carry_due = low_sum[16];
      end
      if (carry_added) begin
        model_window_sum[23:16] = model_window_sum[23:16] + 8'd1;
        carries++;
      end

      // Execute the access
      if (execute) begin
        accesses++;
        model_read_data = ring_read ? model_value(ring_address) : 'x;
        if (!ring_read) begin
          case (ring_address)
            ADDR_CTRL:            {model_accumulate, model_run} = ring_write_data[1:0];
            ADDR_AVERAGE:         model_average = ring_write_data[2:0];
            ADDR_GUARD:           model_guard = ring_write_data[4:0];
            ADDR_FLOOR:           model_floor = ring_write_data;
            ADDR_SKIP_FRACTION:   model_skip_fraction = ring_write_data;
            ADDR_OFFSET_LIMIT:    model_offset_limit = ring_write_data;
            ADDR_OFFSET_GUARD:    model_offset_guard = ring_write_data[4:0];
            ADDR_TONE_SELECT:     model_tone_select = ring_write_data[4:0];
            ADDR_WINDOW_DATA_LOW: model_window_low = ring_write_data;
            ADDR_WINDOW_ADDRESS: begin
              if (window_idle) begin
                model_pointer = ring_write_data;
                model_load_count = 0;
                model_window_valid = 1'b0;
                model_window_sum = 24'd0;
                model_window_error = 1'b0;
                carry_due = 1'b0;
                reloads++;
              end else begin
                model_window_error = 1'b1;
                words_refused++;
              end
            end
            ADDR_WINDOW_DATA_HIGH: begin
              if (window_idle && !model_window_valid) begin
                store = 1'b1;
                model_write_address = model_pointer;
                model_write_data = {ring_write_data, model_window_low};
                window_words[model_pointer] = model_write_data;
                model_pointer = model_pointer + 8'd1;
                model_load_count++;
                words_stored++;
                if (model_load_count == 256)
                  model_window_valid = 1'b1;
              end else begin
                model_window_error = 1'b1;
                words_refused++;
              end
            end
            default: ;
          endcase
        end
      end
      model_window_write = store;

      // Count the events
      if (spectrum_done === 1'b1)
        model_block_count = model_block_count + 8'd1;
      if (solve_skipped === 1'b1 && model_skipped != 8'hFF)
        model_skipped = model_skipped + 8'd1;
      if (publish === 1'b1) begin
        model_solve_count = model_solve_count + 8'd1;
        model_result = {slope_had_data, offset_had_data};
      end

      // Step the request synchronizer and the acknowledge
      model_acknowledge = request_seen;
      request_seen = request_first;
      request_first = ring_request;
      run_before = run_active;
    end
    load = execute || word_added || carry_added || spectrum_done === 1'b1 || solve_skipped === 1'b1
        || publish === 1'b1;
    if (execute)
      events = {events, " access"};
    if (word_added)
      events = {events, " word"};
    if (carry_added)
      events = {events, " carry"};
    if (spectrum_done === 1'b1)
      events = {events, " block end"};
    if (solve_skipped === 1'b1)
      events = {events, " skipped solve"};
    if (publish === 1'b1)
      events = {events, " publish"};

    #(CLK_PERIOD_NS / 4.0);
    pulsed = dut.u_stored_gate.gated_clk;
    if (rst_n !== 1'b1) begin
      reset_cycles++;
      check(pulsed === 1'b1, $sformatf("u_stored_gate: gated clock %b during reset (enable %b)", pulsed, enable));
    end else if (scan_en === 1'b1) begin
      scan_cycles++;
      check(pulsed === 1'b1, $sformatf("u_stored_gate: gated clock %b with scan_en high", pulsed));
    end else if (load) begin
      load_cycles++;
      if (pulsed !== 1'b1)
        load_misses++;
      check(pulsed === 1'b1, $sformatf("u_stored_gate: gated clock %b in a load cycle (%s, enable %b)",
                                       pulsed, events.substr(1, events.len() - 1), enable));
    end else begin
      hold_cycles++;
      if (pulsed !== 1'b0)
        hold_pulses++;
      check(pulsed === 1'b0, $sformatf("u_stored_gate: gated clock %b in a hold cycle (enable %b)", pulsed, enable));
    end
    check_outputs();
  end

  // Compare the outputs with the model after an edge
  function automatic void check_outputs();
    check(ring_acknowledge === model_acknowledge,
          $sformatf("ring_acknowledge %b, expected %b", ring_acknowledge, model_acknowledge));
    if (!$isunknown(model_read_data))
      check(ring_read_data === model_read_data,
            $sformatf("ring_read_data %h, expected %h", ring_read_data, model_read_data));
    check(accumulate === model_accumulate, $sformatf("accumulate %b, expected %b", accumulate, model_accumulate));
    check(engine_enable === (model_run && model_window_valid),
          $sformatf("engine_enable %b with RUN %b and WINDOW_VALID %b", engine_enable, model_run, model_window_valid));
    check(average_log2 === model_average, $sformatf("average_log2 %0d, expected %0d", average_log2, model_average));
    check(guard === model_guard, $sformatf("guard %0d, expected %0d", guard, model_guard));
    check(tone_floor === model_floor, $sformatf("tone_floor %h, expected %h", tone_floor, model_floor));
    check(skip_fraction === model_skip_fraction,
          $sformatf("skip_fraction %h, expected %h", skip_fraction, model_skip_fraction));
    check(offset_limit === model_offset_limit,
          $sformatf("offset_limit %h, expected %h", offset_limit, model_offset_limit));
    check(offset_guard === model_offset_guard,
          $sformatf("offset_guard %0d, expected %0d", offset_guard, model_offset_guard));
    check(window_sum === model_window_sum, $sformatf("window_sum %0d, expected %0d", window_sum, model_window_sum));
    check(window_write === model_window_write,
          $sformatf("window_write %b, expected %b", window_write, model_window_write));
    if (model_window_write)
      check(window_write_address === model_write_address && window_write_data === model_write_data,
            $sformatf("window word %h at %h, expected %h at %h", window_write_data, window_write_address,
                      model_write_data, model_write_address));
  endfunction

  // Ring access as the ring node makes it
  // The fields are held from the request until the acknowledge falls, and
  // are scrambled while no access is open.
  task automatic ring_access(input bit read, input logic [7:0] address, input logic [7:0] data,
                             output logic [7:0] value);
    int wait_cycles;
    @(negedge clk);
    ring_read = read;
    ring_address = address;
    ring_write_data = data;
    ring_request = 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (ring_acknowledge !== 1'b1 && wait_cycles < 8);
    check(ring_acknowledge === 1'b1, $sformatf("no acknowledge to the access of %h", address));
    value = ring_read_data;
    ring_request = 1'b0;
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (ring_acknowledge !== 1'b0 && wait_cycles < 8);
    check(ring_acknowledge === 1'b0, $sformatf("acknowledge of %h not withdrawn", address));
    ring_read = $urandom_range(1);
    ring_address = $urandom;
    ring_write_data = $urandom;
  endtask

  // Group the addresses
  logic [7:0] unused_addresses [3] = '{8'h20, 8'h7F, 8'hFF};
  logic [7:0] read_only_addresses [9] = '{ADDR_ID, ADDR_STATUS, ADDR_TONE_BIN, ADDR_BLOCK_COUNT, ADDR_SKIPPED_SOLVES,
                                          ADDR_SOLVE_COUNT, ADDR_TONE_COUNT, ADDR_RESULT, 8'h13};
  logic [7:0] settings [8] = '{ADDR_CTRL, ADDR_AVERAGE, ADDR_GUARD, ADDR_FLOOR, ADDR_SKIP_FRACTION,
                               ADDR_OFFSET_LIMIT, ADDR_TONE_SELECT, ADDR_OFFSET_GUARD};

  task automatic write_register(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] value;
    ring_access(1'b0, address, data, value);
  endtask

  // Read a register against the model's value in the cycle of execution
  task automatic read_register(input logic [7:0] address);
    logic [7:0] value;
    ring_access(1'b1, address, $urandom, value);
    check(value === model_read_data, $sformatf("register %h reads %h, expected %h", address, value, model_read_data));
  endtask

  // Read every register and some unused addresses
  task automatic read_all();
    for (int address = 0; address <= LAST_ADDRESS + 1; address++)
      read_register(8'(address));
    foreach (unused_addresses[k]) begin
      read_register(unused_addresses[k]);
      check(model_read_data === 8'h00, $sformatf("model reads %h at unused address %h", model_read_data,
                                                 unused_addresses[k]));
    end
  endtask

  // Load window words, mostly large ones so that the sum carries often
  task automatic load_words(input int count);
    for (int word = 0; word < count; word++) begin
      logic [15:0] value = $urandom_range(3) == 0 ? 16'($urandom) : 16'hC000 | 16'($urandom);
      write_register(ADDR_WINDOW_DATA_LOW, value[7:0]);
      write_register(ADDR_WINDOW_DATA_HIGH, value[15:8]);
      if (word % 64 == 63)
        read_register(ADDR_WINDOW_ADDRESS);
    end
  endtask

  // Add up the stored words
  function automatic logic [23:0] stored_sum();
    logic [23:0] sum = '0;
    foreach (window_words[address])
      sum += 24'(window_words[address]);
    return sum;
  endfunction

  // Pulse the events of the other units
  int block_ends = 0;
  int skipped_solves = 0;
  int publishes = 0;

  task automatic pulse_events(input int count, input int gap_limit);
    for (int event_number = 0; event_number < count; event_number++) begin
      int kind = $urandom_range(9);
      @(negedge clk);
      if (kind < 5) begin
        spectrum_done = 1'b1;
        block_ends++;
      end else if (kind < 9) begin
        solve_skipped = 1'b1;
        skipped_solves++;
      end else begin
        publish = 1'b1;
        offset_had_data = $urandom_range(1);
        slope_had_data = $urandom_range(1);
        publishes++;
      end
      if ($urandom_range(3) == 0) begin
        solve_skipped = solve_skipped | spectrum_done;
        skipped_solves += spectrum_done;
      end
      @(negedge clk);
      spectrum_done = 1'b0;
      solve_skipped = 1'b0;
      publish = 1'b0;
      repeat ($urandom_range(gap_limit)) @(negedge clk);
    end
  endtask

  // Change the status inputs while the ring reads
  task automatic stir_status(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if ($urandom_range(7) == 0) begin
        {engine_busy, solver_busy, coef_pending, offset_flag} = 4'($urandom);
        list_valid = $urandom_range(1);
        for (int slot = 0; slot < TONES; slot++)
          tone_bins[8*slot +: 8] = $urandom;
      end
    end
  endtask

  task automatic reset_block(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // Run the sequence
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    progress($sformatf("register file gate, seed %0d", seed));

    // Reset from the unknown start
    #0.5;
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    progress("reset values of every register");
    read_all();

    progress("writes of every register, read back");
    foreach (settings[k])
      write_register(settings[k], $urandom);
    foreach (read_only_addresses[k])
      write_register(read_only_addresses[k], $urandom);
    foreach (unused_addresses[k])
      write_register(unused_addresses[k], $urandom);
    read_all();
    write_register(ADDR_CTRL, 8'h00);

    progress("window load of 256 words from pointer 0x35");
    write_register(ADDR_WINDOW_ADDRESS, 8'h35);
    load_words(256);
    read_all();
    check(model_window_valid, "WINDOW_VALID not set after 256 words");
    check(window_sum === stored_sum(), $sformatf("window_sum %0d, the words add up to %0d", window_sum, stored_sum()));

    progress("window writes refused with WINDOW_VALID, RUN, ENGINE_BUSY, SOLVER_BUSY and a falling RUN_ACTIVE");
    write_register(ADDR_WINDOW_DATA_HIGH, 8'h12);
    read_register(ADDR_STATUS);
    write_register(ADDR_CTRL, 8'h03);
    read_register(ADDR_STATUS);
    write_register(ADDR_WINDOW_ADDRESS, 8'h00);
    write_register(ADDR_CTRL, 8'h02);
    write_register(ADDR_WINDOW_ADDRESS, 8'h00);
    check(!model_window_valid && !model_window_error, "reload not accepted with the engine stopped");
    load_words(10);
    engine_busy = 1'b1;
    write_register(ADDR_WINDOW_DATA_HIGH, 8'h55);
    write_register(ADDR_WINDOW_ADDRESS, 8'h10);
    engine_busy = 1'b0;
    solver_busy = 1'b1;
    write_register(ADDR_WINDOW_DATA_HIGH, 8'h56);
    solver_busy = 1'b0;
    read_all();

    // Let RUN_ACTIVE fall in the cycle in which a WINDOW_ADDRESS write executes,
    // where it is refused, and then one cycle earlier, where it is accepted
    for (int lead = 0; lead < 2; lead++) begin
      logic [7:0] value;
      run_active = 1'b1;
      repeat (3) @(negedge clk);
      fork
        ring_access(1'b0, ADDR_WINDOW_ADDRESS, 8'h40 + 8'(lead), value);
        begin
          repeat (3 - lead) @(negedge clk);
          run_active = 1'b0;
        end
      join
      check(model_window_error == (lead == 0) && (lead == 0 || model_pointer == 8'h41),
            $sformatf("WINDOW_ADDRESS write with RUN_ACTIVE falling %0d cycles ahead missed its cycle", lead));
      read_register(ADDR_STATUS);
    end
    load_words(256);
    check(window_sum === stored_sum(), $sformatf("window_sum %0d, the words add up to %0d", window_sum, stored_sum()));
    read_all();

    progress("block ends, skipped solves and publishes, with reads alongside");
    fork
      pulse_events(700, 4);
      repeat (40) begin
        read_register(ADDR_BLOCK_COUNT);
        read_register(ADDR_SKIPPED_SOLVES);
        read_register(ADDR_SOLVE_COUNT);
        read_register(ADDR_RESULT);
      end
    join
    read_all();
    check(block_ends > 256 && skipped_solves > 256,
          $sformatf("%0d block ends and %0d skipped solves, too few to wrap and saturate", block_ends, skipped_solves));
    check(model_skipped == 8'hFF, $sformatf("SKIPPED_SOLVES at %0d, not saturated", model_skipped));

    progress("tone list and status reads while the inputs change");
    fork
      stir_status(1200);
      for (int slot = 0; slot < 32; slot++) begin
        write_register(ADDR_TONE_SELECT, 8'(slot) | 8'($urandom) & 8'hE0);
        read_register(ADDR_TONE_BIN);
        read_register(ADDR_STATUS);
      end
    join
    {engine_busy, solver_busy, coef_pending, offset_flag} = '0;

    progress("scan_en high for three idle cycles");
    @(negedge clk);
    scan_en = 1'b1;
    repeat (3) @(negedge clk);
    scan_en = 1'b0;
    repeat (4) @(negedge clk);
    read_all();

    progress("reset with every register away from its reset value");
    foreach (settings[k])
      write_register(settings[k], 8'hFF);
    pulse_events(20, 2);
    read_register(ADDR_FLOOR);
    reset_block(8);
    check(ring_read_data === 8'hFF,
          $sformatf("ring_read_data %h after reset, expected the last read's ff", ring_read_data));
    read_all();
    check(!model_window_valid && !engine_enable, "window still valid after reset");

    progress($sformatf("u_stored_gate: %0d load cycles, %0d hold cycles, %0d reset cycles, %0d scan cycles checked",
                       load_cycles, hold_cycles, reset_cycles, scan_cycles));
    progress($sformatf("u_stored_gate: %0d load cycles without a pulse, %0d hold cycles with one",
                       load_misses, hold_pulses));
    progress($sformatf("%0d accesses, %0d words stored with %0d carries, %0d window writes refused, %0d reloads",
                       accesses, words_stored, carries, words_refused, reloads));
    progress($sformatf("%0d block ends, %0d skipped solves, %0d publishes", block_ends, skipped_solves, publishes));
    finish_bench();
  end

  // Stop a hung run
  initial begin
    #(200000.0 * CLK_PERIOD_NS);
    fail("watchdog");
    finish_bench();
  end

  task automatic finish_bench();
    progress($sformatf("%0d checks, %0d failures", checks, failures));
    if (failures == 0) begin
      $display("UNIT PASS regs_stored_gate_tb");
      $finish(0);
    end else begin
      $display("UNIT FAIL regs_stored_gate_tb");
      $fatal(1, "%0d failures", failures);
    end
  endtask

endmodule
