// FFT twiddle table

module tical_fft_twiddle (
  input  logic        clk,
  input  logic [7:0]  index,
  output logic [14:0] cosine,
  output logic [14:0] sine,
  output logic        negate
);

  // Tabulate the first octant
  // Entry v holds round(32767 cos(2 pi v / 512)) and round(32767 sin(2 pi v / 512)).
  localparam logic [29:0] OCTANT [64] = '{
    {15'd32767, 15'd0},
    {15'd32765, 15'd402},
    {15'd32757, 15'd804},
    {15'd32745, 15'd1206},
    {15'd32728, 15'd1608},
    {15'd32705, 15'd2009},
    {15'd32678, 15'd2410},
    {15'd32646, 15'd2811},
    {15'd32609, 15'd3212},
    {15'd32567, 15'd3612},
    {15'd32521, 15'd4011},
    {15'd32469, 15'd4410},
    {15'd32412, 15'd4808},
    {15'd32351, 15'd5205},
    {15'd32285, 15'd5602},
    {15'd32213, 15'd5998},
    {15'd32137, 15'd6393},
    {15'd32057, 15'd6786},
    {15'd31971, 15'd7179},
    {15'd31880, 15'd7571},
    {15'd31785, 15'd7962},
    {15'd31685, 15'd8351},
    {15'd31580, 15'd8739},
    {15'd31470, 15'd9126},
    {15'd31356, 15'd9512},
    {15'd31237, 15'd9896},
    {15'd31113, 15'd10278},
    {15'd30985, 15'd10659},
    {15'd30852, 15'd11039},
    {15'd30714, 15'd11417},
    {15'd30571, 15'd11793},
    {15'd30424, 15'd12167},
    {15'd30273, 15'd12539},
    {15'd30117, 15'd12910},
    {15'd29956, 15'd13279},
    {15'd29791, 15'd13645},
    {15'd29621, 15'd14010},
    {15'd29447, 15'd14372},
    {15'd29268, 15'd14732},
    {15'd29085, 15'd15090},
    {15'd28898, 15'd15446},
    {15'd28706, 15'd15800},
    {15'd28510, 15'd16151},
    {15'd28310, 15'd16499},
    {15'd28105, 15'd16846},
    {15'd27896, 15'd17189},
    {15'd27683, 15'd17530},
    {15'd27466, 15'd17869},
    {15'd27245, 15'd18204},
    {15'd27019, 15'd18537},
    {15'd26790, 15'd18868},
    {15'd26556, 15'd19195},
    {15'd26319, 15'd19519},
    {15'd26077, 15'd19841},
    {15'd25832, 15'd20159},
    {15'd25582, 15'd20475},
    {15'd25329, 15'd20787},
    {15'd25072, 15'd21096},
    {15'd24811, 15'd21403},
    {15'd24547, 15'd21705},
    {15'd24279, 15'd22005},
    {15'd24007, 15'd22301},
    {15'd23731, 15'd22594},
    {15'd23452, 15'd22884}
  };

  // Cosine and sine meet at the octant boundary
  localparam logic [29:0] BOUNDARY = {15'd23170, 15'd23170};

  logic       mirror;
  logic       swap;
  logic [6:0] folded;
  logic [6:0] octant_index;
  logic [29:0] entry;

  // Fold the index into the first octant
  assign mirror = index[6];
  assign folded = 7'd0 - index[6:0];
  assign octant_index = mirror ? folded : index[6:0];
  assign entry = octant_index[6] ? BOUNDARY : OCTANT[octant_index[5:0]];

  // Swap cosine and sine above one octant or quadrant boundary but not both
  assign swap = mirror ^ index[7];

  always_ff @(posedge clk) begin
    cosine <= swap ? entry[14:0] : entry[29:15];
    sine <= swap ? entry[29:15] : entry[14:0];
    negate <= index[7];
  end

endmodule
