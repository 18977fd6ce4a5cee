// ============================================================================
// placeholder_inverted.sv : induction lemmas for the late delivery clear
// ============================================================================

// The mutant clears delivering up to four ring cycles late, so only the
// read-back handshake of the mutated pair may run behind the original's.
// Every lemma below is an assertion, proven together with the port
// assertions by the same induction.

module lemmas;

  function automatic logic [2:0] binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // Out of reset the request, its two synchronizer stages, the acknowledge
  // and its two stages change one at a time in this order, so each copy is
  // at one of twelve phases.
  function automatic logic [3:0] phase(input logic [5:0] bits);
    case (bits)
      6'b000000: return 4'd0;
      6'b100000: return 4'd1;
      6'b110000: return 4'd2;
      6'b111000: return 4'd3;
      6'b111100: return 4'd4;
      6'b111110: return 4'd5;
      6'b111111: return 4'd6;
      6'b011111: return 4'd7;
      6'b001111: return 4'd8;
      6'b000111: return 4'd9;
      6'b000011: return 4'd10;
      6'b000001: return 4'd11;
      default:   return 4'd15;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Handshake of each copy
  // --------------------------------------------------------------------------

  logic       original_delivering;
  logic       mutant_delivering;
  logic [5:0] original_bits;
  logic [5:0] mutant_bits;
  logic [3:0] original_phase;
  logic [3:0] mutant_phase;
  logic       differ;
  logic       running;

  assign original_delivering = u_island.u_ring_node.delivering;
  assign mutant_delivering   = u_ring_node.delivering;

  assign original_bits = {u_island.u_table_port.response_request,
                          u_island.u_ring_node.u_request_sync.first_stage,
                          u_island.u_ring_node.u_request_sync.q,
                          u_island.u_ring_node.response_acknowledge,
                          u_island.u_table_port.u_acknowledge_sync.first_stage,
                          u_island.u_table_port.u_acknowledge_sync.q};
  assign mutant_bits   = {u_table_port.response_request,
                          u_ring_node.u_request_sync.first_stage,
                          u_ring_node.u_request_sync.q,
                          u_ring_node.response_acknowledge,
                          u_table_port.u_acknowledge_sync.first_stage,
                          u_table_port.u_acknowledge_sync.q};

  assign original_phase = phase(original_bits);
  assign mutant_phase   = phase(mutant_bits);
  assign differ         = original_bits != mutant_bits || original_delivering != mutant_delivering;
  assign running        = u_island.ring_reset_n && u_island.pix_reset_n;

  // --------------------------------------------------------------------------
  // Command FIFO of the original island
  // --------------------------------------------------------------------------

  logic [2:0] write_position;
  logic [2:0] write_position_first;
  logic [2:0] write_position_seen;
  logic [2:0] read_position;
  logic [2:0] read_position_first;
  logic [2:0] read_position_seen;
  logic [2:0] occupancy;
  logic [1:0] head;
  logic [1:0] position    [4];
  logic [2:0] reads_after [4];
  logic [3:0] read_entry;
  logic [2:0] reads;
  logic       quiet;
  logic       drained;
  logic       in_flight;

  assign write_position       = binary(u_island.u_command_fifo.write_pointer);
  assign write_position_first = binary(u_island.u_command_fifo.u_write_pointer_sync.first_stage);
  assign write_position_seen  = binary(u_island.u_command_fifo.write_pointer_seen);
  assign read_position        = binary(u_island.u_command_fifo.read_pointer);
  assign read_position_first  = binary(u_island.u_command_fifo.u_read_pointer_sync.first_stage);
  assign read_position_seen   = binary(u_island.u_command_fifo.read_pointer_seen);
  assign occupancy            = write_position - read_position;
  assign head                 = read_position[1:0];

  // Read entries in the occupied slots
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      position[slot]   = 2'(slot) - head;
      read_entry[slot] = {1'b0, position[slot]} < occupancy
                       && u_island.u_command_fifo.storage[slot][44:43] == 2'd1;
    end
    reads = 3'd0;
    for (int slot = 0; slot < 4; slot++) begin
      reads             = reads + {2'd0, read_entry[slot]};
      reads_after[slot] = 3'd0;
      for (int later = 0; later < 4; later++) begin
        if (read_entry[later] && position[later] > position[slot]) begin
          reads_after[slot] = reads_after[slot] + 3'd1;
        end
      end
    end
  end

  assign quiet = !u_island.u_command_fifo.clear_condition
              && u_island.u_command_fifo.clear_count == 2'd0
              && !u_island.u_command_fifo.clearing
              && !u_island.u_command_fifo.u_clear_sync.first_stage
              && !u_island.u_command_fifo.clear_seen
              && u_island.u_command_fifo.clear_tail == 2'b00;

  assign drained = u_island.u_command_fifo.read_pointer == u_island.u_command_fifo.write_pointer
                && u_island.u_command_fifo.u_write_pointer_sync.first_stage == u_island.u_command_fifo.write_pointer
                && u_island.u_command_fifo.write_pointer_seen == u_island.u_command_fifo.write_pointer;

  assign in_flight = u_island.u_table_port.port_read != 6'd0 || u_island.u_table_port.read_wait != 2'b00;

  // Pointers in order
  always_comb begin
    if (quiet) begin
      assert (write_position - read_position_seen <= 3'd4);
      assert (read_position - read_position_seen <= write_position - read_position_seen);
      assert (read_position_first - read_position_seen <= read_position - read_position_seen);
      assert (write_position - read_position <= 3'd4);
      assert (write_position_first - read_position <= write_position - read_position);
      assert (write_position_seen - read_position <= write_position_first - read_position);
    end
  end

  // Read tags in queue order
  always_comb begin
    if (quiet) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (read_entry[slot]) begin
          assert (u_island.u_ring_node.read_tag - u_island.u_command_fifo.storage[slot][2:0] == reads_after[slot]);
        end
      end
      if (u_island.u_table_port.response_request) begin
        assert (u_island.u_ring_node.read_tag - u_island.u_table_port.response_tag == reads);
      end
      if (in_flight) begin
        assert (read_position != write_position_seen && u_island.u_command_fifo.storage[head][44:43] == 2'd1);
      end
    end
    if (u_island.u_table_port.response_request) assert (quiet && !in_flight);
    if (in_flight) assert (quiet);
    if (u_island.u_ring_node.read_in_progress) assert (quiet);
  end

  // Pixel reset drains the FIFO
  always_comb begin
    if (!port_check.pix_rst_n && port_check.pix_reset_edges >= 4'd4) begin
      assert ((!quiet || drained) && u_island.pix_reset_seen && u_island.u_pix_reset_seen.first_stage);
    end
    if (port_check.pix_rst_n && (u_island.pix_reset_seen || u_island.u_pix_reset_seen.first_stage)) begin
      assert ((!quiet || drained) && !in_flight && !u_island.u_table_port.response_request);
    end
  end

  // Nothing queued behind a delivered word
  always_comb begin
    if (u_island.u_ring_node.read_in_progress && u_island.u_ring_node.request_seen
        && u_island.u_table_port.response_tag == u_island.u_ring_node.read_tag) begin
      assert (reads == 3'd0 && !in_flight);
    end
    if (original_delivering) begin
      assert (quiet && reads == 3'd0 && !in_flight && !u_island.u_ring_node.read_in_progress);
    end
  end

  // --------------------------------------------------------------------------
  // Registers outside the handshake
  // --------------------------------------------------------------------------

  always_comb begin
    assert (u_ring_node.input_data                == u_island.u_ring_node.input_data);
    assert (u_ring_node.input_frame               == u_island.u_ring_node.input_frame);
    assert (u_ring_node.armed                     == u_island.u_ring_node.armed);
    assert (u_ring_node.stage_data                == u_island.u_ring_node.stage_data);
    assert (u_ring_node.stage_frame               == u_island.u_ring_node.stage_frame);
    assert (u_ring_node.stage_index               == u_island.u_ring_node.stage_index);
    assert (u_ring_node.ring_out_data             == u_island.u_ring_node.ring_out_data);
    assert (u_ring_node.ring_out_frame            == u_island.u_ring_node.ring_out_frame);
    assert (u_ring_node.executing                 == u_island.u_ring_node.executing);
    assert (u_ring_node.command                   == u_island.u_ring_node.command);
    assert (u_ring_node.target                    == u_island.u_ring_node.target);
    assert (u_ring_node.operand                   == u_island.u_ring_node.operand);
    assert (u_ring_node.knot_bytes                == u_island.u_ring_node.knot_bytes);
    assert (u_ring_node.frame_bad                 == u_island.u_ring_node.frame_bad);
    assert (u_ring_node.frame_reset               == u_island.u_ring_node.frame_reset);
    assert (u_ring_node.frame_full                == u_island.u_ring_node.frame_full);
    assert (u_ring_node.frame_late                == u_island.u_ring_node.frame_late);
    assert (u_ring_node.read_tag                  == u_island.u_ring_node.read_tag);
    assert (u_ring_node.read_in_progress          == u_island.u_ring_node.read_in_progress);
    assert (u_ring_node.control                   == u_island.u_ring_node.control);
    assert (u_ring_node.overflow                  == u_island.u_ring_node.overflow);
    assert (u_ring_node.u_status_sync.first_stage == u_island.u_ring_node.u_status_sync.first_stage);
    assert (u_ring_node.u_status_sync.q           == u_island.u_ring_node.u_status_sync.q);
  end

  always_comb begin
    assert (u_table_port.port_write      == u_island.u_table_port.port_write);
    assert (u_table_port.port_read       == u_island.u_table_port.port_read);
    assert (u_table_port.port_address    == u_island.u_table_port.port_address);
    assert (u_table_port.port_write_data == u_island.u_table_port.port_write_data);
    assert (u_table_port.read_wait       == u_island.u_table_port.read_wait);
    assert (u_table_port.read_curve      == u_island.u_table_port.read_curve);
    assert (u_table_port.response_data   == u_island.u_table_port.response_data);
    assert (u_table_port.response_tag    == u_island.u_table_port.response_tag);
    assert (u_table_port.live_bank       == u_island.u_table_port.live_bank);
    assert (u_table_port.bypass          == u_island.u_table_port.bypass);
    assert (u_table_port.key_display     == u_island.u_table_port.key_display);
    assert (u_table_port.key_invert      == u_island.u_table_port.key_invert);
    assert (u_table_port.reset_flag      == u_island.u_table_port.reset_flag);
  end

  // --------------------------------------------------------------------------
  // Late handshake
  // --------------------------------------------------------------------------

  logic [4:0] index;
  logic       read_frame_byte;

  assign index           = u_island.u_ring_node.stage_index;
  assign read_frame_byte = u_island.u_ring_node.frame_byte && u_island.u_ring_node.table_read_frame;

  // Delivery window
  always_comb begin
    if (original_delivering) assert (mutant_delivering && read_frame_byte && index >= 5'd17 && index <= 5'd19);
    if (mutant_delivering) assert (read_frame_byte && index >= 5'd17 && index <= 5'd23);
  end

  // A pixel reset of 8 ring periods leaves only the delivering bit set, and
  // the mutant may still hold it in the first ring cycle after the release.
  always_comb begin
    if (running) begin
      assert (original_phase != 4'd15);
      assert (mutant_phase != 4'd15);
      if (original_delivering) assert (original_bits == 6'b111000 || original_bits == 6'b000000);
      if (mutant_delivering) assert (mutant_bits == 6'b111000 || mutant_bits == 6'b000000);
      if (differ) begin
        assert (original_bits == mutant_bits || original_phase == 4'd0
                || (mutant_phase >= 4'd3 && original_phase > mutant_phase));
      end
    end
    if (!port_check.pix_rst_n && port_check.pix_reset_edges >= 4'd4) begin
      assert (original_bits[4:2] == 3'b000 && mutant_bits[4:2] == 3'b000);
    end
    if (!port_check.ring_rst_n && port_check.ring_reset_edges >= 4'd4) begin
      assert (original_bits[1:0] == 2'b00 && mutant_bits[1:0] == 2'b00);
    end
    if (original_bits[5]) assert (mutant_bits[5]);
  end

  // Reset synchronizers against the counted edges. Between two ring edges
  // fall at least 5 pixel edges.
  always_comb begin
    if (!port_check.ring_rst_n && port_check.ring_reset_edges >= 4'd1) assert (!u_island.u_ring_reset.sync_stage[0]);
    if (!port_check.ring_rst_n && port_check.ring_reset_edges >= 4'd2) assert (!u_island.u_ring_reset.sync_stage[1]);
    if (!port_check.ring_rst_n && port_check.ring_reset_edges >= 4'd3) assert (!u_island.u_ring_reset.sync_stage[2]);
    if (!port_check.pix_rst_n && port_check.pix_reset_edges >= 4'd2) assert (u_island.u_pix_reset.sync_stage == 3'b000);
  end

  // The late handshake ends before the next frame can queue a read.
  always_comb begin
    if (differ) begin
      assert ((!quiet || reads == 3'd0) && !in_flight && !u_island.u_ring_node.read_in_progress);
      assert (!(u_island.u_ring_node.stage_frame && index >= 5'd4 && index <= 5'd19));
    end
  end

endmodule
