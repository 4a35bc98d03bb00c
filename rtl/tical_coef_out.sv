// Coefficient port

module tical_coef_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         publish,
  input  logic [479:0] results,
  output logic         coef_pending,
  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [63:0]  coef_data
);

  logic [2:0]  next_channel;
  logic [59:0] next_fields;

  // Build the next word from the held results
  // The word's own channel field counts the set, so no other counter is kept.
  assign next_channel = coef_data[63:61] + 3'd1;
  assign next_fields  = results[60*next_channel +: 60];

  // Gate the word registers
  // The gate opens on a publish and while a word is offered, and coef_ready
  // only selects the load behind it. An enable from the port would reach the
  // gate about 1 ns ahead of the registers' clock and fail the port budget.
  logic word_clk;

  tical_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (publish || coef_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_data  <= '0;
    end else if (publish) begin
      coef_valid <= 1'b1;
      coef_data  <= {3'd0, 1'b0, results[59:0]};
    end else if (coef_valid && coef_ready) begin
      if (coef_data[60]) begin
        coef_valid <= 1'b0;
      end else begin
        coef_data <= {next_channel, next_channel == 3'd7, next_fields};
      end
    end
  end

  // A set is unsent exactly while a word is offered
  assign coef_pending = coef_valid;

endmodule
