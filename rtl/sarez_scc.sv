// ============================================================================
// sarez_scc.sv : HSL secondary color corrector, top level
// ============================================================================

module sarez_scc #(
  parameter int PRECISION = 14
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        s_axis_tvalid,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  localparam int DIVIDER_STAGES = (PRECISION + 1) / 2;
  localparam int LATENCY        = 16 + DIVIDER_STAGES;
  localparam int ADDRESS_STAGE  = 4 + DIVIDER_STAGES;
  localparam int TILE_STAGE     = 8 + DIVIDER_STAGES;
  localparam int GRADED_STAGE   = 13 + DIVIDER_STAGES;
  localparam int HUE_WIDTH      = PRECISION + 3;
  localparam int CARRY_WIDTH    = HUE_WIDTH + 23;

  // Tie the scan outputs to 0 until the chains are stitched after placement.
  assign scan_out = 6'd0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic pix_reset_n;
  logic pix_early_reset_n;
  logic ring_clock;
  logic ring_reset_n;
  logic ring_early_reset_n;
  logic pix_reset_seen;

  reset_sync u_pix_reset (
    .clk             (pix_clk),
    .rst_n_in        (pix_rst_n),
    .test_mode       (test_mode),
    .rst_n_out       (pix_reset_n),
    .early_rst_n_out (pix_early_reset_n)
  );

  clock_mux u_ring_clock (
    .clk0    (ring_clk),
    .clk1    (pix_clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  reset_sync u_ring_reset (
    .clk             (ring_clock),
    .rst_n_in        (ring_rst_n),
    .test_mode       (test_mode),
    .rst_n_out       (ring_reset_n),
    .early_rst_n_out (ring_early_reset_n)
  );

  bit_sync #(
    .WIDTH (1)
  ) u_pix_reset_seen (
    .clk   (ring_clock),
    .rst_n (1'b1),
    .d     (~pix_rst_n),
    .q     (pix_reset_seen)
  );

  // --------------------------------------------------------------------------
  // Sideband and input
  // --------------------------------------------------------------------------
  logic [LATENCY-1:1] stage_valid;
  logic               input_start_of_frame;
  logic               input_end_of_line;
  logic [29:0]        input_pixel;
  logic               start_of_frame_address;
  logic               start_of_frame_out;
  logic               end_of_line_out;

  video_in u_video_in (
    .clk            (pix_clk),
    .rst_n          (pix_reset_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata[29:0]),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .valid          (stage_valid[1]),
    .start_of_frame (input_start_of_frame),
    .end_of_line    (input_end_of_line),
    .pixel          (input_pixel)
  );

  sideband #(
    .PRECISION (PRECISION)
  ) u_sideband (
    .clk                    (pix_clk),
    .rst_n                  (pix_reset_n),
    .valid_in               (stage_valid[1]),
    .start_of_frame_in      (input_start_of_frame),
    .end_of_line_in         (input_end_of_line),
    .valid                  (stage_valid[LATENCY-1:2]),
    .start_of_frame_address (start_of_frame_address),
    .start_of_frame_out     (start_of_frame_out),
    .end_of_line_out        (end_of_line_out)
  );

  logic [29:0] source_pixel;

  delay_line #(
    .WIDTH (30),
    .DEPTH (GRADED_STAGE - 1)
  ) u_source_delay (
    .clk      (pix_clk),
    .scan_en  (scan_en),
    .enable   (stage_valid[GRADED_STAGE-1:1]),
    .data_in  (input_pixel),
    .data_out (source_pixel)
  );

  // --------------------------------------------------------------------------
  // Converter and address registers
  // --------------------------------------------------------------------------
  logic [15:0]          hue_position;
  logic [PRECISION-1:0] saturation;
  logic [11:0]          luma;
  logic [HUE_WIDTH-1:0] hue;
  logic [9:0]           delta;
  logic [9:0]           value;

  converter #(
    .PRECISION (PRECISION)
  ) u_converter (
    .clk          (pix_clk),
    .scan_en      (scan_en),
    .valid        (stage_valid[ADDRESS_STAGE-1:1]),
    .pixel        (input_pixel),
    .hue_position (hue_position),
    .saturation   (saturation),
    .luma         (luma),
    .hue          (hue),
    .delta        (delta),
    .value        (value)
  );

  logic [15:0] saturation_position;
  logic [15:0] luma_position;

  assign saturation_position = {saturation, (16 - PRECISION)'(0)};
  assign luma_position       = {luma, 4'd0};

  // --------------------------------------------------------------------------
  // Table port, command FIFO and ring node
  // --------------------------------------------------------------------------
  logic             fifo_write_enable;
  logic [44:0]      fifo_write_data;
  logic             fifo_full;
  logic             fifo_busy;
  logic             fifo_clearing;
  logic             fifo_read_enable;
  logic [44:0]      fifo_read_data;
  logic             fifo_empty;
  logic [7:0]       port_address;
  logic [31:0]      port_write_data;
  logic [5:0]       port_write;
  logic [5:0]       port_read;
  logic [5:0][31:0] port_read_data;
  logic             live_bank;
  logic             bank_swap;
  logic             bypass;
  logic             key_display;
  logic             key_invert;
  logic             reset_flag;
  logic             response_request;
  logic [2:0]       response_tag;
  logic [31:0]      response_data;
  logic             response_acknowledge;

  ring_node u_ring_node (
    .ring_clk             (ring_clock),
    .ring_rst_n           (ring_reset_n),
    .early_rst_n          (ring_early_reset_n),
    .ring_in_data         (ring_in_data),
    .ring_in_frame        (ring_in_frame),
    .ring_out_data        (ring_out_data),
    .ring_out_frame       (ring_out_frame),
    .write_enable         (fifo_write_enable),
    .write_data           (fifo_write_data),
    .full                 (fifo_full),
    .busy                 (fifo_busy),
    .clearing             (fifo_clearing),
    .pix_in_reset         (pix_reset_seen),
    .live_bank_pix        (live_bank),
    .reset_flag_pix       (reset_flag),
    .response_request     (response_request),
    .response_tag         (response_tag),
    .response_data        (response_data),
    .response_acknowledge (response_acknowledge)
  );

  command_fifo u_command_fifo (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_reset_n),
    .pix_reset_seen (pix_reset_seen),
    .write_enable   (fifo_write_enable),
    .write_data     (fifo_write_data),
    .full           (fifo_full),
    .busy           (fifo_busy),
    .clearing       (fifo_clearing),
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_reset_n),
    .read_enable    (fifo_read_enable),
    .read_data      (fifo_read_data),
    .empty          (fifo_empty)
  );

  table_port u_table_port (
    .pix_clk              (pix_clk),
    .pix_rst_n            (pix_reset_n),
    .read_enable          (fifo_read_enable),
    .read_data            (fifo_read_data),
    .empty                (fifo_empty),
    .sof_to_address_stage (start_of_frame_address),
    .port_address         (port_address),
    .port_write_data      (port_write_data),
    .port_write           (port_write),
    .port_read            (port_read),
    .port_read_data       (port_read_data),
    .live_bank            (live_bank),
    .bank_swap            (bank_swap),
    .bypass               (bypass),
    .key_display          (key_display),
    .key_invert           (key_invert),
    .reset_flag           (reset_flag),
    .response_request     (response_request),
    .response_tag         (response_tag),
    .response_data        (response_data),
    .response_acknowledge (response_acknowledge)
  );

  // --------------------------------------------------------------------------
  // Curve tiles (stages 5+D to 8+D)
  // --------------------------------------------------------------------------
  logic [15:0] hue_key;
  logic [15:0] saturation_key;
  logic [15:0] luma_key;
  logic [15:0] rotation;
  logic [15:0] hue_gain;
  logic [15:0] luma_gain;

  curve_tile #(
    .KIND (0)
  ) u_qual_hue (
    .clk             (pix_clk),
    .rst_n           (pix_reset_n),
    .early_rst_n     (pix_early_reset_n),
    .scan_en         (scan_en),
    .pixel_valid     (stage_valid[ADDRESS_STAGE]),
    .position        (hue_position),
    .bank_swap       (bank_swap),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .port_write      (port_write[0]),
    .port_read       (port_read[0]),
    .value           (hue_key),
    .port_read_data  (port_read_data[0])
  );

  curve_tile #(
    .KIND (0)
  ) u_qual_sat (
    .clk             (pix_clk),
    .rst_n           (pix_reset_n),
    .early_rst_n     (pix_early_reset_n),
    .scan_en         (scan_en),
    .pixel_valid     (stage_valid[ADDRESS_STAGE]),
    .position        (saturation_position),
    .bank_swap       (bank_swap),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .port_write      (port_write[1]),
    .port_read       (port_read[1]),
    .value           (saturation_key),
    .port_read_data  (port_read_data[1])
  );

  curve_tile #(
    .KIND (0)
  ) u_qual_luma (
    .clk             (pix_clk),
    .rst_n           (pix_reset_n),
    .early_rst_n     (pix_early_reset_n),
    .scan_en         (scan_en),
    .pixel_valid     (stage_valid[ADDRESS_STAGE]),
    .position        (luma_position),
    .bank_swap       (bank_swap),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .port_write      (port_write[2]),
    .port_read       (port_read[2]),
    .value           (luma_key),
    .port_read_data  (port_read_data[2])
  );

  curve_tile #(
    .KIND (1)
  ) u_grade_rotation (
    .clk             (pix_clk),
    .rst_n           (pix_reset_n),
    .early_rst_n     (pix_early_reset_n),
    .scan_en         (scan_en),
    .pixel_valid     (stage_valid[ADDRESS_STAGE]),
    .position        (hue_position),
    .bank_swap       (bank_swap),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .port_write      (port_write[3]),
    .port_read       (port_read[3]),
    .value           (rotation),
    .port_read_data  (port_read_data[3])
  );

  curve_tile #(
    .KIND (2)
  ) u_grade_hue_gain (
    .clk             (pix_clk),
    .rst_n           (pix_reset_n),
    .early_rst_n     (pix_early_reset_n),
    .scan_en         (scan_en),
    .pixel_valid     (stage_valid[ADDRESS_STAGE]),
    .position        (hue_position),
    .bank_swap       (bank_swap),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .port_write      (port_write[4]),
    .port_read       (port_read[4]),
    .value           (hue_gain),
    .port_read_data  (port_read_data[4])
  );

  curve_tile #(
    .KIND (2)
  ) u_grade_luma_gain (
    .clk             (pix_clk),
    .rst_n           (pix_reset_n),
    .early_rst_n     (pix_early_reset_n),
    .scan_en         (scan_en),
    .pixel_valid     (stage_valid[ADDRESS_STAGE]),
    .position        (luma_position),
    .bank_swap       (bank_swap),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .port_write      (port_write[5]),
    .port_read       (port_read[5]),
    .value           (luma_gain),
    .port_read_data  (port_read_data[5])
  );

  // Hue, delta, max and the control bits beside the tiles. Stage 5+D samples
  // the control bits, so the start-of-frame pixel takes the new ones.
  logic [HUE_WIDTH-1:0] tile_hue;
  logic [9:0]           tile_delta;
  logic [9:0]           tile_value;
  logic                 tile_key_invert;
  logic                 tile_bypass;
  logic                 tile_key_display;

  delay_line #(
    .WIDTH (CARRY_WIDTH),
    .DEPTH (4)
  ) u_carry_delay (
    .clk      (pix_clk),
    .scan_en  (scan_en),
    .enable   (stage_valid[TILE_STAGE-1:ADDRESS_STAGE]),
    .data_in  ({hue, delta, value, key_invert, bypass, key_display}),
    .data_out ({tile_hue, tile_delta, tile_value, tile_key_invert, tile_bypass, tile_key_display})
  );

  // --------------------------------------------------------------------------
  // Qualifier, grading and back-conversion
  // --------------------------------------------------------------------------
  logic [15:0] key;
  logic        blend_bypass;
  logic        blend_key_display;

  qualifier u_qualifier (
    .clk             (pix_clk),
    .scan_en         (scan_en),
    .enable          (stage_valid[TILE_STAGE+4:TILE_STAGE]),
    .hue_key         (hue_key),
    .saturation_key  (saturation_key),
    .luma_key        (luma_key),
    .key_invert      (tile_key_invert),
    .bypass          (tile_bypass),
    .key_display     (tile_key_display),
    .key             (key),
    .bypass_out      (blend_bypass),
    .key_display_out (blend_key_display)
  );

  logic [11:0]          chroma;
  logic [HUE_WIDTH-1:0] graded_hue;
  logic [9:0]           graded_value;

  grading #(
    .PRECISION (PRECISION)
  ) u_grading (
    .clk        (pix_clk),
    .scan_en    (scan_en),
    .enable     (stage_valid[TILE_STAGE+2:TILE_STAGE]),
    .rotation   (rotation),
    .hue_gain   (hue_gain),
    .luma_gain  (luma_gain),
    .hue        (tile_hue),
    .delta      (tile_delta),
    .value      (tile_value),
    .chroma     (chroma),
    .graded_hue (graded_hue),
    .value_out  (graded_value)
  );

  logic [29:0] graded_pixel;

  back_converter #(
    .PRECISION (PRECISION)
  ) u_back_converter (
    .clk        (pix_clk),
    .scan_en    (scan_en),
    .enable     (stage_valid[GRADED_STAGE-1:GRADED_STAGE-2]),
    .chroma     (chroma),
    .graded_hue (graded_hue),
    .value      (graded_value),
    .pixel      (graded_pixel)
  );

  // --------------------------------------------------------------------------
  // Blend and output registers (stages 14+D to 16+D)
  // --------------------------------------------------------------------------
  blend u_blend (
    .clk            (pix_clk),
    .rst_n          (pix_reset_n),
    .scan_en        (scan_en),
    .valid          (stage_valid[LATENCY-1:GRADED_STAGE]),
    .start_of_frame (start_of_frame_out),
    .end_of_line    (end_of_line_out),
    .graded         (graded_pixel),
    .source         (source_pixel),
    .key            (key),
    .bypass         (blend_bypass),
    .key_display    (blend_key_display),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast)
  );

endmodule
