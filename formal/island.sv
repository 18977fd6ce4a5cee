// ============================================================================
// island.sv : control island, ring node to table port
// ============================================================================

module island (
  input  logic             pix_clk,
  input  logic             pix_rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_frame,
  input  logic             start_of_frame_address,
  input  logic [5:0][31:0] port_read_data,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_frame,
  output logic [7:0]       port_address,
  output logic [31:0]      port_write_data,
  output logic [5:0]       port_write,
  output logic [5:0]       port_read,
  output logic             live_bank,
  output logic             bank_swap,
  output logic             bypass,
  output logic             key_display,
  output logic             key_invert,
  output logic             reset_flag
);

  logic        pix_reset_n;
  logic        ring_reset_n;
  logic        pix_early_reset_n;
  logic        ring_early_reset_n;
  logic        pix_reset_seen;
  logic        fifo_write_enable;
  logic [44:0] fifo_write_data;
  logic        fifo_full;
  logic        fifo_busy;
  logic        fifo_clearing;
  logic        fifo_read_enable;
  logic [44:0] fifo_read_data;
  logic        fifo_empty;
  logic        response_request;
  logic [2:0]  response_tag;
  logic [31:0] response_data;
  logic        response_acknowledge;

  // Resets with test_mode at 0
  reset_sync u_pix_reset (
    .clk             (pix_clk),
    .rst_n_in        (pix_rst_n),
    .test_mode       (1'b0),
    .rst_n_out       (pix_reset_n),
    .early_rst_n_out (pix_early_reset_n)
  );

  reset_sync u_ring_reset (
    .clk             (ring_clk),
    .rst_n_in        (ring_rst_n),
    .test_mode       (1'b0),
    .rst_n_out       (ring_reset_n),
    .early_rst_n_out (ring_early_reset_n)
  );

  bit_sync #(
    .WIDTH (1)
  ) u_pix_reset_seen (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (~pix_rst_n),
    .q     (pix_reset_seen)
  );

  ring_node u_ring_node (
    .ring_clk             (ring_clk),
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
    .ring_clk       (ring_clk),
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

endmodule
