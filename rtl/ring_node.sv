// ============================================================================
// ring_node.sv : register ring node, byte forwarding and commands
// ============================================================================

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        early_rst_n,

  // Ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // Command FIFO
  output logic        write_enable,
  output logic [44:0] write_data,
  input  logic        full,
  input  logic        busy,
  input  logic        clearing,

  // Pixel side state
  input  logic        pix_in_reset,
  input  logic        live_bank_pix,
  input  logic        reset_flag_pix,

  // Read-back handshake
  input  logic        response_request,
  input  logic [2:0]  response_tag,
  input  logic [31:0] response_data,
  output logic        response_acknowledge
);

  // Commands, stored as the code less one
  localparam logic [1:0] COMMAND_REG_WRITE   = 2'd0;
  localparam logic [1:0] COMMAND_REG_READ    = 2'd1;
  localparam logic [1:0] COMMAND_TABLE_WRITE = 2'd2;
  localparam logic [1:0] COMMAND_TABLE_READ  = 2'd3;
  localparam logic [7:0] COMMAND_CODE_LAST   = 8'h04;

  // Registers
  localparam logic [2:0] REGISTER_CONTROL    = 3'd0;
  localparam logic [2:0] REGISTER_COMMIT     = 3'd1;
  localparam logic [2:0] REGISTER_STATUS     = 3'd2;
  localparam logic [2:0] REGISTER_CLEAR      = 3'd3;
  localparam logic [2:0] CONTROL_RESET       = 3'b001;
  localparam logic [2:0] CURVE_LAST          = 3'd5;

  // Status codes
  localparam logic [7:0] STATUS_DONE         = 8'h01;
  localparam logic [7:0] STATUS_BAD_COMMAND  = 8'h02;
  localparam logic [7:0] STATUS_QUEUE_FULL   = 8'h03;
  localparam logic [7:0] STATUS_READ_LATE    = 8'h04;
  localparam logic [7:0] STATUS_PIXEL_RESET  = 8'h05;

  // Byte positions
  localparam logic [4:0] INDEX_COMMAND       = 5'd1;
  localparam logic [4:0] INDEX_TARGET        = 5'd2;
  localparam logic [4:0] INDEX_OPERAND       = 5'd3;
  localparam logic [4:0] INDEX_READ_ENTRY    = 5'd4;
  localparam logic [4:0] INDEX_REG_STATUS    = 5'd4;
  localparam logic [2:0] INDEX_PLACEHOLDERS  = 3'd4;
  localparam logic [4:0] INDEX_READ_STATUS   = 5'd20;
  localparam logic [4:0] INDEX_WRAP_FROM     = 5'd31;
  localparam logic [4:0] INDEX_WRAP_TO       = 5'd28;

  // Entry fields
  localparam logic [1:0] ENTRY_WRITE         = 2'd0;
  localparam logic [1:0] ENTRY_READ          = 2'd1;
  localparam logic [1:0] ENTRY_COMMIT        = 2'd2;
  localparam logic [1:0] ENTRY_ACKNOWLEDGE   = 2'd3;

  logic [7:0]  input_data;
  logic        input_frame;
  logic        armed;
  logic [7:0]  stage_data;
  logic        stage_frame;
  logic [4:0]  stage_index;

  logic        stage_last;
  logic        hop_byte;
  logic        frame_byte;
  logic        status_byte;
  logic        data_byte;

  logic        executing;
  logic [1:0]  command;
  logic [2:0]  target;
  logic [7:0]  operand;
  logic [23:0] knot_bytes;
  logic        frame_bad;
  logic        frame_reset;
  logic        frame_full;
  logic        frame_late;

  logic [1:0]  command_code;
  logic        command_bad;
  logic        target_known;
  logic        target_bad;

  logic        table_write_frame;
  logic        table_read_frame;
  logic        register_read_frame;
  logic        register_write_frame;

  logic        knot_due;
  logic        read_due;
  logic        register_write;
  logic        commit_due;
  logic        acknowledge_due;
  logic        entry_due;
  logic        pixel_blocked;
  logic        entry_refused;
  logic        entry_dropped;
  logic [1:0]  entry_type;
  logic [2:0]  entry_tag;
  logic [31:0] entry_word;

  logic [2:0]  read_tag;
  logic        read_in_progress;
  logic        delivering;
  logic        request_seen;
  logic        word_ready;
  logic        placeholder;
  logic        first_placeholder;
  logic        last_placeholder;
  logic [7:0]  word_byte;

  logic [2:0]  control;
  logic        overflow;
  logic        live_bank_seen;
  logic        reset_flag_seen;
  logic [7:0]  status_value;
  logic [7:0]  read_value;

  logic        length_good;
  logic [7:0]  status_code;
  logic [7:0]  out_byte;

  // --------------------------------------------------------------------------
  // Byte forwarding
  // --------------------------------------------------------------------------

  // Input register. The frame bit resets high, as if inside a frame, so that
  // the node starts only after it has sampled the frame low.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      input_data  <= 8'h00;
      input_frame <= 1'b1;
    end else begin
      input_data  <= ring_in_data;
      input_frame <= ring_in_frame;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      armed <= 1'b0;
    end else if (!input_frame) begin
      armed <= 1'b1;
    end
  end

  // Stage register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage_data  <= 8'h00;
      stage_frame <= 1'b0;
    end else begin
      stage_data  <= input_data;
      stage_frame <= input_frame & armed;
    end
  end

  // Long frames cycle the index through 28 to 31. This keeps the knot phase
  // and never returns to a length that is checked exactly.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage_index <= 5'd0;
    end else if (!stage_frame) begin
      stage_index <= 5'd0;
    end else if (stage_index == INDEX_WRAP_FROM) begin
      stage_index <= INDEX_WRAP_TO;
    end else begin
      stage_index <= stage_index + 5'd1;
    end
  end

  // Byte kinds in the stage
  assign stage_last  = stage_frame & ~input_frame;
  assign hop_byte    = stage_frame & (stage_index == 5'd0);
  assign frame_byte  = stage_frame & executing & (stage_index != 5'd0);
  assign status_byte = frame_byte & stage_last;
  assign data_byte   = frame_byte & ~stage_last;

  // Output register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data  <= 8'h00;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= out_byte;
      ring_out_frame <= stage_frame;
    end
  end

  // --------------------------------------------------------------------------
  // Frame header
  // --------------------------------------------------------------------------

  assign command_code = stage_data[1:0] - 2'd1;
  assign command_bad  = (stage_data == 8'h00) | (stage_data > COMMAND_CODE_LAST);

  always_comb begin
    case (command)
      COMMAND_REG_WRITE: begin
        target_known = (stage_data[2:0] == REGISTER_CONTROL)
                     | (stage_data[2:0] == REGISTER_COMMIT)
                     | (stage_data[2:0] == REGISTER_CLEAR);
      end
      COMMAND_REG_READ: begin
        target_known = (stage_data[2:0] == REGISTER_CONTROL)
                     | (stage_data[2:0] == REGISTER_STATUS);
      end
      default: begin
        target_known = stage_data[2:0] <= CURVE_LAST;
      end
    endcase
  end

  assign target_bad = (stage_data[7:3] != 5'd0) | ~target_known;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      executing <= 1'b0;
    end else if (hop_byte) begin
      executing <= stage_data == 8'h00;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      command <= COMMAND_REG_WRITE;
    end else if (data_byte & (stage_index == INDEX_COMMAND)) begin
      command <= command_code;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      target <= 3'd0;
    end else if (data_byte & (stage_index == INDEX_TARGET)) begin
      target <= stage_data[2:0];
    end
  end

  // Register data or knot index
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      operand <= 8'h00;
    end else if (data_byte & (stage_index == INDEX_OPERAND)) begin
      operand <= stage_data;
    end else if (knot_due) begin
      operand <= operand + 8'd1;
    end
  end

  // Knot bytes so far
  always_ff @(posedge ring_clk) begin
    knot_bytes <= {knot_bytes[15:0], stage_data};
  end

  // --------------------------------------------------------------------------
  // Frame outcome
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_bad <= 1'b0;
    end else if (hop_byte) begin
      frame_bad <= 1'b0;
    end else if (data_byte & (stage_index == INDEX_COMMAND) & command_bad) begin
      frame_bad <= 1'b1;
    end else if (data_byte & (stage_index == INDEX_TARGET) & target_bad) begin
      frame_bad <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_reset <= 1'b0;
    end else if (hop_byte) begin
      frame_reset <= 1'b0;
    end else if (entry_refused) begin
      frame_reset <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_full <= 1'b0;
    end else if (hop_byte) begin
      frame_full <= 1'b0;
    end else if (entry_dropped) begin
      frame_full <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_late <= 1'b0;
    end else if (hop_byte) begin
      frame_late <= 1'b0;
    end else if (first_placeholder & ~word_ready) begin
      frame_late <= 1'b1;
    end
  end

  // Length check at the status byte
  always_comb begin
    case (command)
      COMMAND_TABLE_WRITE: begin
        length_good = (stage_index[1:0] == 2'd0) & (stage_index[4:3] != 2'd0);
      end
      COMMAND_TABLE_READ: begin
        length_good = stage_index == INDEX_READ_STATUS;
      end
      default: begin
        length_good = stage_index == INDEX_REG_STATUS;
      end
    endcase
  end

  always_comb begin
    if (frame_reset | entry_refused) begin
      status_code = STATUS_PIXEL_RESET;
    end else if (frame_bad | ~length_good) begin
      status_code = STATUS_BAD_COMMAND;
    end else if (frame_full | entry_dropped) begin
      status_code = STATUS_QUEUE_FULL;
    end else if (frame_late) begin
      status_code = STATUS_READ_LATE;
    end else begin
      status_code = STATUS_DONE;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  assign table_write_frame    = ~frame_bad & (command == COMMAND_TABLE_WRITE);
  assign table_read_frame     = ~frame_bad & (command == COMMAND_TABLE_READ);
  assign register_read_frame  = ~frame_bad & (command == COMMAND_REG_READ);
  assign register_write_frame = ~frame_bad & (command == COMMAND_REG_WRITE);

  // A knot is queued once its fourth byte is known not to be the status.
  assign knot_due        = data_byte & table_write_frame & (stage_index[1:0] == 2'd3) & (stage_index[4:2] != 3'd0);
  assign read_due        = data_byte & table_read_frame & (stage_index == INDEX_READ_ENTRY);
  assign register_write  = status_byte & register_write_frame & (stage_index == INDEX_REG_STATUS);
  assign commit_due      = register_write & (target == REGISTER_COMMIT);
  assign acknowledge_due = register_write & (target == REGISTER_CLEAR) & operand[2];
  assign entry_due       = knot_due | read_due | commit_due | acknowledge_due;

  // Once one entry of a frame is refused, every later one is refused too.
  assign pixel_blocked = pix_in_reset | clearing | frame_reset;
  assign entry_refused = entry_due & pixel_blocked;
  assign entry_dropped = entry_due & ~pixel_blocked & full;
  assign write_enable  = entry_due & ~pixel_blocked & ~full & early_rst_n;

  assign entry_tag = read_tag + 3'd1;

  always_comb begin
    if (knot_due) begin
      entry_type = ENTRY_WRITE;
      entry_word = {knot_bytes, stage_data};
    end else if (read_due) begin
      entry_type = ENTRY_READ;
      entry_word = {29'd0, entry_tag};
    end else if (commit_due) begin
      entry_type = ENTRY_COMMIT;
      entry_word = {28'd0, operand[0], control};
    end else begin
      entry_type = ENTRY_ACKNOWLEDGE;
      entry_word = 32'd0;
    end
  end

  assign write_data = {entry_type, target, operand, entry_word};

  // --------------------------------------------------------------------------
  // Read-back
  // --------------------------------------------------------------------------

  // The tag counter has no reset. It keeps counting through a ring reset so
  // that a read still queued never shares a tag with a later read.
  always_ff @(posedge ring_clk) begin
    if (clearing) begin
      read_tag <= 3'd0;
    end else if (write_enable & read_due) begin
      read_tag <= entry_tag;
    end
  end

  bit_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (response_request),
    .q     (request_seen)
  );

  // Tag and data are held on the pixel side while the request is seen.
  assign word_ready = read_in_progress & request_seen & (response_tag == read_tag);

  assign placeholder       = data_byte & table_read_frame & (stage_index[4:2] == INDEX_PLACEHOLDERS);
  assign first_placeholder = placeholder & (stage_index[1:0] == 2'd0);
  assign last_placeholder  = placeholder & (stage_index[1:0] == 2'd3);

  // Read decision at the first placeholder
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_in_progress <= 1'b0;
    end else if (write_enable & read_due) begin
      read_in_progress <= 1'b1;
    end else if (first_placeholder | status_byte) begin
      read_in_progress <= 1'b0;
    end
  end

  // The word is sent from the held register, which a pixel reset does not
  // clear, so a pixel reset during the placeholders cannot cut it short.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      delivering <= 1'b0;
    end else if (first_placeholder) begin
      delivering <= word_ready;
    end else if (last_placeholder | status_byte) begin
      delivering <= 1'b0;
    end
  end

  // A response that is not awaited is acknowledged and dropped.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      response_acknowledge <= 1'b0;
    end else begin
      response_acknowledge <= request_seen & ~word_ready & ~delivering;
    end
  end

  always_comb begin
    case (stage_index[1:0])
      2'd0:    word_byte = response_data[31:24];
      2'd1:    word_byte = response_data[23:16];
      2'd2:    word_byte = response_data[15:8];
      default: word_byte = response_data[7:0];
    endcase
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      control <= CONTROL_RESET;
    end else if (register_write & (target == REGISTER_CONTROL)) begin
      control <= operand[2:0];
    end
  end

  // A drop in the same frame as the clear sets the flag again.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      overflow <= 1'b0;
    end else if (entry_dropped) begin
      overflow <= 1'b1;
    end else if (register_write & (target == REGISTER_CLEAR) & operand[3]) begin
      overflow <= 1'b0;
    end
  end

  bit_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({reset_flag_pix, live_bank_pix}),
    .q     ({reset_flag_seen, live_bank_seen})
  );

  assign status_value = {3'b000, pix_in_reset | clearing, overflow, reset_flag_seen, busy, live_bank_seen};
  assign read_value   = (target == REGISTER_STATUS) ? status_value : {5'b00000, control};

  // --------------------------------------------------------------------------
  // Outgoing byte
  // --------------------------------------------------------------------------

  always_comb begin
    if (!stage_frame) begin
      out_byte = 8'h00;
    end else if (hop_byte) begin
      out_byte = stage_data - 8'd1;
    end else if (status_byte) begin
      out_byte = status_code;
    end else if (data_byte & register_read_frame & (stage_index == INDEX_OPERAND)) begin
      out_byte = read_value;
    end else if (placeholder) begin
      out_byte = (word_ready | delivering) ? word_byte : 8'h00;
    end else begin
      out_byte = stage_data;
    end
  end

endmodule
