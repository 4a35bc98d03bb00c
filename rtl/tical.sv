// Lauter-TICAL top level

module tical #(
  parameter int       TONES     = 16,
  parameter bit [6:0] NODE_ADDR = 7'h15
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic        smp_valid,
  input  logic [95:0] smp_data,

  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [63:0] coef_data,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic main_rst_n;
  logic ring_domain_rst_n;

  tical_reset_sync u_main_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (main_rst_n)
  );

  tical_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (ring_domain_rst_n)
  );

  // Scan chains are stitched after the floorplan
  assign scan_out = '0;

  // Capture
  logic        capture_arm;
  logic        snapshot_ready;
  logic        capture_read_enable;
  logic [7:0]  capture_read_index;
  logic [11:0] capture_sample_low;
  logic [11:0] capture_sample_high;
  logic        cap_ram0_enable;
  logic        cap_ram0_write;
  logic [5:0]  cap_ram0_address;
  logic [63:0] cap_ram0_write_data;
  logic [63:0] cap_ram0_read_data;
  logic        cap_ram1_enable;
  logic        cap_ram1_write;
  logic [5:0]  cap_ram1_address;
  logic [63:0] cap_ram1_write_data;
  logic [63:0] cap_ram1_read_data;

  tical_capture u_capture (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .capture_arm      (capture_arm),
    .snapshot_ready   (snapshot_ready),
    .read_enable      (capture_read_enable),
    .read_index       (capture_read_index),
    .read_sample_low  (capture_sample_low),
    .read_sample_high (capture_sample_high),
    .ram0_enable      (cap_ram0_enable),
    .ram0_write       (cap_ram0_write),
    .ram0_address     (cap_ram0_address),
    .ram0_write_data  (cap_ram0_write_data),
    .ram0_read_data   (cap_ram0_read_data),
    .ram1_enable      (cap_ram1_enable),
    .ram1_write       (cap_ram1_write),
    .ram1_address     (cap_ram1_address),
    .ram1_write_data  (cap_ram1_write_data),
    .ram1_read_data   (cap_ram1_read_data)
  );

  tical_sram_64x64 u_cap_ram0 (
    .clk        (clk),
    .enable     (cap_ram0_enable),
    .write      (cap_ram0_write),
    .address    (cap_ram0_address),
    .write_data (cap_ram0_write_data),
    .read_data  (cap_ram0_read_data)
  );

  tical_sram_64x64 u_cap_ram1 (
    .clk        (clk),
    .enable     (cap_ram1_enable),
    .write      (cap_ram1_write),
    .address    (cap_ram1_address),
    .write_data (cap_ram1_write_data),
    .read_data  (cap_ram1_read_data)
  );

  // FFT engine
  logic         engine_enable;
  logic         engine_busy;
  logic         window_write;
  logic [7:0]   window_write_address;
  logic [15:0]  window_write_data;
  logic         win_ram_enable;
  logic         win_ram_write;
  logic [7:0]   win_ram_address;
  logic [15:0]  win_ram_write_data;
  logic [15:0]  win_ram_read_data;
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [31:0]  bank_address;
  logic [127:0] bank_write_data;
  logic [127:0] bank_read_data;
  logic         spectrum_done;
  logic         stream_valid;
  logic [7:0]   stream_bin;
  logic [15:0]  stream_re;
  logic [15:0]  stream_im;
  logic [15:0]  stream_upper_re;
  logic         spectrum_read;
  logic [8:0]   spectrum_bin_a;
  logic [8:0]   spectrum_bin_b;
  logic [31:0]  spectrum_data_a;
  logic [31:0]  spectrum_data_b;

  tical_fft u_fft (
    .clk                   (clk),
    .rst_n                 (main_rst_n),
    .scan_en               (scan_en),
    .engine_enable         (engine_enable),
    .engine_busy           (engine_busy),
    .snapshot_ready        (snapshot_ready),
    .capture_arm           (capture_arm),
    .capture_read_enable   (capture_read_enable),
    .capture_read_index    (capture_read_index),
    .capture_sample_low    (capture_sample_low),
    .capture_sample_high   (capture_sample_high),
    .window_write          (window_write),
    .window_write_address  (window_write_address),
    .window_write_data     (window_write_data),
    .window_ram_enable     (win_ram_enable),
    .window_ram_write      (win_ram_write),
    .window_ram_address    (win_ram_address),
    .window_ram_write_data (win_ram_write_data),
    .window_ram_read_data  (win_ram_read_data),
    .bank_enable           (bank_enable),
    .bank_write            (bank_write),
    .bank_address          (bank_address),
    .bank_write_data       (bank_write_data),
    .bank_read_data        (bank_read_data),
    .spectrum_done         (spectrum_done),
    .stream_valid          (stream_valid),
    .stream_bin            (stream_bin),
    .stream_re             (stream_re),
    .stream_im             (stream_im),
    .stream_upper_re       (stream_upper_re),
    .spectrum_read         (spectrum_read),
    .spectrum_bin_a        (spectrum_bin_a),
    .spectrum_bin_b        (spectrum_bin_b),
    .spectrum_data_a       (spectrum_data_a),
    .spectrum_data_b       (spectrum_data_b)
  );

  tical_sram_256x16 u_win_ram (
    .clk        (clk),
    .enable     (win_ram_enable),
    .write      (win_ram_write),
    .address    (win_ram_address),
    .write_data (win_ram_write_data),
    .read_data  (win_ram_read_data)
  );

  // Stage memory m, bank p is u_stage_ram(2m+p)
  tical_sram_256x32 u_stage_ram0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[7:0]),
    .write_data (bank_write_data[31:0]),
    .read_data  (bank_read_data[31:0])
  );

  tical_sram_256x32 u_stage_ram1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[15:8]),
    .write_data (bank_write_data[63:32]),
    .read_data  (bank_read_data[63:32])
  );

  tical_sram_256x32 u_stage_ram2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[23:16]),
    .write_data (bank_write_data[95:64]),
    .read_data  (bank_read_data[95:64])
  );

  tical_sram_256x32 u_stage_ram3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[31:24]),
    .write_data (bank_write_data[127:96]),
    .read_data  (bank_read_data[127:96])
  );

  // Peak search
  logic [4:0]         guard;
  logic [7:0]         tone_floor;
  logic [7:0]         offset_limit;
  logic [4:0]         offset_guard;
  logic               survey;
  logic               list_valid;
  logic [8*TONES-1:0] tone_bins;
  logic               offset_flag;

  tical_peak #(
    .TONES (TONES)
  ) u_peak (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (scan_en),
    .stream_valid    (stream_valid),
    .stream_bin      (stream_bin),
    .stream_re       (stream_re),
    .stream_im       (stream_im),
    .stream_upper_re (stream_upper_re),
    .spectrum_done   (spectrum_done),
    .guard           (guard),
    .tone_floor      (tone_floor),
    .offset_limit    (offset_limit),
    .offset_guard    (offset_guard),
    .survey          (survey),
    .list_valid      (list_valid),
    .tone_bins       (tone_bins),
    .offset_flag     (offset_flag)
  );

  // Readout and accumulators
  logic        accumulate;
  logic        window_reload;
  logic [2:0]  average_log2;
  logic [7:0]  skip_fraction;
  logic        coef_pending;
  logic        solve_start;
  logic        solve_skipped;
  logic        solver_busy;
  logic        run_active;
  logic [6:0]  offset_count;
  logic        solver_acc_enable;
  logic [7:0]  solver_acc_address;
  logic [47:0] solver_acc_data;
  logic        acc_ram_enable;
  logic        acc_ram_write;
  logic [7:0]  acc_ram_address;
  logic [47:0] acc_ram_write_data;
  logic [47:0] acc_ram_read_data;

  tical_readout #(
    .TONES (TONES)
  ) u_readout (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .scan_en            (scan_en),
    .accumulate         (accumulate),
    .window_reload      (window_reload),
    .average_log2       (average_log2),
    .skip_fraction      (skip_fraction),
    .spectrum_done      (spectrum_done),
    .spectrum_read      (spectrum_read),
    .spectrum_bin_a     (spectrum_bin_a),
    .spectrum_bin_b     (spectrum_bin_b),
    .spectrum_data_a    (spectrum_data_a),
    .spectrum_data_b    (spectrum_data_b),
    .survey             (survey),
    .list_valid         (list_valid),
    .tone_bins          (tone_bins),
    .offset_flag        (offset_flag),
    .coef_pending       (coef_pending),
    .solve_start        (solve_start),
    .solve_skipped      (solve_skipped),
    .solver_busy        (solver_busy),
    .run_active         (run_active),
    .offset_count       (offset_count),
    .solver_acc_enable  (solver_acc_enable),
    .solver_acc_address (solver_acc_address),
    .solver_acc_data    (solver_acc_data),
    .acc_ram_enable     (acc_ram_enable),
    .acc_ram_write      (acc_ram_write),
    .acc_ram_address    (acc_ram_address),
    .acc_ram_write_data (acc_ram_write_data),
    .acc_ram_read_data  (acc_ram_read_data)
  );

  tical_sram_256x48 u_acc_ram (
    .clk        (clk),
    .enable     (acc_ram_enable),
    .write      (acc_ram_write),
    .address    (acc_ram_address),
    .write_data (acc_ram_write_data),
    .read_data  (acc_ram_read_data)
  );

  // Solver
  logic [23:0]  window_sum;
  logic         publish;
  logic         offset_had_data;
  logic         slope_had_data;
  logic [479:0] results;

  tical_solver #(
    .TONES (TONES)
  ) u_solver (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (scan_en),
    .solve_start     (solve_start),
    .solver_busy     (solver_busy),
    .acc_enable      (solver_acc_enable),
    .acc_address     (solver_acc_address),
    .acc_data        (solver_acc_data),
    .tone_bins       (tone_bins),
    .offset_count    (offset_count),
    .window_sum      (window_sum),
    .publish         (publish),
    .offset_had_data (offset_had_data),
    .slope_had_data  (slope_had_data),
    .results         (results)
  );

  // Coefficient port
  tical_coef_out u_coef_out (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .scan_en      (scan_en),
    .publish      (publish),
    .results      (results),
    .coef_pending (coef_pending),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_data    (coef_data)
  );

  // Register file
  logic       ring_request;
  logic       ring_read;
  logic [7:0] ring_address;
  logic [7:0] ring_write_data;
  logic       ring_acknowledge;
  logic [7:0] ring_read_data;

  tical_regs #(
    .TONES (TONES)
  ) u_regs (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .scan_en              (scan_en),
    .ring_request         (ring_request),
    .ring_read            (ring_read),
    .ring_address         (ring_address),
    .ring_write_data      (ring_write_data),
    .ring_acknowledge     (ring_acknowledge),
    .ring_read_data       (ring_read_data),
    .engine_enable        (engine_enable),
    .accumulate           (accumulate),
    .average_log2         (average_log2),
    .guard                (guard),
    .tone_floor           (tone_floor),
    .skip_fraction        (skip_fraction),
    .offset_limit         (offset_limit),
    .offset_guard         (offset_guard),
    .window_write         (window_write),
    .window_write_address (window_write_address),
    .window_write_data    (window_write_data),
    .window_reload        (window_reload),
    .window_sum           (window_sum),
    .engine_busy          (engine_busy),
    .spectrum_done        (spectrum_done),
    .run_active           (run_active),
    .solver_busy          (solver_busy),
    .coef_pending         (coef_pending),
    .list_valid           (list_valid),
    .tone_bins            (tone_bins),
    .offset_flag          (offset_flag),
    .solve_skipped        (solve_skipped),
    .publish              (publish),
    .offset_had_data      (offset_had_data),
    .slope_had_data       (slope_had_data)
  );

  // Ring node
  tical_ring_node #(
    .NODE_ADDR (NODE_ADDR)
  ) u_ring_node (
    .ring_clk         (ring_clk),
    .rst_n            (ring_domain_rst_n),
    .main_rst_n       (main_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .request          (ring_request),
    .read             (ring_read),
    .address          (ring_address),
    .write_data       (ring_write_data),
    .acknowledge      (ring_acknowledge),
    .read_data        (ring_read_data)
  );

endmodule
