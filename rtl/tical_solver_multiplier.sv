// Solver multiplier

module tical_solver_multiplier (
  input  logic               clk,
  input  logic signed [26:0] operand_a,
  input  logic signed [26:0] operand_b,
  output logic signed [53:0] product
);

  logic signed [26:0] a_held;
  logic signed [26:0] b_held;
  logic signed [36:0] product_low;
  logic signed [36:0] product_middle;
  logic signed [35:0] product_high;

  // Register the operands
  always_ff @(posedge clk) begin
    a_held <= operand_a;
    b_held <= operand_b;
  end

  // Multiply by three 9-bit slices of b, the top slice signed
  always_ff @(posedge clk) begin
    product_low    <= a_held * $signed({1'b0, b_held[8:0]});
    product_middle <= a_held * $signed({1'b0, b_held[17:9]});
    product_high   <= a_held * $signed(b_held[26:18]);
  end

  // Add the partial products
  always_ff @(posedge clk) begin
    product <= (54'(product_high) <<< 18) + (54'(product_middle) <<< 9) + 54'(product_low);
  end

endmodule
