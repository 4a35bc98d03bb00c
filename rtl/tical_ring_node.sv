// Register ring node

module tical_ring_node #(
  parameter bit [6:0] NODE_ADDR = 7'h15
) (
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       main_rst_n,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic       request,
  output logic       read,
  output logic [7:0] address,
  output logic [7:0] write_data,
  input  logic       acknowledge,
  input  logic [7:0] read_data
);

  localparam logic [2:0] BYTE_NODE    = 3'd0;
  localparam logic [2:0] BYTE_ADDRESS = 3'd1;
  localparam logic [2:0] BYTE_DATA    = 3'd2;
  localparam logic [2:0] BYTE_STATUS  = 3'd3;
  localparam logic [2:0] BYTE_EXTRA   = 3'd4;
  localparam logic [2:0] UNALIGNED    = 3'd5;

  // Synchronize the acknowledge and the main reset
  logic acknowledge_seen;
  logic main_ready;

  tical_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Clear the main reset's copy as soon as main_rst_n asserts, so that no
  // frame is accepted in the two ring_clk edges that the synchronizer takes.
  // Its release still goes through both flip-flops.
  logic main_sync_rst_n;

  assign main_sync_rst_n = rst_n & main_rst_n;

  tical_sync u_main_reset_sync (
    .clk   (ring_clk),
    .rst_n (main_sync_rst_n),
    .d     (main_rst_n),
    .q     (main_ready)
  );

  // Sample the input valid without reset, so that an idle cycle in the last
  // reset cycle already marks the next valid byte as the start of a frame.
  logic previous_valid;

  always_ff @(posedge ring_clk) begin
    previous_valid <= ring_in_valid;
  end

  // Track the byte position
  logic [2:0] next_position;
  logic [2:0] position;
  logic       parse;

  assign position = previous_valid ? next_position : BYTE_NODE;
  assign parse = ring_in_valid && position != UNALIGNED;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_position <= UNALIGNED;
    end else if (ring_in_valid && position < BYTE_EXTRA) begin
      next_position <= position + 3'd1;
    end
  end

  // Capture the frame fields
  logic       own_frame;
  logic       frame_read;
  logic [7:0] frame_address;
  logic [7:0] frame_data;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      own_frame <= 1'b0;
    end else if (parse && position == BYTE_NODE) begin
      own_frame <= ring_in_data[7:1] == NODE_ADDR;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (parse && position == BYTE_NODE) begin
      frame_read <= ring_in_data[0];
    end
    if (parse && position == BYTE_ADDRESS) begin
      frame_address <= ring_in_data;
    end
    if (parse && position == BYTE_DATA) begin
      frame_data <= ring_in_data;
    end
  end

  // Start, complete and withdraw accesses
  logic access_open;
  logic frame_end;
  logic start;
  logic withdraw;
  logic read_done;

  assign access_open = request || acknowledge_seen;
  assign frame_end = parse && own_frame && position == BYTE_STATUS;
  assign start = frame_end && !access_open && main_ready;
  assign withdraw = request && !acknowledge_seen && !main_ready;
  assign read_done = request && acknowledge_seen && read;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_seen || !main_ready) begin
      request <= 1'b0;
    end
  end

  // Held fields have no reset, so that a ring reset cannot change an access
  // that the main domain has already seen.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      read <= frame_read;
      address <= frame_address;
      write_data <= frame_data;
    end
  end

  // Hold the posted read data
  logic [7:0] posted_data;
  logic       read_pending;
  logic       returned;

  always_ff @(posedge ring_clk) begin
    if (read_done) begin
      posted_data <= read_data;
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= 1'b0;
    end else if (parse && own_frame && position == BYTE_DATA) begin
      returned <= read_pending;
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (read_done) begin
      read_pending <= 1'b1;
    end else if (frame_end && returned) begin
      read_pending <= 1'b0;
    end
  end

  // Report a dropped access
  logic dropped;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (withdraw) begin
      dropped <= 1'b1;
    end else if (frame_end) begin
      dropped <= 1'b0;
    end
  end

  // Forward parsed bytes
  logic [7:0] status;
  logic [7:0] forward_data;

  assign status = {3'b000, dropped, !main_ready, returned, access_open, start};

  always_comb begin
    forward_data = ring_in_data;
    if (own_frame && position == BYTE_DATA) begin
      forward_data = read_pending ? posted_data : 8'h00;
    end
    if (own_frame && position == BYTE_STATUS) begin
      forward_data = status;
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= parse;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (parse) begin
      ring_out_data <= forward_data;
    end
  end

endmodule
