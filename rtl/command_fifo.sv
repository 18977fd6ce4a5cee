// ============================================================================
// command_fifo.sv : four-entry command FIFO between ring and pixel domains
// ============================================================================

module command_fifo (
  // Ring domain
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        pix_reset_seen,
  input  logic        write_enable,
  input  logic [44:0] write_data,
  output logic        full,
  output logic        busy,
  output logic        clearing,

  // Pixel domain
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        read_enable,
  output logic [44:0] read_data,
  output logic        empty
);

  localparam int         DEPTH      = 4;
  localparam logic [1:0] CLEAR_HOLD = 2'd3;

  logic [44:0] storage [DEPTH];

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer_seen;
  logic        clear_condition;
  logic [1:0]  clear_count;

  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer_seen;
  logic        clear_seen;
  logic [1:0]  clear_tail;
  logic        pointers_equal;
  logic        flush;

  // Gray pointer arithmetic
  function automatic logic [2:0] gray_increment(input logic [2:0] gray);
    logic [2:0] binary;
    binary[2] = gray[2];
    binary[1] = gray[2] ^ gray[1];
    binary[0] = gray[2] ^ gray[1] ^ gray[0];
    binary    = binary + 3'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [1:0] gray_slot(input logic [2:0] gray);
    return {gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // --------------------------------------------------------------------------
  // Clear, ring domain
  // --------------------------------------------------------------------------

  // Both resets asserted
  always_ff @(posedge ring_clk) begin
    clear_condition <= ~ring_rst_n & pix_reset_seen;
  end

  // Hold four cycles past the condition
  always_ff @(posedge ring_clk) begin
    if (clear_condition) begin
      clear_count <= CLEAR_HOLD;
    end else if (clear_count != 2'd0) begin
      clear_count <= clear_count - 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    clearing <= clear_condition | (clear_count != 2'd0);
  end

  // --------------------------------------------------------------------------
  // Write side, ring domain
  // --------------------------------------------------------------------------

  // Only the clear moves the write pointer back, so a ring reset alone keeps
  // the queued entries.
  always_ff @(posedge ring_clk) begin
    if (clearing) begin
      write_pointer <= 3'b000;
    end else if (write_enable) begin
      write_pointer <= gray_increment(write_pointer);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_enable) begin
      storage[gray_slot(write_pointer)] <= write_data;
    end
  end

  bit_sync #(
    .WIDTH (3)
  ) u_read_pointer_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (read_pointer),
    .q     (read_pointer_seen)
  );

  // Occupancy as the ring side sees it
  assign full = write_pointer == {~read_pointer_seen[2:1], read_pointer_seen[0]};
  assign busy = write_pointer != read_pointer_seen;

  // --------------------------------------------------------------------------
  // Read side, pixel domain
  // --------------------------------------------------------------------------

  bit_sync #(
    .WIDTH (1)
  ) u_clear_sync (
    .clk   (pix_clk),
    .rst_n (1'b1),
    .d     (clearing),
    .q     (clear_seen)
  );

  bit_sync #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clk   (pix_clk),
    .rst_n (1'b1),
    .d     (write_pointer),
    .q     (write_pointer_seen)
  );

  always_ff @(posedge pix_clk) begin
    clear_tail <= {clear_tail[0], clear_seen};
  end

  assign pointers_equal = read_pointer == write_pointer_seen;
  assign empty          = clear_seen | (clear_tail != 2'b00) | pointers_equal;

  // In pixel reset the read pointer walks up to the write pointer one Gray
  // step a cycle, so the ring side never samples a jump of several bits.
  assign flush = ~pix_rst_n & ~pointers_equal;

  always_ff @(posedge pix_clk) begin
    if (clear_seen) begin
      read_pointer <= 3'b000;
    end else if (read_enable | flush) begin
      read_pointer <= gray_increment(read_pointer);
    end
  end

  assign read_data = storage[gray_slot(read_pointer)];

endmodule
