// Readout inverse DFT

module tical_readout_inverse_dft (
  input  logic               clk,
  input  logic [3:0]         phase,
  input  logic [1:0]         rotation,
  input  logic [31:0]        data_a,
  input  logic [31:0]        data_b,
  output logic signed [19:0] amplitude
);

  // Add value * j^turn to base, both as {re, im} with 18-bit parts. The
  // negation inverts the term and adds one through the carry.
  function automatic logic [35:0] add_turned(logic [35:0] base, logic [31:0] value, logic [1:0] turn);
    logic [17:0] value_re;
    logic [17:0] value_im;
    logic [17:0] term_re;
    logic [17:0] term_im;
    logic        negate_re;
    logic        negate_im;
    value_re = 18'(signed'(value[31:16]));
    value_im = 18'(signed'(value[15:0]));
    term_re = turn[0] ? value_im : value_re;
    term_im = turn[0] ? value_re : value_im;
    negate_re = turn[0] ^ turn[1];
    negate_im = turn[1];
    add_turned[35:18] = base[35:18] + (term_re ^ {18{negate_re}}) + 18'(negate_re);
    add_turned[17:0] = base[17:0] + (term_im ^ {18{negate_im}}) + 18'(negate_im);
  endfunction

  // Sort each pair into its even and odd image. Image m of the tone is read
  // as e_k with k = m + rotation, so the tone itself is the even image of
  // pair rotation[1].
  logic        arrival;
  logic        first_pair;
  logic [31:0] even_value;
  logic [31:0] odd_value;
  logic [1:0]  even_index;
  logic [1:0]  odd_index;

  assign arrival = phase[3:2] == 2'd1;
  assign first_pair = phase[1:0] == 2'd0;
  assign even_value = rotation[0] ? data_b : data_a;
  assign odd_value = rotation[0] ? data_a : data_b;
  assign even_index = phase[1:0] - {1'b0, rotation[1]};
  assign odd_index = phase[1:0] - {1'b0, rotation[1]} - {1'b0, rotation[0]};

  // Accumulate the 4-point inverse DFTs of the even images (E) and odd images (F)
  logic [35:0] even_sum [4];
  logic [35:0] odd_sum [4];

  always_ff @(posedge clk) begin
    if (arrival) begin
      for (int k = 0; k < 4; k++) begin
        even_sum[k] <= add_turned(first_pair ? 36'd0 : even_sum[k], even_value, 2'(k * even_index));
        odd_sum[k] <= add_turned(first_pair ? 36'd0 : odd_sum[k], odd_value, 2'(k * odd_index));
      end
    end
  end

  // Hold E_k and F_k for channels k and k+4, which the next group's first pair would overwrite
  logic [1:0]  held_index;
  logic [35:0] even_held;
  logic [35:0] odd_held;

  assign held_index = phase[3:2] + 2'd2;

  always_ff @(posedge clk) begin
    if (phase[1:0] == 2'd0) begin
      even_held <= even_sum[held_index];
      odd_held <= odd_sum[held_index];
    end
  end

  // Form one component a cycle in the order k re, k im, k+4 re, k+4 im.
  // Channel c takes E_k + W^c F_k with W = e^(j pi/4), where the odd powers
  // of W are (1 + j)/sqrt(2) times a power of j.
  logic [3:0]         step;
  logic [1:0]         step_k;
  logic               step_upper;
  logic               step_imaginary;
  logic               use_re;
  logic               use_im;
  logic               negate_re;
  logic               negate_im;
  logic [19:0]        odd_re;
  logic [19:0]        odd_im;
  logic signed [19:0] term;
  logic signed [17:0] base;
  logic               odd_channel;

  assign step = phase + 4'd7;
  assign step_k = step[3:2];
  assign step_upper = step[1];
  assign step_imaginary = step[0];
  assign odd_re = 20'(signed'(odd_held[35:18]));
  assign odd_im = 20'(signed'(odd_held[17:0]));

  always_comb begin
    case ({step_k, step_imaginary})
      3'b00_0: {use_re, negate_re, use_im, negate_im} = 4'b1000;
      3'b00_1: {use_re, negate_re, use_im, negate_im} = 4'b0010;
      3'b01_0: {use_re, negate_re, use_im, negate_im} = 4'b1011;
      3'b01_1: {use_re, negate_re, use_im, negate_im} = 4'b1010;
      3'b10_0: {use_re, negate_re, use_im, negate_im} = 4'b0011;
      3'b10_1: {use_re, negate_re, use_im, negate_im} = 4'b1000;
      3'b11_0: {use_re, negate_re, use_im, negate_im} = 4'b1111;
      default: {use_re, negate_re, use_im, negate_im} = 4'b1011;
    endcase
  end

  // Negate every term of channels 4 to 7
  logic flip_re;
  logic flip_im;

  assign flip_re = use_re && (negate_re ^ step_upper);
  assign flip_im = use_im && (negate_im ^ step_upper);

  always_ff @(posedge clk) begin
    term <= ({20{use_re}} & (odd_re ^ {20{flip_re}}))
          + ({20{use_im}} & (odd_im ^ {20{flip_im}}))
          + 20'(flip_re)
          + 20'(flip_im);
    base <= step_imaginary ? even_held[17:0] : even_held[35:18];
    odd_channel <= step_k[0];
  end

  // Multiply odd channels by 23170 / 32768 with round half up, as
  // (11585 x + 8192) >>> 14 split into two partial sums
  logic signed [33:0] part_a;
  logic signed [33:0] part_b;
  logic signed [17:0] base_delayed;

  always_ff @(posedge clk) begin
    if (odd_channel) begin
      part_a <= (34'(term) <<< 13) + (34'(term) <<< 11) + (34'(term) <<< 10) + 34'sd8192;
      part_b <= (34'(term) <<< 8) + (34'(term) <<< 6) + 34'(term);
    end else begin
      part_a <= 34'(term) <<< 14;
      part_b <= '0;
    end
    base_delayed <= base;
  end

  // Add E_k
  logic signed [34:0] total;

  assign total = (35'(base_delayed) <<< 14) + 35'(part_a) + 35'(part_b);

  always_ff @(posedge clk) begin
    amplitude <= 20'(total >>> 14);
  end

endmodule
