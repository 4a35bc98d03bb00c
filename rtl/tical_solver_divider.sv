// Solver divider

module tical_solver_divider (
  input  logic        clk,
  input  logic        start,
  input  logic        negative,
  input  logic [61:0] dividend,
  input  logic [56:0] divisor,
  output logic [19:0] quotient
);

  logic [56:0] remainder;
  logic [9:0]  dividend_low;
  logic        negative_held;
  logic [19:0] quotient_bits;
  logic [57:0] candidate;
  logic [57:0] difference;
  logic        fits;
  logic [18:0] magnitude;

  // Compare the shifted remainder with the divisor
  // The quotient is that of dividend x 2^10, so zeros follow the dividend's
  // low bits. The shifted remainder stays below twice the divisor, so bit 57
  // of the difference is its sign.
  assign candidate  = {remainder, dividend_low[9]};
  assign difference = candidate - {1'b0, divisor};
  assign fits       = !difference[57];

  // Load on start, then take one quotient bit a cycle
  always_ff @(posedge clk) begin
    if (start) begin
      remainder     <= {5'd0, dividend[61:10]};
      dividend_low  <= dividend[9:0];
      negative_held <= negative;
    end else begin
      dividend_low  <= {dividend_low[8:0], 1'b0};
      quotient_bits <= {quotient_bits[18:0], fits};
      if (fits) begin
        remainder <= difference[56:0];
      end else begin
        remainder <= candidate[56:0];
      end
    end
  end

  // Saturate at 2^19 - 1 and apply the sign
  // A first quotient bit of one means the quotient is at least 2^19. The
  // remainder may then overflow, but the saturated result no longer uses it.
  assign magnitude = quotient_bits[19] ? 19'h7ffff : quotient_bits[18:0];
  assign quotient  = negative_held ? -{1'b0, magnitude} : {1'b0, magnitude};

endmodule
