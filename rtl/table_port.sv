// ============================================================================
// table_port.sv : command execution on the shadow tables
// ============================================================================

module table_port (
  input  logic             pix_clk,
  input  logic             pix_rst_n,

  // Command FIFO
  output logic             read_enable,
  input  logic [44:0]      read_data,
  input  logic             empty,

  // Pixel pipeline
  input  logic             sof_to_address_stage,

  // Curve tiles, shadow bank
  output logic [7:0]       port_address,
  output logic [31:0]      port_write_data,
  output logic [5:0]       port_write,
  output logic [5:0]       port_read,
  input  logic [5:0][31:0] port_read_data,

  // Controls for the pixel path
  output logic             live_bank,
  output logic             bank_swap,
  output logic             bypass,
  output logic             key_display,
  output logic             key_invert,
  output logic             reset_flag,

  // Read-back handshake
  output logic             response_request,
  output logic [2:0]       response_tag,
  output logic [31:0]      response_data,
  input  logic             response_acknowledge
);

  localparam logic [1:0] ENTRY_WRITE       = 2'd0;
  localparam logic [1:0] ENTRY_READ        = 2'd1;
  localparam logic [1:0] ENTRY_COMMIT      = 2'd2;
  localparam logic [1:0] ENTRY_ACKNOWLEDGE = 2'd3;

  logic [1:0]  entry_type;
  logic [2:0]  entry_curve;
  logic [7:0]  entry_knot;
  logic [31:0] entry_word;
  logic [5:0]  curve_select;

  logic        acknowledge_seen;
  logic        handshake_idle;
  logic [1:0]  read_wait;
  logic        reading;
  logic        head_ready;
  logic        capture;
  logic        issue_write;
  logic        issue_read;
  logic        apply_commit;
  logic        drop_commit;
  logic        take_acknowledge;
  logic [5:0]  read_curve;
  logic [31:0] read_word;

  // Head entry fields
  assign entry_type   = read_data[44:43];
  assign entry_curve  = read_data[42:40];
  assign entry_knot   = read_data[39:32];
  assign entry_word   = read_data[31:0];
  assign curve_select = 6'b000001 << entry_curve;

  // --------------------------------------------------------------------------
  // Entry execution
  // --------------------------------------------------------------------------

  bit_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (response_acknowledge),
    .q     (acknowledge_seen)
  );

  assign handshake_idle = ~response_request & ~acknowledge_seen;

  // Reads hold the port
  assign reading    = (port_read != 6'd0) | (read_wait != 2'b00);
  assign head_ready = ~empty & ~reading;
  assign capture    = read_wait[1];

  assign issue_write      = head_ready & (entry_type == ENTRY_WRITE);
  assign issue_read       = head_ready & (entry_type == ENTRY_READ) & handshake_idle;
  assign apply_commit     = head_ready & (entry_type == ENTRY_COMMIT) & ~reset_flag & sof_to_address_stage;
  assign drop_commit      = head_ready & (entry_type == ENTRY_COMMIT) & reset_flag;
  assign take_acknowledge = head_ready & (entry_type == ENTRY_ACKNOWLEDGE);

  // Each curve tile keeps its own copy of the live bank and toggles it on
  // this pulse, so that no bank select has to cross the die.
  assign bank_swap = apply_commit & entry_word[3];

  // The read entry stays at the head until its word is captured, which keeps
  // its tag without a copy.
  assign read_enable = issue_write | (capture & ~empty) | apply_commit | drop_commit | take_acknowledge;

  // --------------------------------------------------------------------------
  // Tile requests
  // --------------------------------------------------------------------------

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      port_write <= 6'd0;
      port_read  <= 6'd0;
    end else begin
      port_write <= issue_write ? curve_select : 6'd0;
      port_read  <= issue_read ? curve_select : 6'd0;
    end
  end

  // Address and data are only used with a request, so they need no reset.
  always_ff @(posedge pix_clk) begin
    if (!empty) begin
      port_address    <= entry_knot;
      port_write_data <= entry_word;
    end
  end

  // Read data after three cycles
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      read_wait <= 2'b00;
    end else begin
      read_wait <= {read_wait[0], port_read != 6'd0};
    end
  end

  // Hold the curve of the read from issue to capture, so that the word select
  // does not wait for the FIFO read multiplexer.
  always_ff @(posedge pix_clk) begin
    if (issue_read) begin
      read_curve <= curve_select;
    end
  end

  always_comb begin
    read_word = 32'd0;
    for (int curve = 0; curve < 6; curve++) begin
      if (read_curve[curve]) begin
        read_word = port_read_data[curve];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read-back handshake
  // --------------------------------------------------------------------------

  // Word and tag have no reset. The ring side reads them while it still sees
  // the request, which can outlast a pixel reset by two ring cycles.
  always_ff @(posedge pix_clk) begin
    if (capture) begin
      response_data <= read_word;
      response_tag  <= entry_word[2:0];
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      response_request <= 1'b0;
    end else if (capture) begin
      response_request <= 1'b1;
    end else if (acknowledge_seen) begin
      response_request <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Commit and reset flag
  // --------------------------------------------------------------------------

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      live_bank   <= 1'b0;
      bypass      <= 1'b1;
      key_display <= 1'b0;
      key_invert  <= 1'b0;
    end else if (apply_commit) begin
      live_bank   <= live_bank ^ entry_word[3];
      bypass      <= entry_word[0];
      key_display <= entry_word[1];
      key_invert  <= entry_word[2];
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      reset_flag <= 1'b1;
    end else if (take_acknowledge) begin
      reset_flag <= 1'b0;
    end
  end

endmodule
