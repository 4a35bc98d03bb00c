// Peak search

module tical_peak #(
  parameter int TONES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               stream_valid,
  input  logic [7:0]         stream_bin,
  input  logic [15:0]        stream_re,
  input  logic [15:0]        stream_im,
  input  logic [15:0]        stream_upper_re,
  input  logic               spectrum_done,

  input  logic [4:0]         guard,
  input  logic [7:0]         tone_floor,
  input  logic [7:0]         offset_limit,
  input  logic [4:0]         offset_guard,

  input  logic               survey,
  output logic               list_valid,
  output logic [8*TONES-1:0] tone_bins,
  output logic               offset_flag
);

  // Store keys 1 to 31 only. Keys 0 and 32 lie on multiples of 32, where the
  // D/2 rule passes over every candidate for any guard.
  localparam int KEYS = 31;
  localparam int LAST_ENTRY_STEP = KEYS - 1;
  localparam int COMMIT_STEP = KEYS + 1;

  typedef enum logic [1:0] {
    SELECT_IDLE,
    SELECT_SCAN,
    SELECT_LIST
  } select_state_t;

  select_state_t select_state;

  // Gate the clock
  logic gate_enable;
  logic gated_clk;
  logic bin_valid;
  logic level_valid;
  logic held_valid;

  assign gate_enable = stream_valid || bin_valid || level_valid || held_valid || survey || select_state != SELECT_IDLE;

  tical_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  function automatic logic [15:0] absolute(logic [15:0] value);
    absolute = value[15] ? 16'd0 - value : value;
  endfunction

  // Fold a 6-bit residue to its distance from a multiple of 64
  function automatic logic [5:0] fold(logic [5:0] residue);
    fold = residue[5] ? 6'd0 - residue : residue;
  endfunction

  // Latch the limits at bin 0, so that a write applies from the next spectrum
  logic [4:0] spectrum_guard;
  logic [7:0] spectrum_floor;
  logic [7:0] spectrum_offset_limit;
  logic [4:0] spectrum_offset_guard;

  always_ff @(posedge gated_clk) begin
    if (stream_valid && stream_bin == 8'd0) begin
      spectrum_guard <= guard;
      spectrum_floor <= tone_floor;
      spectrum_offset_limit <= offset_limit;
      spectrum_offset_guard <= offset_guard;
    end
  end

  // Take absolute values
  logic [7:0]  bin_index;
  logic [15:0] bin_abs_re;
  logic [15:0] bin_abs_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= stream_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    bin_index <= stream_bin;
    bin_abs_re <= absolute(stream_re);
    bin_abs_im <= absolute(stream_im);
  end

  // Estimate the magnitude and fold the key
  // Both sums are formed beside the comparison, so that the stage holds one
  // adder and a multiplexer.
  logic [15:0] re_major;
  logic [15:0] im_major;
  logic [5:0]  bin_key;
  logic [15:0] level;
  logic [5:0]  level_key;
  logic [2:0]  level_member;
  logic        level_last;
  logic        level_near;

  assign re_major = bin_abs_re + (bin_abs_im >> 1);
  assign im_major = bin_abs_im + (bin_abs_re >> 1);
  assign bin_key = fold(bin_index[5:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= bin_valid;
    end
  end

  // Keep bits 7:5 of the bin, which number its member within the group (0 to
  // 7 in bin order) and give the bin back with the key.
  always_ff @(posedge gated_clk) begin
    level <= bin_abs_re > bin_abs_im ? re_major : im_major;
    level_key <= bin_key;
    level_member <= bin_index[7:5];
    level_last <= bin_index == 8'd255;
    level_near <= bin_index != 8'd0 && bin_key <= {1'b0, spectrum_offset_guard};
  end

  // Hold each bin until its right neighbour arrives
  logic [15:0] held_level;
  logic [5:0]  held_key;
  logic [2:0]  held_member;
  logic        held_last;
  logic        held_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_last <= 1'b0;
    end else begin
      held_valid <= level_valid;
      if (level_valid) begin
        held_last <= level_last;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (level_valid) begin
      held_level <= level;
      held_key <= level_key;
      held_member <= level_member;
      held_rise <= level >= held_level;
    end
  end

  // Decide whether the held bin is a local peak
  // Bin 255 has no right neighbour and is decided in the cycle after it is
  // held. Bin 0 is decided too, but its key 0 matches no entry.
  logic decide;
  logic local_peak;

  assign decide = (level_valid && !held_last) || (held_valid && held_last);
  assign local_peak = held_rise && (held_last || held_level >= level);

  // Update the candidates, starting each group afresh at its first member
  logic [15:0] candidate_level [1:KEYS];
  logic [2:0]  candidate_member [1:KEYS];
  logic [KEYS:1] candidate_found;
  logic [15:0] stored_level;
  logic        stored_found;
  logic        first_member;
  logic        replace;
  logic        clear;

  always_comb begin
    stored_level = '0;
    stored_found = 1'b0;
    for (int key = 1; key <= KEYS; key++) begin
      if (held_key == 6'(key)) begin
        stored_level = candidate_level[key];
        stored_found = candidate_found[key];
      end
    end
  end

  assign first_member = held_member == 3'd0;
  assign replace = decide && local_peak && (first_member || !stored_found || held_level > stored_level);
  assign clear = decide && !local_peak && first_member;

  always_ff @(posedge gated_clk) begin
    for (int key = 1; key <= KEYS; key++) begin
      if (replace && held_key == 6'(key)) begin
        candidate_level[key] <= held_level;
        candidate_member[key] <= held_member;
        candidate_found[key] <= 1'b1;
      end else if (clear && held_key == 6'(key)) begin
        candidate_found[key] <= 1'b0;
      end
    end
  end

  // Take bin 256 from the first stage-9 butterfly beside bin 0
  // Bin 256 is the butterfly's second output, so it never enters the stream,
  // yet it is an offset bin and a tone there must raise the flag. Bin 256 of
  // a real input is real: every butterfly on its path multiplies by the
  // twiddle factor 1, so its imaginary part is 0 and M(X[256]) is |Re X[256]|.
  // For v >= 0, {v, 0} > {limit, 0} holds when v > limit; for v < 0,
  // {~v, 1} > {limit, 0} holds when ~v = -v - 1 >= limit, that is |v| > limit.
  // The limit is the register's own, which bin 0 latches for the spectrum.
  logic [15:0] upper_folded;
  logic        upper_hit;

  assign upper_folded = stream_upper_re ^ {16{stream_upper_re[15]}};
  assign upper_hit = stream_valid && stream_bin == 8'd0
                     && {upper_folded, stream_upper_re[15]} > {4'd0, offset_limit, 4'd0, 1'b0};

  // Raise the offset flag from the level stage, two cycles after the bin,
  // and from bin 256 as bin 0 streams
  logic offset_hit;
  logic offset_seen;

  assign offset_hit = level_valid && level_near && level > {4'd0, spectrum_offset_limit, 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_seen <= 1'b0;
      offset_flag <= 1'b0;
    end else if (spectrum_done) begin
      offset_seen <= 1'b0;
      offset_flag <= offset_seen || offset_hit || upper_hit;
    end else if (offset_hit || upper_hit) begin
      offset_seen <= 1'b1;
    end
  end

  // Sequence the selection
  logic [5:0] select_step;
  logic [4:0] line_count;
  logic       scan_issue;
  logic       list_issue;
  logic       scan_commit;
  logic       best_valid;

  assign scan_issue = select_state == SELECT_SCAN && select_step <= 6'(LAST_ENTRY_STEP);
  assign list_issue = select_state == SELECT_LIST && select_step < {1'b0, line_count};
  assign scan_commit = select_state == SELECT_SCAN && select_step == 6'(COMMIT_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_state <= SELECT_IDLE;
      select_step <= '0;
      list_valid <= 1'b0;
    end else if (survey) begin
      select_state <= SELECT_SCAN;
      select_step <= '0;
      list_valid <= 1'b0;
    end else if (scan_commit) begin
      select_step <= '0;
      if (!best_valid) begin
        select_state <= SELECT_LIST;
      end
    end else if (select_state == SELECT_LIST && select_step == {1'b0, line_count}) begin
      select_state <= SELECT_IDLE;
      list_valid <= 1'b1;
    end else if (select_state != SELECT_IDLE) begin
      select_step <= select_step + 6'd1;
    end
  end

  // Read an entry by key in a scan and by line order in the list pass
  logic [4:0] line_order [KEYS];
  logic [4:0] read_key;
  logic [15:0] read_level;
  logic [2:0]  read_member;
  logic        read_found;
  logic        entry_valid;
  logic        entry_found;
  logic [4:0]  entry_key;
  logic [15:0] entry_level;
  logic [7:0]  entry_bin;

  always_comb begin
    read_key = select_step[4:0] + 5'd1;
    if (select_state == SELECT_LIST) begin
      read_key = '0;
      for (int index = 0; index < KEYS; index++) begin
        if (select_step[4:0] == 5'(index)) begin
          read_key = line_order[index];
        end
      end
    end
  end

  always_comb begin
    read_level = '0;
    read_member = '0;
    read_found = 1'b0;
    for (int key = 1; key <= KEYS; key++) begin
      if (read_key == 5'(key)) begin
        read_level = candidate_level[key];
        read_member = candidate_member[key];
        read_found = candidate_found[key];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= scan_issue || list_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    entry_key <= read_key;
    entry_found <= read_found;
    entry_level <= read_level;
    entry_bin <= {read_member[2:1], read_member[0] ? 6'd0 - {1'b0, read_key} : {1'b0, read_key}};
  end

  // Apply the floor, the D/2 rule and the tests against the trial line
  logic [KEYS:1] taken;
  logic [KEYS:1] line;
  logic [KEYS:1] conflicted;
  logic [KEYS:1] trial_conflicts;
  logic          trial_valid;
  logic          trial_merged;
  logic [4:0]    trial_key;
  logic [7:0]    trial_bin;
  logic [15:0]   best_level;
  logic [4:0]    best_key;
  logic [7:0]    best_bin;
  logic          entry_taken;
  logic          entry_line;
  logic          entry_conflicted;
  logic [4:0]    half_distance;
  logic          eligible;
  logic          better;
  logic          compare_line;
  logic [7:0]    bin_distance;
  logic          merge;
  logic          conflict;

  always_comb begin
    entry_taken = 1'b0;
    entry_line = 1'b0;
    entry_conflicted = 1'b0;
    for (int key = 1; key <= KEYS; key++) begin
      if (entry_key == 5'(key)) begin
        entry_taken = taken[key];
        entry_line = line[key];
        entry_conflicted = conflicted[key];
      end
    end
  end

  assign half_distance = entry_key[4] ? 5'd0 - entry_key : entry_key;
  assign eligible = entry_found
                 && !entry_taken
                 && entry_level[15:7] >= {1'b0, spectrum_floor}
                 && {half_distance, 1'b0} > {1'b0, spectrum_guard};
  assign better = eligible && (!best_valid || entry_level > best_level);

  assign compare_line = trial_valid && entry_line;
  assign bin_distance = trial_bin > entry_bin ? trial_bin - entry_bin : entry_bin - trial_bin;
  assign merge = bin_distance <= {3'd0, spectrum_guard};
  assign conflict = fold(trial_bin[5:0] + entry_bin[5:0]) <= {1'b0, spectrum_guard}
                 || fold(trial_bin[5:0] - entry_bin[5:0]) <= {1'b0, spectrum_guard};

  // Find the next candidate and test the trial line against every line
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      trial_valid <= 1'b0;
      trial_merged <= 1'b0;
      trial_conflicts <= '0;
    end else if (survey) begin
      best_valid <= 1'b0;
      trial_valid <= 1'b0;
      trial_merged <= 1'b0;
      trial_conflicts <= '0;
    end else if (scan_commit) begin
      best_valid <= 1'b0;
      trial_valid <= best_valid;
      trial_merged <= 1'b0;
      trial_conflicts <= '0;
    end else if (entry_valid && select_state == SELECT_SCAN) begin
      if (better) begin
        best_valid <= 1'b1;
      end
      if (compare_line && merge) begin
        trial_merged <= 1'b1;
      end
      if (compare_line && conflict) begin
        trial_conflicts[entry_key] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (entry_valid && select_state == SELECT_SCAN && better) begin
      best_level <= entry_level;
      best_key <= entry_key;
      best_bin <= entry_bin;
    end
    if (scan_commit) begin
      trial_key <= best_key;
      trial_bin <= best_bin;
    end
  end

  // Keep the trial line unless it merges into a line's main lobe
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
      line <= '0;
      conflicted <= '0;
      line_count <= '0;
    end else if (survey) begin
      taken <= '0;
      line <= '0;
      conflicted <= '0;
      line_count <= '0;
    end else if (scan_commit) begin
      if (best_valid) begin
        taken[best_key] <= 1'b1;
      end
      if (trial_valid && !trial_merged) begin
        line[trial_key] <= 1'b1;
        line_count <= line_count + 5'd1;
        conflicted <= conflicted | trial_conflicts;
        if (trial_conflicts != '0) begin
          conflicted[trial_key] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (scan_commit && trial_valid && !trial_merged) begin
      line_order[line_count] <= trial_key;
    end
  end

  // Fill the slots with undisturbed lines in order of magnitude
  // The slot is decoded rather than used as a part-select offset, because the
  // netlist that Yosys writes for a variable offset into the list simulates
  // with every slot after the first left at zero.
  logic [4:0] filled;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      tone_bins <= '0;
    end else if (survey) begin
      filled <= '0;
      tone_bins <= '0;
    end else if (entry_valid && select_state == SELECT_LIST && !entry_conflicted && filled < 5'(TONES)) begin
      filled <= filled + 5'd1;
      for (int slot = 0; slot < TONES; slot++) begin
        if (filled == 5'(slot)) begin
          tone_bins[8*slot +: 8] <= entry_bin;
        end
      end
    end
  end

endmodule
