// Readout and accumulators

module tical_readout #(
  parameter int TONES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               accumulate,
  input  logic               window_reload,
  input  logic [2:0]         average_log2,
  input  logic [7:0]         skip_fraction,

  input  logic               spectrum_done,
  output logic               spectrum_read,
  output logic [8:0]         spectrum_bin_a,
  output logic [8:0]         spectrum_bin_b,
  input  logic [31:0]        spectrum_data_a,
  input  logic [31:0]        spectrum_data_b,

  output logic               survey,
  input  logic               list_valid,
  input  logic [8*TONES-1:0] tone_bins,
  input  logic               offset_flag,

  input  logic               coef_pending,
  output logic               solve_start,
  output logic               solve_skipped,
  input  logic               solver_busy,
  output logic               run_active,
  output logic [6:0]         offset_count,
  input  logic               solver_acc_enable,
  input  logic [7:0]         solver_acc_address,
  output logic [47:0]        solver_acc_data,

  output logic               acc_ram_enable,
  output logic               acc_ram_write,
  output logic [7:0]         acc_ram_address,
  output logic [47:0]        acc_ram_write_data,
  input  logic [47:0]        acc_ram_read_data
);

  // Size the window, with the halves of the list on alternate blocks above 16 tones
  localparam int HALF = (TONES + 1) / 2;
  localparam int GROUPS = TONES > 16 ? HALF : TONES;
  localparam int WORDS = 8 * (TONES + 1);
  localparam int LAST_CYCLE = 16 * GROUPS + 32;
  localparam logic [2:0] LEAST_LOG2 = TONES > 16 ? 3'd1 : 3'd0;

  // Gate the datapath for the window, and the SRAM port for the window and
  // the solver. The solver stays busy until the data of its last read have
  // arrived.
  logic window;
  logic gate_enable;
  logic gated_clk;
  logic port_enable;
  logic port_clk;

  assign gate_enable = spectrum_done || window || window_reload;
  assign port_enable = window || solver_busy;

  tical_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  tical_clock_gate u_port_clock_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  function automatic logic [15:0] absolute(logic [15:0] value);
    absolute = value[15] ? 16'd0 - value : value;
  endfunction

  function automatic logic [23:0] saturate(logic [24:0] value);
    saturate = value[24] == value[23] ? value[23:0] : {value[24], {23{!value[24]}}};
  endfunction

  // Sequence the runs
  logic       start_survey;
  logic       start_accumulation;
  logic [8:0] cycle;
  logic       zero_window;
  logic [6:0] blocks_left;
  logic [2:0] average_clamped;
  logic [2:0] run_log2;
  logic       window_end;
  logic       run_end;

  assign start_survey = spectrum_done && !run_active && accumulate && !solver_busy && !window_reload;
  assign start_accumulation = spectrum_done && run_active && !window_reload;
  assign window_end = window && cycle == 9'(LAST_CYCLE);
  assign run_end = window_end && blocks_left == '0 && !window_reload;

  // Take 2^n blocks, with AVERAGE 7 counting as 6 and, with halves, 0 as 1
  assign average_clamped = average_log2 == 3'd7 ? 3'd6 : average_log2;
  assign run_log2 = average_clamped == 3'd0 ? LEAST_LOG2 : average_clamped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b0;
      cycle <= '0;
      zero_window <= 1'b0;
      run_active <= 1'b0;
      blocks_left <= '0;
      survey <= 1'b0;
      solve_start <= 1'b0;
      solve_skipped <= 1'b0;
    end else begin
      survey <= start_survey;
      solve_start <= run_end && !coef_pending;
      solve_skipped <= run_end && coef_pending;
      if (start_survey || start_accumulation) begin
        window <= 1'b1;
        cycle <= 9'd1;
        zero_window <= start_survey;
      end else if (window_reload) begin
        window <= 1'b0;
        zero_window <= 1'b0;
      end else if (window_end) begin
        window <= 1'b0;
      end else if (window) begin
        cycle <= cycle + 9'd1;
      end
      if (start_survey) begin
        run_active <= 1'b1;
        blocks_left <= 7'd1 << run_log2;
      end else if (start_accumulation) begin
        blocks_left <= blocks_left - 7'd1;
      end else if (run_end || window_reload) begin
        run_active <= 1'b0;
      end
    end
  end

  // Count the blocks added to slot 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_count <= '0;
    end else if (start_survey) begin
      offset_count <= '0;
    end else if (window && !zero_window && cycle == 9'd11 && !offset_flag) begin
      offset_count <= offset_count + 7'd1;
    end
  end

  // Check that the survey's list is held when accumulation starts. The
  // selection ends about 1,100 cycles after the survey.
  assert property (@(posedge clk) disable iff (!rst_n) !start_accumulation || list_valid);

  // Alternate the halves, the first accumulated block being even
  logic upper_half;

  if (TONES > 16) begin : g_halves
    logic odd_block;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        odd_block <= 1'b0;
      end else if (start_survey) begin
        odd_block <= 1'b1;
      end else if (start_accumulation) begin
        odd_block <= !odd_block;
      end
    end

    assign upper_half = odd_block;
  end else begin : g_whole
    assign upper_half = 1'b0;
  end

  // Load group j at cycle 16j: slot, tone bin and whether it is accumulated
  logic [4:0] next_group;
  logic [4:0] next_slot;
  logic [7:0] next_bin;
  logic [4:0] group_slot;
  logic [7:0] group_bin;
  logic       group_active;

  assign next_group = cycle[8:4];
  assign next_slot = next_group + (upper_half ? 5'(HALF) : 5'd0);

  always_comb begin
    next_bin = '0;
    for (int slot = 1; slot <= TONES; slot++) begin
      if (next_slot == 5'(slot)) begin
        next_bin = tone_bins[8*slot-1 -: 8];
      end
    end
  end

  // Reset the bin too, because it drives the spectrum port
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_active <= 1'b0;
      group_slot <= '0;
      group_bin <= '0;
    end else if (window_reload) begin
      group_active <= 1'b0;
    end else if (spectrum_done) begin
      group_active <= run_active;
      group_slot <= '0;
      group_bin <= '0;
    end else if (window && cycle[3:0] == 4'd0) begin
      group_active <= !zero_window && next_group <= 5'(GROUPS) && next_bin != 8'd0;
      group_slot <= next_slot;
      group_bin <= next_bin;
    end
  end

  // Count the cycles of a group, 0 in cycle 16j+1
  logic [3:0] group_phase;

  assign group_phase = cycle[3:0] - 4'd1;

  // Read pair r, bins e_2r and e_2r+1, in cycle 16j+1+r
  assign spectrum_read = group_active && group_phase[3:2] == 2'd0;
  assign spectrum_bin_a = {group_phase[1:0], 1'b0, group_bin[5:0]};
  assign spectrum_bin_b = {group_phase[1:0], 1'b1, group_bin[5:0]};

  // Register the spectrum data at the input, pair r in cycle 16j+5+r
  logic [31:0] data_a;
  logic [31:0] data_b;

  always_ff @(posedge gated_clk) begin
    data_a <= spectrum_data_a;
    data_b <= spectrum_data_b;
  end

  // Transform across the images, Z_c a component a cycle from 16j+13
  logic signed [19:0] amplitude;

  tical_readout_inverse_dft u_inverse_dft (
    .clk       (gated_clk),
    .phase     (group_phase),
    .rotation  (group_bin[7:6]),
    .data_a    (data_a),
    .data_b    (data_b),
    .amplitude (amplitude)
  );

  // Take the magnitudes of the images, the tone being pair rotation[1]'s even image
  logic        tone_arrival;
  logic [31:0] tone_value;
  logic [31:0] even_value;
  logic [31:0] odd_value;
  logic [15:0] even_abs_re;
  logic [15:0] even_abs_im;
  logic [15:0] odd_abs_re;
  logic [15:0] odd_abs_im;

  assign tone_arrival = group_phase == {3'b010, group_bin[7]};
  assign even_value = group_bin[6] ? data_b : data_a;
  assign odd_value = group_bin[6] ? data_a : data_b;

  always_ff @(posedge gated_clk) begin
    if (tone_arrival) begin
      tone_value <= even_value;
    end
    even_abs_re <= absolute(even_value[31:16]);
    even_abs_im <= absolute(even_value[15:0]);
    odd_abs_re <= absolute(odd_value[31:16]);
    odd_abs_im <= absolute(odd_value[15:0]);
  end

  logic [15:0] even_larger;
  logic [15:0] even_smaller;
  logic [15:0] odd_larger;
  logic [15:0] odd_smaller;

  always_ff @(posedge gated_clk) begin
    even_larger <= even_abs_re > even_abs_im ? even_abs_re : even_abs_im;
    even_smaller <= even_abs_re > even_abs_im ? even_abs_im : even_abs_re;
    odd_larger <= odd_abs_re > odd_abs_im ? odd_abs_re : odd_abs_im;
    odd_smaller <= odd_abs_re > odd_abs_im ? odd_abs_im : odd_abs_re;
  end

  logic [15:0] even_level;
  logic [15:0] odd_level;

  always_ff @(posedge gated_clk) begin
    even_level <= even_larger + (even_smaller >> 1);
    odd_level <= odd_larger + (odd_smaller >> 1);
  end

  // Find the largest image and the tone level in cycles 16j+8 to 16j+11
  logic        level_phase;
  logic        level_first;
  logic        level_tone;
  logic        peak_tone;
  logic [15:0] image_level;
  logic [15:0] tone_level;
  logic [15:0] tone_peak;
  logic [15:0] level_even_image;
  logic [15:0] level_pair;
  logic [15:0] level_base;

  assign level_phase = group_phase >= 4'd7 && group_phase <= 4'd10;
  assign level_first = group_phase == 4'd7;
  assign level_tone = group_phase == 4'd7 + {3'd0, group_bin[7]};
  assign peak_tone = group_phase == {3'b011, group_bin[7]};
  assign level_even_image = level_tone ? 16'd0 : even_level;
  assign level_pair = level_even_image > odd_level ? level_even_image : odd_level;
  assign level_base = level_first ? 16'd0 : image_level;

  always_ff @(posedge gated_clk) begin
    if (level_phase) begin
      image_level <= level_pair > level_base ? level_pair : level_base;
    end
    if (level_tone) begin
      tone_level <= even_level;
    end
    if (peak_tone) begin
      tone_peak <= even_larger;
    end
  end

  // Skip a group with 256 M(Y_m) > SKIP_FRACTION M(Y_0) for an image m, in cycle 16j+13
  logic [7:0]  window_skip_fraction;
  logic [23:0] skip_limit;
  logic        skip;

  always_ff @(posedge gated_clk) begin
    if (spectrum_done) begin
      window_skip_fraction <= skip_fraction;
    end
    skip_limit <= window_skip_fraction * tone_level;
  end

  assign skip = group_slot == 5'd0 ? offset_flag : {image_level, 8'd0} > skip_limit;

  // Align each channel, A_c a cycle after each Z_c.im from cycle 16j+17
  logic signed [20:0] aligned_re;
  logic signed [20:0] aligned_im;

  tical_readout_alignment u_alignment (
    .clk          (gated_clk),
    .phase        (group_phase),
    .offset_group (group_slot == 5'd0),
    .tone_value   (tone_value),
    .tone_peak    (tone_peak),
    .amplitude    (amplitude),
    .aligned_re   (aligned_re),
    .aligned_im   (aligned_im)
  );

  // Read the accumulators at the SRAM in odd cycles 16j+15 to 16j+29 and
  // write them in even cycles 16j+18 to 16j+32, so that a group's reads and
  // writes interleave with its neighbours' on the single port
  logic [4:0] read_slot;
  logic       read_enable;
  logic [4:0] write_slot;
  logic       write_enable;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      write_enable <= 1'b0;
    end else if (window_reload) begin
      read_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      if (group_phase == 4'd12) begin
        read_enable <= group_active && !skip;
      end
      if (group_phase == 4'd15) begin
        write_enable <= read_enable;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (group_phase == 4'd12) begin
      read_slot <= group_slot;
    end
    if (group_phase == 4'd15) begin
      write_slot <= read_slot;
    end
  end

  // Order the channels 0, 4, 1, 5, 2, 6, 3, 7
  logic [2:0] read_index;
  logic [2:0] read_channel;
  logic [2:0] write_channel;
  logic       zeroing;

  assign read_index = group_phase[3:1] + 3'd2;
  assign read_channel = {read_index[0], read_index[2:1]};
  assign write_channel = {group_phase[1], group_phase[3:2]};
  assign zeroing = zero_window && cycle <= 9'(WORDS);

  // Drive the SRAM inputs from registers
  logic       next_enable;
  logic       next_write;
  logic [7:0] next_address;
  logic [23:0] sum_re;
  logic [23:0] sum_im;
  logic [47:0] acc_read_data;

  assign sum_re = saturate(25'(signed'(acc_read_data[47:24])) + 25'(aligned_re));
  assign sum_im = saturate(25'(signed'(acc_read_data[23:0])) + 25'(aligned_im));

  always_comb begin
    if (solver_busy) begin
      next_enable = solver_acc_enable;
      next_write = 1'b0;
      next_address = solver_acc_address;
    end else if (zeroing) begin
      next_enable = 1'b1;
      next_write = 1'b1;
      next_address = 8'(cycle - 9'd1);
    end else if (group_phase[0]) begin
      next_enable = read_enable;
      next_write = 1'b0;
      next_address = {read_slot, read_channel};
    end else begin
      next_enable = write_enable;
      next_write = 1'b1;
      next_address = {write_slot, write_channel};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_ram_enable <= 1'b0;
      acc_ram_write <= 1'b0;
    end else begin
      acc_ram_enable <= next_enable;
      acc_ram_write <= next_write;
    end
  end

  always_ff @(posedge port_clk) begin
    acc_ram_address <= next_address;
    acc_ram_write_data <= zeroing ? 48'd0 : {sum_re, sum_im};
    acc_read_data <= acc_ram_read_data;
  end

  assign solver_acc_data = acc_read_data;

  // Check that both SRAM ports rest outside the window and the solve, also
  // after a window reload has ended a run
  assert property (@(posedge clk) disable iff (!rst_n) !next_enable || window || solver_busy);
  assert property (@(posedge clk) disable iff (!rst_n) !spectrum_read || window);

endmodule
