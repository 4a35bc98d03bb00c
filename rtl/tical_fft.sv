// FFT engine

module tical_fft (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         engine_enable,
  output logic         engine_busy,
  input  logic         snapshot_ready,
  output logic         capture_arm,
  output logic         capture_read_enable,
  output logic [7:0]   capture_read_index,
  input  logic [11:0]  capture_sample_low,
  input  logic [11:0]  capture_sample_high,
  input  logic         window_write,
  input  logic [7:0]   window_write_address,
  input  logic [15:0]  window_write_data,
  output logic         window_ram_enable,
  output logic         window_ram_write,
  output logic [7:0]   window_ram_address,
  output logic [15:0]  window_ram_write_data,
  input  logic [15:0]  window_ram_read_data,
  output logic [3:0]   bank_enable,
  output logic [3:0]   bank_write,
  output logic [31:0]  bank_address,
  output logic [127:0] bank_write_data,
  input  logic [127:0] bank_read_data,
  output logic         spectrum_done,
  output logic         stream_valid,
  output logic [7:0]   stream_bin,
  output logic [15:0]  stream_re,
  output logic [15:0]  stream_im,
  output logic [15:0]  stream_upper_re,
  input  logic         spectrum_read,
  input  logic [8:0]   spectrum_bin_a,
  input  logic [8:0]   spectrum_bin_b,
  output logic [31:0]  spectrum_data_a,
  output logic [31:0]  spectrum_data_b
);

  localparam logic [8:0] LAST_COUNT = 9'd263;
  localparam logic [8:0] LAST_READ_COUNT = 9'd256;
  localparam logic [3:0] LAST_STAGE = 4'd9;

  // Count the stages and cycles of a block
  logic       busy;
  logic [3:0] stage;
  logic [8:0] count;
  logic       block_odd;
  logic       enable_seen;
  logic       rearm;
  logic       stage_end;
  logic       block_end;
  logic       block_start;

  assign stage_end = busy && count == LAST_COUNT;
  assign block_end = stage_end && stage == LAST_STAGE;
  assign block_start = engine_enable && enable_seen && snapshot_ready && (!busy || block_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      stage <= 4'd1;
      count <= '0;
      block_odd <= 1'b0;
      enable_seen <= 1'b0;
      rearm <= 1'b0;
      spectrum_done <= 1'b0;
    end else begin
      if (block_start) begin
        busy <= 1'b1;
        stage <= 4'd1;
        count <= '0;
      end else if (block_end) begin
        busy <= 1'b0;
      end else if (stage_end) begin
        stage <= stage + 4'd1;
        count <= '0;
      end else if (busy) begin
        count <= count + 9'd1;
      end
      if (block_end) begin
        block_odd <= !block_odd;
      end
      enable_seen <= engine_enable;
      rearm <= busy && stage == 4'd1 && count == LAST_READ_COUNT;
      spectrum_done <= block_end;
    end
  end

  assign engine_busy = busy;

  // Arm the capture unit
  // A new enable while idle discards a snapshot that was taken while the engine was stopped.
  assign capture_arm = rearm || (engine_enable && !enable_seen && !busy);

  // Issue stage 1 in the order r = 0, 255, 1, 254
  logic       window_read;
  logic [7:0] slot_sample;

  assign window_read = busy && stage == 4'd1 && !count[8];
  assign slot_sample = {count[0], count[7:1] ^ {7{count[0]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_read_enable <= 1'b0;
    end else begin
      capture_read_enable <= window_read;
    end
  end

  // Gate the window port registers
  // They load only for a window access, so the window SRAM's address stays
  // still between accesses. The gate is also open during reset, because
  // these registers have no reset.
  logic port_clk;

  tical_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (window_write || window_read || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    capture_read_index <= slot_sample;
  end

  // Register the window SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ram_enable <= 1'b0;
      window_ram_write <= 1'b0;
    end else begin
      window_ram_enable <= window_write || window_read;
      window_ram_write <= window_write;
    end
  end

  always_ff @(posedge port_clk) begin
    window_ram_address <= window_write ? window_write_address : slot_sample;
    if (window_write) begin
      window_ram_write_data <= window_write_data;
    end
  end

  // Issue stages 2 to 9
  logic       butterfly_issue;
  logic       read_memory;
  logic [7:0] twiddle_index;

  assign butterfly_issue = busy && stage != 4'd1 && !count[8];
  assign read_memory = block_odd ^ stage[0];

  // Place a butterfly's two elements in the banks
  function automatic logic [15:0] element_addresses(input logic [3:0] element_stage, input logic [7:0] index);
    logic [7:0] reversed;
    logic [7:0] upper_mask;
    logic [7:0] lower_mask;
    logic [7:0] first;
    logic [7:0] second;
    reversed = {index[0], index[1], index[2], index[3], index[4], index[5], index[6], index[7]};
    upper_mask = 8'hFF << (element_stage - 4'd1);
    lower_mask = ~(8'hFF << (element_stage - 4'd2));
    first = (index & upper_mask) | ((index >> 1) & lower_mask);
    second = first | (8'd1 << (element_stage - 4'd2));
    return element_stage == 4'd1 ? {reversed, reversed} : {second, first};
  endfunction

  // Track each butterfly through the pipeline
  // Cycle 0 is the cycle in which its read address is at the SRAM pins.
  logic [6:0] valid;
  logic [3:0] issue_stage;
  logic [7:0] issue_index;
  logic [3:0] pipe_stage [1:6];
  logic [7:0] pipe_index [1:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:0], butterfly_issue || capture_read_enable};
    end
  end

  always_ff @(posedge clk) begin
    issue_stage <= stage;
    issue_index <= capture_read_enable ? capture_read_index : count[7:0];
    twiddle_index <= 8'(count[7:0] << (4'd9 - stage));
  end

  // Gate the datapath clock
  logic datapath_clk;

  tical_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (|valid),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    pipe_index[1] <= issue_index;
    for (int k = 2; k < 7; k++) begin
      pipe_index[k] <= pipe_index[k-1];
    end
  end

  // Gate the stage numbers in flight
  // They change only where a stage begins, and a shift through equal
  // numbers changes nothing. The gate is also open during reset, so that
  // these registers without a reset fill with the first stage.
  logic stage_moving;
  logic stage_clk;

  always_comb begin
    stage_moving = issue_stage != pipe_stage[1];
    for (int k = 2; k < 7; k++) begin
      stage_moving = stage_moving || pipe_stage[k] != pipe_stage[k-1];
    end
  end

  tical_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      ((|valid && stage_moving) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    pipe_stage[1] <= issue_stage;
    for (int k = 2; k < 7; k++) begin
      pipe_stage[k] <= pipe_stage[k-1];
    end
  end

  // Register the stage memory pins
  logic        write_memory;
  logic        write_swap;
  logic [15:0] write_addresses;
  logic        read_swap;
  logic [15:0] read_addresses;
  logic        spectrum_memory;
  logic        spectrum_swap;
  logic [1:0]  memory_enable;
  logic [1:0]  memory_write;
  logic [31:0] write_word [2];

  assign write_memory = block_odd ^ !pipe_stage[6][0];
  assign write_swap = ^pipe_index[6];
  assign write_addresses = element_addresses(pipe_stage[6], pipe_index[6]);
  assign read_swap = ^count[7:0];
  assign read_addresses = element_addresses(stage, count[7:0]);
  assign spectrum_memory = !block_odd;
  assign spectrum_swap = ^spectrum_bin_a;

  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    logic engine_read;
    logic engine_write;
    logic readout_read;

    assign engine_read = butterfly_issue && read_memory == memory[0];
    assign engine_write = valid[6] && write_memory == memory[0];
    assign readout_read = spectrum_read && spectrum_memory == memory[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        memory_enable[memory] <= 1'b0;
        memory_write[memory] <= 1'b0;
      end else begin
        memory_enable[memory] <= engine_read || engine_write || readout_read;
        memory_write[memory] <= engine_write;
      end
    end

    for (genvar parity = 0; parity < 2; parity++) begin : g_bank
      localparam int BANK = 2 * memory + parity;

      logic [7:0] write_address;
      logic [7:0] read_address;
      logic [7:0] spectrum_address;

      assign write_address = write_swap == parity[0] ? write_addresses[7:0] : write_addresses[15:8];
      assign read_address = read_swap == parity[0] ? read_addresses[7:0] : read_addresses[15:8];
      assign spectrum_address = spectrum_swap == parity[0] ? spectrum_bin_a[8:1] : spectrum_bin_b[8:1];

      always_ff @(posedge clk) begin
        if (engine_write) begin
          bank_address[8*BANK +: 8] <= write_address;
        end else if (engine_read) begin
          bank_address[8*BANK +: 8] <= read_address;
        end else begin
          bank_address[8*BANK +: 8] <= spectrum_address;
        end
      end

      assign bank_enable[BANK] = memory_enable[memory];
      assign bank_write[BANK] = memory_write[memory];
      assign bank_write_data[32*BANK +: 32] = write_word[parity];
    end
  end

  // Register the bank outputs
  logic [1:0]  read_pending;
  logic        read_clk_0;
  logic        read_clk_1;
  logic [31:0] memory0_data [2];
  logic [31:0] memory1_data [2];
  logic [31:0] bank_data [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= memory_enable & ~memory_write;
    end
  end

  tical_clock_gate u_read_gate_0 (
    .clk         (clk),
    .enable      (read_pending[0]),
    .test_enable (scan_en),
    .gated_clk   (read_clk_0)
  );

  tical_clock_gate u_read_gate_1 (
    .clk         (clk),
    .enable      (read_pending[1]),
    .test_enable (scan_en),
    .gated_clk   (read_clk_1)
  );

  always_ff @(posedge read_clk_0) begin
    memory0_data[0] <= bank_read_data[31:0];
    memory0_data[1] <= bank_read_data[63:32];
  end

  always_ff @(posedge read_clk_1) begin
    memory1_data[0] <= bank_read_data[95:64];
    memory1_data[1] <= bank_read_data[127:96];
  end

  assign bank_data = '{memory0_data[0], memory0_data[1], memory1_data[0], memory1_data[1]};

  // Hold the window words of a butterfly pair
  // Each word is read once, a cycle ahead, and serves both butterflies r and 255-r.
  // Only stage 1 reads these words, and all of its butterflies are through
  // the multiplier before the stage count moves on, so the gate opens only
  // in stage 1. It is also open during reset, because they have no reset.
  logic [15:0] window_data;
  logic [15:0] window_held;
  logic [15:0] window_older;
  logic        window_clk;

  tical_clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((|valid && stage == 4'd1) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_data <= window_ram_read_data;
    window_held <= window_data;
    window_older <= window_held;
  end

  // Look up the twiddle factor
  logic [14:0] twiddle_cosine;
  logic [14:0] twiddle_sine;
  logic        twiddle_negate;

  tical_fft_twiddle u_twiddle (
    .clk    (datapath_clk),
    .index  (twiddle_index),
    .cosine (twiddle_cosine),
    .sine   (twiddle_sine),
    .negate (twiddle_negate)
  );

  // Apply the twiddle sign
  logic [15:0] cosine;
  logic [14:0] sine;

  always_ff @(posedge datapath_clk) begin
    cosine <= twiddle_negate ? 16'd0 - {1'b0, twiddle_cosine} : {1'b0, twiddle_cosine};
    sine <= twiddle_sine;
  end

  // Swap the banks and select the stage-1 sources
  logic        window_stage;
  logic        even_slot;
  logic        operand_memory;
  logic        operand_swap;
  logic [31:0] first_element;
  logic [31:0] second_element;
  logic [15:0] a_re;
  logic [15:0] a_im;
  logic [15:0] b_re;
  logic [15:0] b_im;
  logic [16:0] coefficient_c;
  logic [15:0] coefficient_s;

  assign window_stage = pipe_stage[2] == 4'd1;
  assign even_slot = !pipe_index[2][7];
  assign operand_memory = block_odd ^ pipe_stage[2][0];
  assign operand_swap = ^pipe_index[2];
  assign first_element = bank_data[{operand_memory, operand_swap}];
  assign second_element = bank_data[{operand_memory, !operand_swap}];

  // Stage 1 enters x[r] and x[r+256] as b.im and b.re with w[r] and w[255-r] as S and C.
  // The real product is then the windowed sum a + b, and the imaginary product the difference a - b.
  assign a_re = window_stage ? 16'd0 : first_element[31:16];
  assign a_im = window_stage ? 16'd0 : first_element[15:0];
  assign b_re = window_stage ? 16'(signed'(capture_sample_high)) : second_element[31:16];
  assign b_im = window_stage ? 16'(signed'(capture_sample_low)) : second_element[15:0];
  assign coefficient_c = window_stage ? {1'b0, even_slot ? window_data : window_older} : {cosine[15], cosine};
  assign coefficient_s = window_stage ? window_held : {1'b0, sine};

  // Multiply, add and round
  logic [15:0] sum_re;
  logic [15:0] sum_im;
  logic [15:0] difference_re;
  logic [15:0] difference_im;

  tical_fft_butterfly u_butterfly (
    .clk           (datapath_clk),
    .window_stage  (window_stage),
    .a_re          (a_re),
    .a_im          (a_im),
    .b_re          (b_re),
    .b_im          (b_im),
    .coefficient_c (coefficient_c),
    .coefficient_s (coefficient_s),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .difference_re (difference_re),
    .difference_im (difference_im)
  );

  // Swap the results into bank order
  // Stage 1 writes A and B as real values with zero imaginary parts.
  logic        window_result;
  logic [31:0] first_result;
  logic [31:0] second_result;

  assign window_result = pipe_stage[6] == 4'd1;
  assign first_result = window_result ? {sum_re, 16'd0} : {sum_re, sum_im};
  assign second_result = window_result ? {sum_im, 16'd0} : {difference_re, difference_im};

  always_ff @(posedge datapath_clk) begin
    write_word[0] <= write_swap ? second_result : first_result;
    write_word[1] <= write_swap ? first_result : second_result;
  end

  // Stream stage 9 to the peak search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_bin <= '0;
    end else begin
      stream_valid <= valid[5] && pipe_stage[5] == LAST_STAGE;
      if (stream_valid) begin
        stream_bin <= stream_bin + 8'd1;
      end
    end
  end

  // The second output of each stage-9 butterfly is bin + 256
  assign stream_re = sum_re;
  assign stream_im = sum_im;
  assign stream_upper_re = difference_re;

  // Serve spectrum reads
  logic [2:0] spectrum_select [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        spectrum_select[k] <= '0;
      end
    end else begin
      spectrum_select[0] <= {spectrum_memory, spectrum_swap, ^spectrum_bin_b};
      spectrum_select[1] <= spectrum_select[0];
      spectrum_select[2] <= spectrum_select[1];
    end
  end

  assign spectrum_data_a = bank_data[spectrum_select[2][2:1]];
  assign spectrum_data_b = bank_data[{spectrum_select[2][2], spectrum_select[2][0]}];

endmodule
