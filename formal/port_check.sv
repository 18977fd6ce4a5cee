// ============================================================================
// port_check.sv : mutated control pair beside the original island
// ============================================================================

// The mutated ring node and table port take the original island's FIFO and
// synchronizer outputs. If everything they drive into the FIFO and out of
// the island equals the original's in every cycle, a FIFO of their own would
// hold the same entries, so the whole mutated block shows the same ports.

module port_check (
  input  logic         pix_clk,
  input  logic         ring_clk,
  input  logic         pix_rst_n,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  input  logic         start_of_frame_address,
  input  logic [191:0] port_read_data
);

  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  port_address;
  logic [31:0] port_write_data;
  logic [5:0]  port_write;
  logic [5:0]  port_read;
  logic [5:0]  controls;

  island u_island (
    .pix_clk                (pix_clk),
    .pix_rst_n              (pix_rst_n),
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .ring_in_data           (ring_in_data),
    .ring_in_frame          (ring_in_frame),
    .start_of_frame_address (start_of_frame_address),
    .port_read_data         (port_read_data),
    .ring_out_data          (ring_out_data),
    .ring_out_frame         (ring_out_frame),
    .port_address           (port_address),
    .port_write_data        (port_write_data),
    .port_write             (port_write),
    .port_read              (port_read),
    .live_bank              (controls[0]),
    .bank_swap              (controls[1]),
    .bypass                 (controls[2]),
    .key_display            (controls[3]),
    .key_invert             (controls[4]),
    .reset_flag             (controls[5])
  );

  // --------------------------------------------------------------------------
  // Mutated pair
  // --------------------------------------------------------------------------

  logic [7:0]  mutant_ring_out_data;
  logic        mutant_ring_out_frame;
  logic        mutant_write_enable;
  logic [44:0] mutant_write_data;
  logic        mutant_read_enable;
  logic [7:0]  mutant_port_address;
  logic [31:0] mutant_port_write_data;
  logic [5:0]  mutant_port_write;
  logic [5:0]  mutant_port_read;
  logic [5:0]  mutant_controls;
  logic        response_request;
  logic [2:0]  response_tag;
  logic [31:0] response_data;
  logic        response_acknowledge;

  ring_node_mutant u_ring_node (
    .ring_clk             (ring_clk),
    .ring_rst_n           (u_island.ring_reset_n),
    .early_rst_n          (u_island.ring_early_reset_n),
    .ring_in_data         (ring_in_data),
    .ring_in_frame        (ring_in_frame),
    .ring_out_data        (mutant_ring_out_data),
    .ring_out_frame       (mutant_ring_out_frame),
    .write_enable         (mutant_write_enable),
    .write_data           (mutant_write_data),
    .full                 (u_island.fifo_full),
    .busy                 (u_island.fifo_busy),
    .clearing             (u_island.fifo_clearing),
    .pix_in_reset         (u_island.pix_reset_seen),
    .live_bank_pix        (mutant_controls[0]),
    .reset_flag_pix       (mutant_controls[5]),
    .response_request     (response_request),
    .response_tag         (response_tag),
    .response_data        (response_data),
    .response_acknowledge (response_acknowledge)
  );

  table_port_mutant u_table_port (
    .pix_clk              (pix_clk),
    .pix_rst_n            (u_island.pix_reset_n),
    .read_enable          (mutant_read_enable),
    .read_data            (u_island.fifo_read_data),
    .empty                (u_island.fifo_empty),
    .sof_to_address_stage (start_of_frame_address),
    .port_address         (mutant_port_address),
    .port_write_data      (mutant_port_write_data),
    .port_write           (mutant_port_write),
    .port_read            (mutant_port_read),
    .port_read_data       (port_read_data),
    .live_bank            (mutant_controls[0]),
    .bank_swap            (mutant_controls[1]),
    .bypass               (mutant_controls[2]),
    .key_display          (mutant_controls[3]),
    .key_invert           (mutant_controls[4]),
    .reset_flag           (mutant_controls[5]),
    .response_request     (response_request),
    .response_tag         (response_tag),
    .response_data        (response_data),
    .response_acknowledge (response_acknowledge)
  );

  // --------------------------------------------------------------------------
  // Clock pattern
  // --------------------------------------------------------------------------

  // A 40 ns ring period holds 5.94 periods of 6.734 ns, so every ring period
  // ends 5 or 6 pixel edges after the one before. The first ring edge may
  // come at any phase.
  logic [2:0] pixel_edges  = 3'd0;
  logic       ring_started = 1'b0;

  logic [2:0] pixel_edges_now;
  logic       step;

  assign pixel_edges_now = pixel_edges + {2'b00, pix_clk};
  assign step            = pix_clk | ring_clk;

  always_comb begin
    assume (step);
    assume (pixel_edges_now <= 3'd6);
    if (ring_clk && ring_started) assume (pixel_edges_now >= 3'd5);
  end

  // Every step holds an edge, so these registers advance on every step.
  always_ff @(posedge step) begin
    pixel_edges  <= ring_clk ? 3'd0 : pixel_edges_now;
    ring_started <= ring_started | ring_clk;
  end

  // --------------------------------------------------------------------------
  // Reset rules
  // --------------------------------------------------------------------------

  // Each reset is held for at least 8 ring periods, and both are asserted at
  // power-up. The count takes ring edges, so a hold of 8 edges spans a little
  // over 7 periods, which is weaker than the rule.
  logic [3:0] ring_reset_edges = 4'd0;
  logic [3:0] pix_reset_edges  = 4'd0;
  logic       ring_reset_last  = 1'b0;
  logic       pix_reset_last   = 1'b0;
  logic       powered          = 1'b0;

  always_comb begin
    if (!powered) assume (!ring_rst_n && !pix_rst_n);
    if (ring_rst_n && !ring_reset_last) assume (ring_reset_edges >= 4'd8);
    if (pix_rst_n && !pix_reset_last) assume (pix_reset_edges >= 4'd8);
  end

  always_ff @(posedge step) begin
    ring_reset_edges <= ring_rst_n ? 4'd0 : ring_reset_edges + {3'd0, ring_clk && ring_reset_edges != 4'd15};
    pix_reset_edges  <= pix_rst_n  ? 4'd0 : pix_reset_edges  + {3'd0, ring_clk && pix_reset_edges  != 4'd15};
    ring_reset_last  <= ring_rst_n;
    pix_reset_last   <= pix_rst_n;
    powered          <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Same outputs
  // --------------------------------------------------------------------------

  always_comb begin
    assert (mutant_ring_out_data == ring_out_data);
    assert (mutant_ring_out_frame == ring_out_frame);
    assert (mutant_write_enable == u_island.fifo_write_enable);
    assert (!u_island.fifo_write_enable || mutant_write_data == u_island.fifo_write_data);
    assert (mutant_read_enable == u_island.fifo_read_enable);
    assert (mutant_port_address == port_address);
    assert (mutant_port_write_data == port_write_data);
    assert (mutant_port_write == port_write);
    assert (mutant_port_read == port_read);
    assert (mutant_controls == controls);
  end

  // --------------------------------------------------------------------------
  // Induction lemmas of the mutant, where it has them
  // --------------------------------------------------------------------------

`ifdef LEMMAS
  lemmas u_lemmas ();
`endif

endmodule
