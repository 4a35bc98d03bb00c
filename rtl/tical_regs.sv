// Register file

module tical_regs #(
  parameter int TONES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               ring_request,
  input  logic               ring_read,
  input  logic [7:0]         ring_address,
  input  logic [7:0]         ring_write_data,
  output logic               ring_acknowledge,
  output logic [7:0]         ring_read_data,

  output logic               engine_enable,
  output logic               accumulate,
  output logic [2:0]         average_log2,
  output logic [4:0]         guard,
  output logic [7:0]         tone_floor,
  output logic [7:0]         skip_fraction,
  output logic [7:0]         offset_limit,
  output logic [4:0]         offset_guard,
  output logic               window_write,
  output logic [7:0]         window_write_address,
  output logic [15:0]        window_write_data,
  output logic               window_reload,
  output logic [23:0]        window_sum,

  input  logic               engine_busy,
  input  logic               spectrum_done,
  input  logic               run_active,
  input  logic               solver_busy,
  input  logic               coef_pending,
  input  logic               list_valid,
  input  logic [8*TONES-1:0] tone_bins,
  input  logic               offset_flag,
  input  logic               solve_skipped,
  input  logic               publish,
  input  logic               offset_had_data,
  input  logic               slope_had_data
);

  localparam logic [7:0] ADDR_ID               = 8'h00;
  localparam logic [7:0] ADDR_CTRL             = 8'h01;
  localparam logic [7:0] ADDR_STATUS           = 8'h02;
  localparam logic [7:0] ADDR_AVERAGE          = 8'h03;
  localparam logic [7:0] ADDR_GUARD            = 8'h04;
  localparam logic [7:0] ADDR_FLOOR            = 8'h05;
  localparam logic [7:0] ADDR_SKIP_FRACTION    = 8'h06;
  localparam logic [7:0] ADDR_OFFSET_LIMIT     = 8'h07;
  localparam logic [7:0] ADDR_WINDOW_ADDRESS   = 8'h08;
  localparam logic [7:0] ADDR_WINDOW_DATA_LOW  = 8'h09;
  localparam logic [7:0] ADDR_WINDOW_DATA_HIGH = 8'h0A;
  localparam logic [7:0] ADDR_TONE_SELECT      = 8'h0B;
  localparam logic [7:0] ADDR_TONE_BIN         = 8'h0C;
  localparam logic [7:0] ADDR_BLOCK_COUNT      = 8'h0D;
  localparam logic [7:0] ADDR_SKIPPED_SOLVES   = 8'h0E;
  localparam logic [7:0] ADDR_SOLVE_COUNT      = 8'h0F;
  localparam logic [7:0] ADDR_TONE_COUNT       = 8'h10;
  localparam logic [7:0] ADDR_RESULT           = 8'h11;
  localparam logic [7:0] ADDR_OFFSET_GUARD     = 8'h12;

  localparam logic [7:0] BLOCK_ID = 8'h7C;

  // Synchronize the request
  logic request_seen;

  tical_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_request),
    .q     (request_seen)
  );

  // Execute on the request edge
  logic execute;

  assign execute = request_seen && !ring_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_acknowledge <= 1'b0;
    end else begin
      ring_acknowledge <= request_seen;
    end
  end

  // Gate the stored registers
  // Every register below loads only on an access, a window word or a counted
  // event. The gate is also open during reset, because the window port and
  // read data registers have no reset.
  logic sum_carry;
  logic stored_clk;

  tical_clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (execute || window_write || sum_carry || spectrum_done || solve_skipped || publish || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  // Decode the writes
  logic write_enable;
  logic write_ctrl;
  logic write_average;
  logic write_guard;
  logic write_floor;
  logic write_skip_fraction;
  logic write_offset_limit;
  logic write_offset_guard;
  logic write_window_address;
  logic write_window_low;
  logic write_window_high;
  logic write_tone_select;

  assign write_enable = execute && !ring_read;
  assign write_ctrl = write_enable && ring_address == ADDR_CTRL;
  assign write_average = write_enable && ring_address == ADDR_AVERAGE;
  assign write_guard = write_enable && ring_address == ADDR_GUARD;
  assign write_floor = write_enable && ring_address == ADDR_FLOOR;
  assign write_skip_fraction = write_enable && ring_address == ADDR_SKIP_FRACTION;
  assign write_offset_limit = write_enable && ring_address == ADDR_OFFSET_LIMIT;
  assign write_offset_guard = write_enable && ring_address == ADDR_OFFSET_GUARD;
  assign write_window_address = write_enable && ring_address == ADDR_WINDOW_ADDRESS;
  assign write_window_low = write_enable && ring_address == ADDR_WINDOW_DATA_LOW;
  assign write_window_high = write_enable && ring_address == ADDR_WINDOW_DATA_HIGH;
  assign write_tone_select = write_enable && ring_address == ADDR_TONE_SELECT;

  // Hold the settings
  logic       run;
  logic [4:0] tone_select;

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      accumulate <= 1'b0;
    end else if (write_ctrl) begin
      run <= ring_write_data[0];
      accumulate <= ring_write_data[1];
    end
  end

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      average_log2 <= 3'd3;
    end else if (write_average) begin
      average_log2 <= ring_write_data[2:0];
    end
  end

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      guard <= 5'd4;
    end else if (write_guard) begin
      guard <= ring_write_data[4:0];
    end
  end

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_floor <= 8'h10;
    end else if (write_floor) begin
      tone_floor <= ring_write_data;
    end
  end

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_fraction <= 8'h40;
    end else if (write_skip_fraction) begin
      skip_fraction <= ring_write_data;
    end
  end

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_limit <= 8'h10;
    end else if (write_offset_limit) begin
      offset_limit <= ring_write_data;
    end
  end

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_guard <= 5'd8;
    end else if (write_offset_guard) begin
      offset_guard <= ring_write_data[4:0];
    end
  end

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_select <= 5'd0;
    end else if (write_tone_select) begin
      tone_select <= ring_write_data[4:0];
    end
  end

  // Load the window
  logic       run_was_active;
  logic       solve_starting;
  logic       window_idle;
  logic       window_store;
  logic       window_refused;
  logic [7:0] window_pointer;
  logic [7:0] window_count;
  logic [7:0] window_low;
  logic       window_valid;
  logic       window_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_was_active <= 1'b0;
    end else begin
      run_was_active <= run_active;
    end
  end

  // Refuse window writes also in the cycle after RUN_ACTIVE falls. A solve may
  // start in that cycle, and SOLVER_BUSY rises only in the next one.
  assign solve_starting = run_was_active && !run_active;
  assign window_idle = !run && !engine_busy && !solver_busy && !solve_starting;
  assign window_reload = write_window_address && window_idle;

  // Refuse a word past the 256th. It would be stored over an earlier word and
  // added to the window sum twice, while WINDOW_VALID stays set.
  assign window_store = write_window_high && window_idle && !window_valid;
  assign window_refused = (write_window_address && !window_idle)
                       || (write_window_high && (!window_idle || window_valid));

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_low <= 8'h00;
    end else if (write_window_low) begin
      window_low <= ring_write_data;
    end
  end

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pointer <= 8'h00;
      window_count <= 8'h00;
    end else if (window_reload) begin
      window_pointer <= ring_write_data;
      window_count <= 8'h00;
    end else if (window_store) begin
      window_pointer <= window_pointer + 8'd1;
      window_count <= window_count + 8'd1;
    end
  end

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (window_reload) begin
      window_valid <= 1'b0;
    end else if (window_store && window_count == 8'hFF) begin
      window_valid <= 1'b1;
    end
  end

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_error <= 1'b0;
    end else if (window_reload) begin
      window_error <= 1'b0;
    end else if (window_refused) begin
      window_error <= 1'b1;
    end
  end

  // Drive the window port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_write <= 1'b0;
    end else begin
      window_write <= window_store;
    end
  end

  always_ff @(posedge stored_clk) begin
    if (window_store) begin
      window_write_address <= window_pointer;
      window_write_data <= {ring_write_data, window_low};
    end
  end

  // Add the stored word from the window port registers in the next cycle and
  // its carry into the upper byte one cycle later. This keeps the adder off the
  // crossing paths and short, and window writes are far apart.
  logic [16:0] low_sum;

  assign low_sum = {1'b0, window_sum[15:0]} + {1'b0, window_write_data};

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sum <= 24'd0;
    end else if (window_reload) begin
      window_sum <= 24'd0;
    end else begin
      if (window_write) begin
        window_sum[15:0] <= low_sum[15:0];
      end
      if (sum_carry) begin
        window_sum[23:16] <= window_sum[23:16] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_carry <= 1'b0;
    end else if (window_reload) begin
      sum_carry <= 1'b0;
    end else begin
      sum_carry <= window_write && low_sum[16];
    end
  end

  assign engine_enable = run && window_valid;

  // Count events
  logic [7:0] block_count;
  logic [7:0] skipped_solves;
  logic [7:0] solve_count;
  logic       result_offset;
  logic       result_slope;

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= 8'h00;
    end else if (spectrum_done) begin
      block_count <= block_count + 8'd1;
    end
  end

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      skipped_solves <= 8'h00;
    end else if (solve_skipped && skipped_solves != 8'hFF) begin
      skipped_solves <= skipped_solves + 8'd1;
    end
  end

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_count <= 8'h00;
      result_offset <= 1'b0;
      result_slope <= 1'b0;
    end else if (publish) begin
      solve_count <= solve_count + 8'd1;
      result_offset <= offset_had_data;
      result_slope <= slope_had_data;
    end
  end

  // Select the tone bin
  logic [7:0] selected_bin;

  always_comb begin
    selected_bin = 8'h00;
    for (int slot = 1; slot <= TONES; slot++) begin
      if (tone_select == 5'(slot)) begin
        selected_bin = selected_bin | tone_bins[8*slot-1 -: 8];
      end
    end
  end

  // Multiplex the read data
  logic [7:0] status;
  logic [7:0] read_value;

  assign status = {offset_flag, list_valid, window_error, coef_pending,
                   solver_busy, run_active, window_valid, engine_busy};

  always_comb begin
    case (ring_address)
      ADDR_ID:              read_value = BLOCK_ID;
      ADDR_CTRL:            read_value = {6'd0, accumulate, run};
      ADDR_STATUS:          read_value = status;
      ADDR_AVERAGE:         read_value = {5'd0, average_log2};
      ADDR_GUARD:           read_value = {3'd0, guard};
      ADDR_FLOOR:           read_value = tone_floor;
      ADDR_SKIP_FRACTION:   read_value = skip_fraction;
      ADDR_OFFSET_LIMIT:    read_value = offset_limit;
      ADDR_WINDOW_ADDRESS:  read_value = window_pointer;
      ADDR_WINDOW_DATA_LOW: read_value = window_low;
      ADDR_TONE_SELECT:     read_value = {3'd0, tone_select};
      ADDR_TONE_BIN:        read_value = list_valid ? selected_bin : 8'h00;
      ADDR_BLOCK_COUNT:     read_value = block_count;
      ADDR_SKIPPED_SOLVES:  read_value = skipped_solves;
      ADDR_SOLVE_COUNT:     read_value = solve_count;
      ADDR_TONE_COUNT:      read_value = 8'(TONES);
      ADDR_RESULT:          read_value = {6'd0, result_slope, result_offset};
      ADDR_OFFSET_GUARD:    read_value = {3'd0, offset_guard};
      default:              read_value = 8'h00;
    endcase
  end

  always_ff @(posedge stored_clk) begin
    if (execute) begin
      ring_read_data <= read_value;
    end
  end

endmodule
