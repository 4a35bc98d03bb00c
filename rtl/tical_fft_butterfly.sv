// FFT butterfly datapath

module tical_fft_butterfly (
  input  logic        clk,
  input  logic        window_stage,
  input  logic [15:0] a_re,
  input  logic [15:0] a_im,
  input  logic [15:0] b_re,
  input  logic [15:0] b_im,
  input  logic [16:0] coefficient_c,
  input  logic [15:0] coefficient_s,
  output logic [15:0] sum_re,
  output logic [15:0] sum_im,
  output logic [15:0] difference_re,
  output logic [15:0] difference_im
);

  // Register the operands
  logic signed [15:0] operand_a_re;
  logic signed [15:0] operand_a_im;
  logic signed [15:0] operand_b_re;
  logic signed [15:0] operand_b_im;
  logic        [16:0] operand_c;
  logic        [15:0] operand_s;
  logic               window_operands;

  always_ff @(posedge clk) begin
    operand_a_re <= a_re;
    operand_a_im <= a_im;
    operand_b_re <= b_re;
    operand_b_im <= b_im;
    operand_c <= coefficient_c;
    operand_s <= coefficient_s;
    window_operands <= window_stage;
  end

  // Form the partial products
  // Each coefficient splits into a signed high part and an unsigned low byte.
  // C lies in -32767 to 65535 and S in 0 to 65535, so every partial product fits 24 bits.
  logic signed [8:0]  c_high;
  logic signed [8:0]  c_low;
  logic signed [8:0]  s_high;
  logic signed [8:0]  s_low;
  logic signed [23:0] high_product [4];
  logic signed [23:0] low_product [4];
  logic signed [16:0] a_re_rounding;
  logic signed [16:0] a_im_rounding;
  logic               window_products;

  assign c_high = $signed(operand_c[16:8]);
  assign c_low = $signed({1'b0, operand_c[7:0]});
  assign s_high = $signed({1'b0, operand_s[15:8]});
  assign s_low = $signed({1'b0, operand_s[7:0]});

  always_ff @(posedge clk) begin
    high_product[0] <= operand_b_re * c_high;
    low_product[0] <= operand_b_re * c_low;
    high_product[1] <= operand_b_im * s_high;
    low_product[1] <= operand_b_im * s_low;
    high_product[2] <= operand_b_im * c_high;
    low_product[2] <= operand_b_im * c_low;
    high_product[3] <= operand_b_re * s_high;
    low_product[3] <= operand_b_re * s_low;
    window_products <= window_operands;
  end

  // Add the rounding half LSB to a, whose weight is 2^15
  always_ff @(posedge clk) begin
    a_re_rounding <= 17'(operand_a_re) + 17'sd1;
    a_im_rounding <= 17'(operand_a_im) + 17'sd1;
  end

  // Sum the partial products
  logic signed [31:0] high_term [4];
  logic signed [31:0] low_term [4];
  logic signed [31:0] minuend_high;
  logic signed [31:0] minuend_low;
  logic signed [31:0] subtrahend_high;
  logic signed [31:0] subtrahend_low;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic signed [16:0] a_re_sum;
  logic signed [16:0] a_im_sum;

  // Stage 1 scales its products by 8 so that it shares the rounding of the other stages.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      high_term[k] = window_products ? 32'(high_product[k]) <<< 11 : 32'(high_product[k]) <<< 8;
      low_term[k] = window_products ? 32'(low_product[k]) <<< 3 : 32'(low_product[k]);
    end
  end

  // Stage 1 takes the difference of its two window products in place of the imaginary product.
  assign minuend_high = window_products ? high_term[1] : high_term[2];
  assign minuend_low = window_products ? low_term[1] : low_term[2];
  assign subtrahend_high = window_products ? high_term[0] : high_term[3];
  assign subtrahend_low = window_products ? low_term[0] : low_term[3];

  always_ff @(posedge clk) begin
    product_re <= high_term[0] + low_term[0] + high_term[1] + low_term[1];
    product_im <= minuend_high + minuend_low - subtrahend_high - subtrahend_low;
    a_re_sum <= a_re_rounding;
    a_im_sum <= a_im_rounding;
  end

  // Add, subtract, round and saturate
  logic signed [17:0] total_re;
  logic signed [17:0] total_im;
  logic signed [17:0] remainder_re;
  logic signed [17:0] remainder_im;

  assign total_re = 18'(((34'(a_re_sum) <<< 15) + 34'(product_re)) >>> 16);
  assign total_im = 18'(((34'(a_im_sum) <<< 15) + 34'(product_im)) >>> 16);
  assign remainder_re = 18'(((34'(a_re_sum) <<< 15) - 34'(product_re)) >>> 16);
  assign remainder_im = 18'(((34'(a_im_sum) <<< 15) - 34'(product_im)) >>> 16);

  function automatic logic [15:0] saturate(input logic [17:0] value);
    logic outside;
    outside = value[17:15] != {3{value[17]}};
    return ({16{!outside}} & value[15:0]) | ({16{outside}} & {value[17], {15{!value[17]}}});
  endfunction

  always_ff @(posedge clk) begin
    sum_re <= saturate(total_re);
    sum_im <= saturate(total_im);
    difference_re <= saturate(remainder_re);
    difference_im <= saturate(remainder_im);
  end

endmodule
