// Reset synchronizer

module tical_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic stage;
  logic released;

  // Assert asynchronously, release after two edges of the local clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // Hand the tester the raw reset in scan mode
  assign sync_rst_n = scan_mode ? rst_n : released;

endmodule
