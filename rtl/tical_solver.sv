// Least-squares solver

module tical_solver #(
  parameter int TONES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               solve_start,
  output logic               solver_busy,
  output logic               acc_enable,
  output logic [7:0]         acc_address,
  input  logic [47:0]        acc_data,
  input  logic [8*TONES-1:0] tone_bins,
  input  logic [6:0]         offset_count,
  input  logic [23:0]        window_sum,
  output logic               publish,
  output logic               offset_had_data,
  output logic               slope_had_data,
  output logic [479:0]       results
);

  localparam int SLOT_BITS  = $clog2(TONES + 2);
  localparam int SLOT_COUNT = 1 << SLOT_BITS;
  localparam logic [SLOT_BITS-1:0] END_SLOT = SLOT_BITS'(TONES + 1);

  typedef enum logic [2:0] {
    IDLE,
    START,
    SCAN,
    SCAN_WAIT,
    FIT,
    DIVIDE,
    PUBLISH
  } state_t;

  typedef enum logic [1:0] {
    READ_SCAN,
    READ_SUM,
    READ_PRODUCT,
    READ_OFFSET
  } read_t;

  typedef enum logic [2:0] {
    MULTIPLY_NONE,
    MULTIPLY_OFFSET_DENOMINATOR,
    MULTIPLY_WEIGHT,
    MULTIPLY_GAIN_DENOMINATOR,
    MULTIPLY_GAIN,
    MULTIPLY_SKEW,
    MULTIPLY_SKEW_DENOMINATOR
  } operation_t;

  typedef enum logic [1:0] {
    FIELD_OFFSET,
    FIELD_GAIN,
    FIELD_SKEW
  } field_t;

  state_t                 state;
  state_t                 next_state;
  logic                   gated_clk;

  logic [SLOT_BITS-1:0]   slot;
  logic [4:0]             step;
  logic [2:0]             channel;
  logic                   first_slot;
  logic                   slot_done;
  logic                   product_phase;
  logic [7:0]             bin_table [SLOT_COUNT];
  logic                   slot_listed;
  logic [7:0]             slot_bin;

  logic                   read_request;
  read_t                  read_kind;
  logic [7:0]             read_address;
  logic [6:0]             tag_valid;
  read_t                  tag_kind [7];
  logic [4:0]             tag_first_word;
  logic [6:0]             tag_last_word;
  logic [5:0]             tag_first_slot;
  logic signed [23:0]     acc_real;
  logic signed [23:0]     acc_imag;
  logic [23:15]           real_magnitude;
  logic [23:15]           imag_magnitude;

  logic [23:15]           magnitude_bits;
  logic [3:0]             shift;
  logic signed [15:0]     scaled_real;
  logic signed [15:0]     scaled_imag;
  logic signed [18:0]     slot_sum;
  logic signed [26:0]     slot_weight;
  logic signed [19:0]     gain_difference;

  operation_t             operation;
  operation_t             operation_stage [3];
  logic [2:0]             operation_first;
  logic signed [26:0]     operand_a;
  logic signed [26:0]     operand_b;
  logic signed [53:0]     product;

  logic [30:0]            offset_denominator;
  logic [40:0]            gain_denominator;
  logic [56:0]            skew_denominator;
  logic signed [42:0]     gain_numerator [8];
  logic signed [49:0]     skew_numerator [8];
  logic signed [42:0]     gain_tail;
  logic signed [49:0]     skew_tail;
  logic                   gain_rotate;
  logic                   skew_rotate;
  logic                   offset_valid;
  logic                   slope_valid;

  logic [2:0]             prepare_channel;
  field_t                 prepare_field;
  logic [2:0]             divide_channel;
  field_t                 divide_field;
  logic                   take_numerator;
  logic                   divide_start;
  logic                   division_last;
  logic signed [49:0]     dividend_source;
  logic [49:0]            dividend_magnitude;
  logic                   dividend_negative;
  logic [61:0]            dividend;
  logic [56:0]            divisor;
  logic [19:0]            quotient;

  logic [19:0]            offset_result [8];
  logic [19:0]            gain_result [8];
  logic [19:0]            skew_result [8];

  // Clock gate
  // The gate is also open during reset, so that the registers behind it take
  // their reset values in simulation when rst_n is low from the start and
  // never falls.
  tical_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (solver_busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign solver_busy = state != IDLE;
  assign publish     = state == PUBLISH;

  // Tone list by slot, with empty entries beyond the last slot
  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_bin_table
    if (s >= 1 && s <= TONES) begin : g_listed
      assign bin_table[s] = tone_bins[8*s-1 -: 8];
    end else begin : g_empty
      assign bin_table[s] = 8'd0;
    end
  end

  assign slot_listed = |bin_table[slot];

  // Time the division periods
  // Each dividend is prepared in the last steps of the previous division, and
  // each start also stores the result of the previous division. The first
  // start has no result, but it stores the divider's stale quotient as offset
  // 0, because the division registers hold that field after a reset and after
  // every solve. The next start overwrites it.
  assign take_numerator = state == DIVIDE && step == 5'd19;
  assign divide_start   = state == DIVIDE && step == 5'd20;
  assign division_last  = divide_start && divide_channel == 3'd7 && divide_field == FIELD_SKEW;

  // Time the slot reads
  // Product reads go on the odd steps from 11 to 25.
  assign slot_done     = step == 5'd26;
  assign product_phase = step[4:1] >= 4'd5;

  // Sequence
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (solve_start) begin
          next_state = START;
        end
      end
      START: begin
        next_state = SCAN;
      end
      SCAN: begin
        if (slot == END_SLOT) begin
          next_state = SCAN_WAIT;
        end
      end
      SCAN_WAIT: begin
        if (tag_valid[3:0] == 4'd0) begin
          next_state = FIT;
        end
      end
      FIT: begin
        if (slot == END_SLOT) begin
          next_state = DIVIDE;
        end
      end
      DIVIDE: begin
        if (division_last) begin
          next_state = PUBLISH;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  // Step through slots and division periods
  // A listed slot takes 27 cycles in the fit: eight reads for its sum, then
  // eight reads two cycles apart for its products, timed so that the slot
  // weight is out of the multiplier before the first skew product needs it.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot            <= SLOT_BITS'(1);
      step            <= '0;
      channel         <= '0;
      first_slot      <= 1'b0;
      prepare_channel <= '0;
      prepare_field   <= FIELD_OFFSET;
      divide_channel  <= '0;
      divide_field    <= FIELD_OFFSET;
    end else begin
      case (state)
        // Restart the divisions, whose channel count has wrapped to 0
        START: begin
          prepare_field <= FIELD_OFFSET;
        end
        SCAN: begin
          if (slot_listed) begin
            channel <= channel + 3'd1;
          end
          if (slot == END_SLOT) begin
            slot <= SLOT_BITS'(1);
          end else if (!slot_listed || channel == 3'd7) begin
            slot <= slot + SLOT_BITS'(1);
          end
        end
        SCAN_WAIT: begin
          first_slot <= 1'b1;
        end
        FIT: begin
          if (read_request) begin
            channel <= channel + 3'd1;
          end
          if (slot == END_SLOT) begin
            slot <= SLOT_BITS'(1);
          end else if (!slot_listed || slot_done) begin
            slot <= slot + SLOT_BITS'(1);
          end
          if (slot_done) begin
            step       <= '0;
            first_slot <= 1'b0;
          end else if (slot_listed) begin
            step <= step + 5'd1;
          end
        end
        DIVIDE: begin
          if (divide_start) begin
            step           <= '0;
            divide_channel <= prepare_channel;
            divide_field   <= prepare_field;
            case (prepare_field)
              FIELD_OFFSET: begin
                prepare_field <= FIELD_GAIN;
              end
              FIELD_GAIN: begin
                prepare_field <= FIELD_SKEW;
              end
              default: begin
                prepare_field   <= FIELD_OFFSET;
                prepare_channel <= prepare_channel + 3'd1;
              end
            endcase
          end else begin
            step <= step + 5'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Issue accumulator reads
  // Every division period reads the offset sum of its channel, and only the
  // offset periods use it.
  always_comb begin
    read_request = 1'b0;
    read_kind    = READ_SCAN;
    read_address = 8'({slot, channel});
    case (state)
      SCAN: begin
        read_request = slot_listed;
      end
      FIT: begin
        read_request = slot_listed && (step < 5'd8 || (product_phase && step[0]));
        if (product_phase) begin
          read_kind = READ_PRODUCT;
        end else begin
          read_kind = READ_SUM;
        end
      end
      DIVIDE: begin
        read_request = step == 5'd15;
        read_kind    = READ_OFFSET;
        read_address = 8'(prepare_channel);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid   <= '0;
      acc_address <= '0;
    end else begin
      tag_valid   <= {tag_valid[5:0], read_request};
      acc_address <= read_address;
    end
  end

  assign acc_enable = tag_valid[0];

  // Carry each read's kind and position along with its data
  always_ff @(posedge gated_clk) begin
    tag_kind[0]    <= read_kind;
    tag_first_word <= {tag_first_word[3:0], channel == 3'd0};
    tag_last_word  <= {tag_last_word[5:0], channel == 3'd7};
    tag_first_slot <= {tag_first_slot[4:0], first_slot};
    for (int stage = 1; stage < 7; stage++) begin
      tag_kind[stage] <= tag_kind[stage-1];
    end
  end

  assign acc_real = acc_data[47:24];
  assign acc_imag = acc_data[23:0];

  // Find the largest magnitude over the listed tone slots
  // The bit length of the largest value equals that of the OR of all values,
  // and only bits 23 to 15 decide the shift.
  assign real_magnitude = 9'((acc_real[23] ? -acc_real : acc_real) >> 15);
  assign imag_magnitude = 9'((acc_imag[23] ? -acc_imag : acc_imag) >> 15);

  always_ff @(posedge gated_clk) begin
    if (state == START) begin
      magnitude_bits <= '0;
    end else if (tag_valid[3] && tag_kind[3] == READ_SCAN) begin
      magnitude_bits <= magnitude_bits | real_magnitude | imag_magnitude;
    end
  end

  always_comb begin
    shift = 4'd0;
    for (int bit_index = 15; bit_index < 24; bit_index++) begin
      if (magnitude_bits[bit_index]) begin
        shift = 4'(bit_index - 14);
      end
    end
  end

  // Scale the sums to 16 bits and form the slot sum
  always_ff @(posedge gated_clk) begin
    if (tag_valid[3] && (tag_kind[3] == READ_SUM || tag_kind[3] == READ_PRODUCT)) begin
      scaled_real <= 16'(acc_real >>> shift);
      scaled_imag <= 16'(acc_imag >>> shift);
    end
    if (tag_valid[4] && tag_kind[4] == READ_SUM) begin
      slot_sum <= (tag_first_word[4] ? 19'sd0 : slot_sum) + 19'(scaled_real);
    end
    slot_bin <= bin_table[slot];
  end

  assign gain_difference = (20'(scaled_real) <<< 3) - 20'(slot_sum);

  // Select the multiplier operation
  // The read schedule keeps these cases apart, so at most one holds in a cycle.
  // The weight is formed after every word of the slot sum, and the last one,
  // with the complete sum, is the weight that the skew products use.
  always_comb begin
    operation = MULTIPLY_NONE;
    if (state == START) begin
      operation = MULTIPLY_OFFSET_DENOMINATOR;
    end else if (tag_valid[4] && tag_kind[4] == READ_PRODUCT) begin
      operation = MULTIPLY_GAIN;
    end else if (tag_valid[5] && tag_kind[5] == READ_PRODUCT) begin
      operation = MULTIPLY_SKEW;
    end else if (tag_valid[5] && tag_kind[5] == READ_SUM) begin
      operation = MULTIPLY_WEIGHT;
    end else if (tag_valid[6] && tag_kind[6] == READ_SUM && tag_last_word[6]) begin
      operation = MULTIPLY_GAIN_DENOMINATOR;
    end else if (tag_valid[6] && tag_kind[6] == READ_PRODUCT && tag_last_word[6]) begin
      operation = MULTIPLY_SKEW_DENOMINATOR;
    end
  end

  always_comb begin
    operand_a = 27'(slot_sum);
    operand_b = 27'(slot_sum);
    case (operation)
      MULTIPLY_OFFSET_DENOMINATOR: begin
        operand_a = {3'd0, window_sum};
        operand_b = {20'd0, offset_count};
      end
      MULTIPLY_WEIGHT: begin
        operand_b = {19'd0, slot_bin};
      end
      MULTIPLY_GAIN: begin
        operand_b = 27'(gain_difference);
      end
      MULTIPLY_SKEW: begin
        operand_a = slot_weight;
        operand_b = 27'(scaled_imag) <<< 3;
      end
      MULTIPLY_SKEW_DENOMINATOR: begin
        operand_a = slot_weight;
        operand_b = slot_weight;
      end
      default: begin
      end
    endcase
  end

  tical_solver_multiplier u_multiplier (
    .clk       (gated_clk),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .product   (product)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_stage[0] <= MULTIPLY_NONE;
      operation_stage[1] <= MULTIPLY_NONE;
      operation_stage[2] <= MULTIPLY_NONE;
    end else begin
      operation_stage[0] <= operation;
      operation_stage[1] <= operation_stage[0];
      operation_stage[2] <= operation_stage[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    operation_first <= {operation_first[1:0], tag_first_slot[5]};
  end

  // Collect the products
  always_ff @(posedge gated_clk) begin
    if (state == START) begin
      gain_denominator <= '0;
      skew_denominator <= '0;
    end
    case (operation_stage[2])
      MULTIPLY_OFFSET_DENOMINATOR: begin
        offset_denominator <= product[30:0];
      end
      MULTIPLY_WEIGHT: begin
        slot_weight <= product[26:0];
      end
      MULTIPLY_GAIN_DENOMINATOR: begin
        gain_denominator <= gain_denominator + product[40:0];
      end
      MULTIPLY_SKEW_DENOMINATOR: begin
        skew_denominator <= skew_denominator + 57'(product);
      end
      default: begin
      end
    endcase
  end

  // Accumulate the numerators in two rings, channel 0 at the head
  // Each listed slot adds one product per channel, so the rings are back in
  // channel order after every slot. The division takes each head once and
  // rotates the ring, so what a rotation loads into the tail is never used.
  assign gain_rotate = take_numerator && prepare_field == FIELD_GAIN;
  assign skew_rotate = take_numerator && prepare_field == FIELD_SKEW;
  assign gain_tail   = (operation_first[2] ? 43'sd0 : gain_numerator[0]) + product[42:0];
  assign skew_tail   = (operation_first[2] ? 50'sd0 : skew_numerator[0]) + product[49:0];

  always_ff @(posedge gated_clk) begin
    if (operation_stage[2] == MULTIPLY_GAIN || gain_rotate) begin
      for (int c = 0; c < 7; c++) begin
        gain_numerator[c] <= gain_numerator[c+1];
      end
      gain_numerator[7] <= gain_tail;
    end
    if (operation_stage[2] == MULTIPLY_SKEW || skew_rotate) begin
      for (int c = 0; c < 7; c++) begin
        skew_numerator[c] <= skew_numerator[c+1];
      end
      skew_numerator[7] <= skew_tail;
    end
  end

  // Take the numerator magnitude
  always_comb begin
    case (prepare_field)
      FIELD_OFFSET: begin
        dividend_source = 50'(acc_real);
      end
      FIELD_GAIN: begin
        dividend_source = 50'(gain_numerator[0]);
      end
      default: begin
        dividend_source = skew_numerator[0];
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (take_numerator) begin
      dividend_magnitude <= dividend_source[49] ? -dividend_source : dividend_source;
      dividend_negative  <= dividend_source[49];
    end
  end

  // Scale the dividend, which the divider takes times 2^10
  always_comb begin
    case (prepare_field)
      FIELD_OFFSET: begin
        dividend = 62'(dividend_magnitude) << 18;
      end
      FIELD_GAIN: begin
        dividend = 62'(dividend_magnitude) << 10;
      end
      default: begin
        dividend = 62'(dividend_magnitude) * 62'd5215;
      end
    endcase
  end

  // Divide
  // The divisor is taken from its sum register for the whole division, and
  // the sums no longer change once the divisions have begun.
  always_comb begin
    case (divide_field)
      FIELD_OFFSET: begin
        divisor = 57'(offset_denominator);
      end
      FIELD_GAIN: begin
        divisor = 57'(gain_denominator);
      end
      default: begin
        divisor = skew_denominator;
      end
    endcase
  end

  tical_solver_divider u_divider (
    .clk      (gated_clk),
    .start    (divide_start),
    .negative (dividend_negative),
    .dividend (dividend),
    .divisor  (divisor),
    .quotient (quotient)
  );

  // Store results that have data and keep the others
  // The skew denominator is zero exactly when the gain denominator is,
  // because every listed bin is nonzero, so one flag serves both.
  assign offset_valid = |offset_denominator;
  assign slope_valid  = |gain_denominator;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        offset_result[c] <= '0;
        gain_result[c]   <= '0;
        skew_result[c]   <= '0;
      end
      offset_had_data <= 1'b0;
      slope_had_data  <= 1'b0;
    end else begin
      if (divide_start) begin
        case (divide_field)
          FIELD_OFFSET: begin
            if (offset_valid) begin
              offset_result[divide_channel] <= quotient;
            end
          end
          FIELD_GAIN: begin
            if (slope_valid) begin
              gain_result[divide_channel] <= quotient;
            end
          end
          default: begin
            if (slope_valid) begin
              skew_result[divide_channel] <= quotient;
            end
          end
        endcase
      end
      if (division_last) begin
        offset_had_data <= offset_valid;
        slope_had_data  <= slope_valid;
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_results
    assign results[60*c+59 -: 20] = offset_result[c];
    assign results[60*c+39 -: 20] = gain_result[c];
    assign results[60*c+19 -: 20] = skew_result[c];
  end

endmodule
