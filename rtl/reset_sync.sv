// ============================================================================
// reset_sync.sv : three-flop reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic early_rst_n_out
);

  logic [2:0] sync_stage;

  // Both edges of the port are sampled, so the clear leaves a flop just
  // after a clock edge and settles before the next one. A clear that asserted
  // straight from the port could reach a unit's registers on both sides of
  // an edge and feed a mixed state to registers and macros without reset.
  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[1:0], rst_n_in};
  end

  // The early copy asserts one cycle ahead of the clear. It closes the
  // command FIFO's write port, the read tag counter and the SRAM enables
  // while the clear spreads. It also releases one cycle ahead, while the
  // clear still holds every source of those enables at its reset value.
  assign rst_n_out       = test_mode ? rst_n_in : sync_stage[2];
  assign early_rst_n_out = test_mode ? rst_n_in : sync_stage[1];

endmodule
