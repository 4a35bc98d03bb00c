// Snapshot capture

module tical_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [95:0] smp_data,
  input  logic        capture_arm,
  output logic        snapshot_ready,
  input  logic        read_enable,
  input  logic [7:0]  read_index,
  output logic [11:0] read_sample_low,
  output logic [11:0] read_sample_high,
  output logic        ram0_enable,
  output logic        ram0_write,
  output logic [5:0]  ram0_address,
  output logic [63:0] ram0_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ram0_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ram1_enable,
  output logic        ram1_write,
  output logic [5:0]  ram1_address,
  output logic [63:0] ram1_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ram1_read_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Gate the capture registers
  logic taking;
  logic read_pending;
  logic read_returning;
  logic capture_clk;

  tical_clock_gate u_gate (
    .clk         (clk),
    .enable      (capture_arm || taking || read_enable || read_pending || read_returning),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Register the bus at the pins
  logic        bus_valid;
  logic [95:0] bus_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= smp_valid;
    end
  end

  // Gate the write side
  // The bus and the SRAM words load only while a snapshot is taken, so they
  // stay still while stage 1 reads the snapshot. The gate is also open
  // during reset, because these registers have no reset.
  logic write_clk;

  tical_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (capture_arm || taking || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    bus_data <= smp_data;
  end

  // Take 64 consecutive valid cycles
  // A cycle without valid data restarts the snapshot.
  logic       holding;
  logic [5:0] bus_cycle;
  logic       take_word;

  assign take_word = taking && bus_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taking <= 1'b0;
      holding <= 1'b0;
      bus_cycle <= '0;
    end else if (capture_arm) begin
      taking <= 1'b1;
      holding <= 1'b0;
      bus_cycle <= '0;
    end else if (take_word) begin
      bus_cycle <= bus_cycle + 6'd1;
      if (bus_cycle == 6'd63) begin
        taking <= 1'b0;
        holding <= 1'b1;
      end
    end else begin
      bus_cycle <= '0;
    end
  end

  assign snapshot_ready = holding;

  // Register the SRAM pins
  logic        ram_enable;
  logic        ram_write;
  logic [4:0]  address_low;
  logic        ram0_address_high;
  logic        ram1_address_high;
  logic [47:0] ram0_word;
  logic [47:0] ram1_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= take_word || read_enable;
      ram_write <= take_word;
    end
  end

  // Bus cycle c writes word 2c to SRAM c[5] and word 2c+1 to the other SRAM, both at address c.
  // Sample r then lies in SRAM r[2] at address r[7:3] and sample r+256 in the other SRAM 32 words higher.
  always_ff @(posedge capture_clk) begin
    address_low <= take_word ? bus_cycle[4:0] : read_index[7:3];
    ram0_address_high <= take_word ? bus_cycle[5] : read_index[2];
    ram1_address_high <= take_word ? bus_cycle[5] : !read_index[2];
  end

  always_ff @(posedge write_clk) begin
    ram0_word <= bus_cycle[5] ? bus_data[95:48] : bus_data[47:0];
    ram1_word <= bus_cycle[5] ? bus_data[47:0] : bus_data[95:48];
  end

  assign ram0_enable = ram_enable;
  assign ram0_write = ram_write;
  assign ram0_address = {ram0_address_high, address_low};
  assign ram0_write_data = {16'd0, ram0_word};
  assign ram1_enable = ram_enable;
  assign ram1_write = ram_write;
  assign ram1_address = {ram1_address_high, address_low};
  assign ram1_write_data = {16'd0, ram1_word};

  // Register the read data
  logic [47:0] ram0_data;
  logic [47:0] ram1_data;
  logic [2:0]  read_select [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      read_pending <= read_enable;
      read_returning <= read_pending;
    end
  end

  always_ff @(posedge capture_clk) begin
    ram0_data <= ram0_read_data[47:0];
    ram1_data <= ram1_read_data[47:0];
    read_select[0] <= read_index[2:0];
    read_select[1] <= read_select[0];
    read_select[2] <= read_select[1];
  end

  // Select the samples
  // The select follows the data registers so that the SRAM outputs see no logic.
  logic [47:0] low_word;
  logic [47:0] high_word;

  assign low_word = read_select[2][2] ? ram1_data : ram0_data;
  assign high_word = read_select[2][2] ? ram0_data : ram1_data;
  assign read_sample_low = low_word[12*read_select[2][1:0] +: 12];
  assign read_sample_high = high_word[12*read_select[2][1:0] +: 12];

endmodule
