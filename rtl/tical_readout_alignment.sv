// Readout alignment to the tone phase

module tical_readout_alignment (
  input  logic               clk,
  input  logic [3:0]         phase,
  input  logic               offset_group,
  input  logic [31:0]        tone_value,
  input  logic [15:0]        tone_peak,
  input  logic signed [19:0] amplitude,
  output logic signed [20:0] aligned_re,
  output logic signed [20:0] aligned_im
);

  // Shift by e + 1 with e = floor(log2(peak)), and by 1 for a peak of 0
  function automatic logic [4:0] alignment_shift(logic [15:0] peak);
    alignment_shift = 5'd1;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      if (peak[bit_index]) begin
        alignment_shift = 5'(bit_index + 1);
      end
    end
  endfunction

  // Load the group's factors and swap them in every cycle, so that
  // multiplier a sees Y.re and Y.im and multiplier b sees -Y.im and Y.re in
  // turn, while Z.re arrives in even phases and Z.im in odd ones. Sum a then
  // collects Z.re * Y.re + Z.im * Y.im and sum b Z.im * Y.re - Z.re * Y.im.
  // The offset group multiplies by 1 and shifts by 0, which passes Z_c
  // through unchanged.
  logic signed [16:0] factor_a;
  logic signed [16:0] factor_a_next;
  logic signed [16:0] factor_b;
  logic signed [16:0] factor_b_next;
  logic [4:0]         factor_shift;

  always_ff @(posedge clk) begin
    if (phase == 4'd11) begin
      if (offset_group) begin
        factor_a <= 17'sd1;
        factor_a_next <= '0;
        factor_b <= '0;
        factor_b_next <= 17'sd1;
        factor_shift <= '0;
      end else begin
        factor_a <= 17'(signed'(tone_value[31:16]));
        factor_a_next <= 17'(signed'(tone_value[15:0]));
        factor_b <= 17'sd0 - 17'(signed'(tone_value[15:0]));
        factor_b_next <= 17'(signed'(tone_value[31:16]));
        factor_shift <= alignment_shift(tone_peak);
      end
    end else begin
      factor_a <= factor_a_next;
      factor_a_next <= factor_a;
      factor_b <= factor_b_next;
      factor_b_next <= factor_b;
    end
  end

  // Multiply, first half, with each factor split into a signed high byte
  // and an unsigned low byte
  logic signed [28:0] product_a_high;
  logic signed [28:0] product_a_low;
  logic signed [28:0] product_b_high;
  logic signed [28:0] product_b_low;

  always_ff @(posedge clk) begin
    product_a_high <= amplitude * signed'(factor_a[16:8]);
    product_a_low <= amplitude * signed'({1'b0, factor_a[7:0]});
    product_b_high <= amplitude * signed'(factor_b[16:8]);
    product_b_low <= amplitude * signed'({1'b0, factor_b[7:0]});
  end

  // Multiply, second half, and add the two components
  logic signed [36:0] sum_a;
  logic signed [36:0] sum_b;

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      sum_a <= (37'(product_a_high) <<< 8) + 37'(product_a_low);
      sum_b <= (37'(product_b_high) <<< 8) + 37'(product_b_low);
    end else begin
      sum_a <= sum_a + (37'(product_a_high) <<< 8) + 37'(product_a_low);
      sum_b <= sum_b + (37'(product_b_high) <<< 8) + 37'(product_b_low);
    end
  end

  // Shift back to amplitude scale, truncating. The shift is held apart from
  // the factors because the next group loads them while this one finishes.
  logic [4:0] held_shift;

  always_ff @(posedge clk) begin
    if (phase == 4'd14) begin
      held_shift <= factor_shift;
    end
    aligned_re <= 21'(sum_a >>> held_shift);
    aligned_im <= 21'(sum_b >>> held_shift);
  end

endmodule
