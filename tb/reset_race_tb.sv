// ============================================================================
// reset_race_tb.sv : reset assertion near clock edges, skewed reset tree
// ============================================================================

`timescale 1ns/1ps

module reset_race_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real PIX_PERIOD    = 6.734;
  localparam real RING_PERIOD   = 40.0;
  localparam real RING_START    = 13.1;
  localparam real RESET_HOLD    = 8.0 * RING_PERIOD + 1.0;
  localparam real TREE_SKEW     = 0.6;
  localparam real NEAR_EDGE     = -0.3;
  localparam real RING_MIDDLE   = -20.0;
  localparam real PIX_MIDDLE    = -3.4;
  localparam real WATCHDOG_NS   = 5.0e6;

  // Macro enable window, slow corner
  localparam real SRAM_SETUP    = 0.46;
  localparam real SRAM_HOLD     = 0.38;

  localparam int  VIDEO_WIDTH   = 24;
  localparam int  VIDEO_CYCLE   = 32;
  localparam int  DRAIN_LIMIT   = 4000;
  localparam int  QUIET_CYCLES  = 12;
  localparam int  MESSAGE_LIMIT = 6;
  localparam int  FRAME_MAX     = 32;
  localparam int  ENTRY_MAX     = 4;

  // Faults summed per case
  localparam int FAULT_SETUP          = 0;
  localparam int FAULT_HOLD           = 1;
  localparam int FAULT_STRAY_READ     = 2;

  // Early groups
  localparam int GROUP_TARGET_OPERAND = 0;
  localparam int GROUP_COMMAND_INDEX  = 1;
  localparam int GROUP_DATA_CONTROL   = 2;
  localparam int GROUP_LIVE_BANK      = 3;
  localparam int GROUP_PORT_WRITE     = 4;

  // Ring sweep frames
  localparam int FRAME_TABLE_WRITE    = 0;
  localparam int FRAME_TABLE_READ     = 1;
  localparam int FRAME_COMMIT         = 2;
  localparam int FRAME_ACKNOWLEDGE    = 3;

  // Ring protocol
  localparam logic [7:0] COMMAND_REG_WRITE   = 8'h01;
  localparam logic [7:0] COMMAND_TABLE_WRITE = 8'h03;
  localparam logic [7:0] COMMAND_TABLE_READ  = 8'h04;
  localparam logic [7:0] REG_CONTROL         = 8'h00;
  localparam logic [7:0] REG_COMMIT          = 8'h01;
  localparam logic [7:0] REG_CLEAR           = 8'h03;
  localparam logic [7:0] STATUS_DONE         = 8'h01;
  localparam int         TABLE_READ_LENGTH   = 21;
  localparam int         READ_WORD_FIRST     = 16;

  // Table port entries
  localparam logic [1:0] ENTRY_WRITE         = 2'd0;
  localparam logic [1:0] ENTRY_READ          = 2'd1;
  localparam logic [1:0] ENTRY_COMMIT        = 2'd2;
  localparam logic [1:0] ENTRY_ACKNOWLEDGE   = 2'd3;

  // Forced reset values
  localparam logic [1:0] NODE_COMMAND_RESET  = 2'd0;
  localparam logic [2:0] NODE_CONTROL_RESET  = 3'b001;

  // Host data
  localparam int          WRITE_CURVE       = 3;
  localparam int          WRITE_KNOT        = 8'h05;
  localparam int          READ_CURVE        = 4;
  localparam int          READ_KNOT         = 8'h21;
  localparam int          PROBE_CURVE       = 5;
  localparam int          PROBE_KNOT        = 8'h42;
  localparam int          CALIBRATION_CURVE = 2;
  localparam int          CALIBRATION_KNOT  = 8'h60;
  localparam logic [31:0] READ_WORD         = 32'hC0DE_0A00;
  localparam logic [31:0] PROBE_WORD        = 32'hBEEF_0B00;
  localparam logic [31:0] CALIBRATION_WORD  = 32'h0C0F_FEE0;
  localparam logic [7:0]  COMMIT_CONTROL    = 8'h06;
  localparam logic [7:0]  COMMIT_SWAP       = 8'h01;
  localparam logic [7:0]  CLEAR_ACKNOWLEDGE = 8'h04;

  // ==========================================================================
  // Clocks, pins and the two copies of the block
  // ==========================================================================

  logic        pix_clk       = 1'b0;
  logic        ring_clk      = 1'b0;
  logic        pix_rst_n     = 1'b0;
  logic        ring_rst_n    = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [31:0] s_axis_tdata  = 32'h0;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic [7:0]  ring_in_data  = 8'h00;
  logic        ring_in_frame = 1'b0;

  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [5:0]  scan_out;

  logic        copy_tvalid;
  logic [31:0] copy_tdata;
  logic        copy_tuser;
  logic        copy_tlast;
  logic [7:0]  copy_ring_data;
  logic        copy_ring_frame;
  logic [5:0]  copy_scan_out;

  initial forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;

  initial begin
    #(RING_START);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  sarez_scc dut (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (6'h00),
    .scan_out       (scan_out)
  );

  // Icarus merges a module port with the net that it connects, so a force on
  // u_ring_node.ring_rst_n would hold dut.ring_reset_n and all its loads and
  // hide the synchronizer. The clear of the copy under test is forced whole
  // instead, to the clear of this second copy delayed by the skew. This copy
  // sees the same pins and is never forced.
  sarez_scc clear_copy (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (copy_tvalid),
    .m_axis_tdata   (copy_tdata),
    .m_axis_tuser   (copy_tuser),
    .m_axis_tlast   (copy_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (copy_ring_data),
    .ring_out_frame (copy_ring_frame),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (6'h00),
    .scan_out       (copy_scan_out)
  );

  // ==========================================================================
  // Reset tree model
  // ==========================================================================

  logic ring_clear_late = 1'b0;
  logic pix_clear_late  = 1'b0;

  always @(clear_copy.ring_reset_n) ring_clear_late <= #(TREE_SKEW) clear_copy.ring_reset_n;
  always @(clear_copy.pix_reset_n)  pix_clear_late  <= #(TREE_SKEW) clear_copy.pix_reset_n;

  initial begin
    force dut.ring_reset_n = ring_clear_late;
    force dut.pix_reset_n  = pix_clear_late;
  end

  int  ring_group        = GROUP_TARGET_OPERAND;
  int  pix_group         = GROUP_LIVE_BANK;
  bit  ring_group_armed  = 1'b0;
  bit  pix_group_armed   = 1'b0;
  bit  ring_group_forced = 1'b0;
  bit  pix_group_forced  = 1'b0;
  real ring_clear_time   = 0.0;
  real pix_clear_time    = 0.0;

  // Early group at the clear
  task force_group(input int group);
    case (group)
      GROUP_TARGET_OPERAND: begin
        force dut.u_ring_node.target  = 3'd0;
        force dut.u_ring_node.operand = 8'h00;
      end
      GROUP_COMMAND_INDEX: begin
        force dut.u_ring_node.command     = NODE_COMMAND_RESET;
        force dut.u_ring_node.stage_index = 5'd0;
      end
      GROUP_DATA_CONTROL: begin
        force dut.u_ring_node.stage_data = 8'h00;
        force dut.u_ring_node.control    = NODE_CONTROL_RESET;
      end
      GROUP_LIVE_BANK: begin
        force dut.u_qual_hue.live_bank        = 1'b0;
        force dut.u_qual_sat.live_bank        = 1'b0;
        force dut.u_qual_luma.live_bank       = 1'b0;
        force dut.u_grade_rotation.live_bank  = 1'b0;
        force dut.u_grade_hue_gain.live_bank  = 1'b0;
        force dut.u_grade_luma_gain.live_bank = 1'b0;
      end
      default: begin
        force dut.u_table_port.port_write = 6'd0;
      end
    endcase
  endtask

  task release_group(input int group);
    case (group)
      GROUP_TARGET_OPERAND: begin
        release dut.u_ring_node.target;
        release dut.u_ring_node.operand;
      end
      GROUP_COMMAND_INDEX: begin
        release dut.u_ring_node.command;
        release dut.u_ring_node.stage_index;
      end
      GROUP_DATA_CONTROL: begin
        release dut.u_ring_node.stage_data;
        release dut.u_ring_node.control;
      end
      GROUP_LIVE_BANK: begin
        release dut.u_qual_hue.live_bank;
        release dut.u_qual_sat.live_bank;
        release dut.u_qual_luma.live_bank;
        release dut.u_grade_rotation.live_bank;
        release dut.u_grade_hue_gain.live_bank;
        release dut.u_grade_luma_gain.live_bank;
      end
      default: begin
        release dut.u_table_port.port_write;
      end
    endcase
  endtask

  function automatic string group_name(input int group);
    case (group)
      GROUP_TARGET_OPERAND: return "target_operand";
      GROUP_COMMAND_INDEX:  return "command_index";
      GROUP_DATA_CONTROL:   return "data_control";
      GROUP_LIVE_BANK:      return "live_bank";
      default:              return "port_write";
    endcase
  endfunction

  always @(negedge clear_copy.ring_reset_n) begin
    ring_clear_time = $realtime;
    if (ring_group_armed) begin
      force_group(ring_group);
      ring_group_armed  = 1'b0;
      ring_group_forced = 1'b1;
    end
  end

  always @(negedge clear_copy.pix_reset_n) begin
    pix_clear_time = $realtime;
    if (pix_group_armed) begin
      force_group(pix_group);
      pix_group_armed  = 1'b0;
      pix_group_forced = 1'b1;
    end
  end

  // Next rising edge
  function automatic real pix_edge_after(input real moment);
    return PIX_PERIOD / 2.0 + PIX_PERIOD * ($floor((moment - PIX_PERIOD / 2.0) / PIX_PERIOD + 1.0e-6) + 1.0);
  endfunction

  function automatic real ring_edge_after(input real moment);
    return RING_START + RING_PERIOD * ($floor((moment - RING_START) / RING_PERIOD + 1.0e-6) + 1.0);
  endfunction

  // ==========================================================================
  // Case bookkeeping
  // ==========================================================================

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  curve;
    logic [7:0]  knot;
    logic [31:0] word;
  } entry_t;

  bit     monitors_on      = 1'b0;
  bit     case_open        = 1'b0;
  int     case_number      = 0;
  string  case_title       = "";
  int     case_errors      = 0;
  string  case_messages    [MESSAGE_LIMIT];
  entry_t expected_entries [ENTRY_MAX];
  int     expected_count   = 0;
  int     executed_count   = 0;
  int     case_tag_start   = 0;
  int     case_read_start  = 0;
  int     fault_count      [3];
  string  fault_first      [3];

  int     errors           = 0;
  int     cases_run        = 0;
  int     cases_failed     = 0;
  int     cases_unrun      = 0;
  int     entries_checked  = 0;
  int     words_compared   = 0;
  int     edges_timed      = 0;
  int     straddles        = 0;
  int     tag_advances     = 0;
  int     reads_executed   = 0;
  int     probes_checked   = 0;

  function automatic void fail(input string message);
    errors++;
    if (case_open) begin
      if (case_errors < MESSAGE_LIMIT) case_messages[case_errors] = $sformatf("%0.3f ns %s", $realtime, message);
      case_errors++;
    end else begin
      $display("ERROR %0.3f ns outside the cases: %s", $realtime, message);
    end
  endfunction

  // Counted, first one kept
  function automatic void note_fault(input int kind, input string message);
    if (!case_open) begin
      fail(message);
    end else begin
      if (fault_count[kind] == 0) fault_first[kind] = $sformatf("%0.3f ns %s", $realtime, message);
      fault_count[kind]++;
    end
  endfunction

  function automatic string fault_name(input int kind);
    case (kind)
      FAULT_SETUP:  return "macro pins moved inside the setup window";
      FAULT_HOLD:   return "macro pins moved inside the hold window";
      default:      return "pixel reads reached a shadow bank";
    endcase
  endfunction

  function automatic entry_t make_entry(input logic [1:0] kind, input int curve, input int knot,
                                        input logic [31:0] word);
    entry_t entry;

    entry.kind  = kind;
    entry.curve = 3'(curve);
    entry.knot  = 8'(knot);
    entry.word  = word;
    return entry;
  endfunction

  function automatic string entry_text(input entry_t entry);
    case (entry.kind)
      ENTRY_WRITE:  return $sformatf("write curve %0d knot %02h word %08h", entry.curve, entry.knot, entry.word);
      ENTRY_READ:   return $sformatf("read curve %0d knot %02h", entry.curve, entry.knot);
      ENTRY_COMMIT: return $sformatf("commit swap %b control %03b", entry.word[3], entry.word[2:0]);
      default:      return "reset acknowledge";
    endcase
  endfunction

  function automatic void expect_entry(input entry_t entry);
    expected_entries[expected_count] = entry;
    expected_count++;
  endfunction

  // Entries in frame order
  function automatic bit take_entry(input entry_t entry);
    if (!case_open) return 1'b0;
    entries_checked++;
    if (executed_count >= expected_count) begin
      fail($sformatf("executed %s, which the host did not send", entry_text(entry)));
      return 1'b0;
    end
    if (entry !== expected_entries[executed_count]) begin
      fail($sformatf("executed %s where the next sent entry is %s", entry_text(entry),
                     entry_text(expected_entries[executed_count])));
      return 1'b0;
    end
    executed_count++;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Macro pins and arrays
  // ==========================================================================

  // Macro m: curve m / 2, bank m % 2
  wire [11:0]       macro_enable;
  wire [11:0]       macro_write;
  wire [11:0][7:0]  macro_address;
  wire [11:0][31:0] macro_data;

`define RESET_RACE_PINS(index, tile, bank) \
  assign macro_enable[index]  = dut.tile.bank.u_sram.A_MEN; \
  assign macro_write[index]   = dut.tile.bank.u_sram.A_WEN; \
  assign macro_address[index] = dut.tile.bank.u_sram.A_ADDR; \
  assign macro_data[index]    = dut.tile.bank.u_sram.A_DIN;

  `RESET_RACE_PINS(0,  u_qual_hue,        u_bank0)
  `RESET_RACE_PINS(1,  u_qual_hue,        u_bank1)
  `RESET_RACE_PINS(2,  u_qual_sat,        u_bank0)
  `RESET_RACE_PINS(3,  u_qual_sat,        u_bank1)
  `RESET_RACE_PINS(4,  u_qual_luma,       u_bank0)
  `RESET_RACE_PINS(5,  u_qual_luma,       u_bank1)
  `RESET_RACE_PINS(6,  u_grade_rotation,  u_bank0)
  `RESET_RACE_PINS(7,  u_grade_rotation,  u_bank1)
  `RESET_RACE_PINS(8,  u_grade_hue_gain,  u_bank0)
  `RESET_RACE_PINS(9,  u_grade_hue_gain,  u_bank1)
  `RESET_RACE_PINS(10, u_grade_luma_gain, u_bank0)
  `RESET_RACE_PINS(11, u_grade_luma_gain, u_bank1)

`define RESET_RACE_ARRAY(tile, bank) dut.tile.bank.u_sram.i_SRAM_1P_behavioral_bm_bist.memory

  function automatic logic [31:0] macro_word(input int index, input int knot);
    case (index)
      0:       return `RESET_RACE_ARRAY(u_qual_hue,        u_bank0)[knot];
      1:       return `RESET_RACE_ARRAY(u_qual_hue,        u_bank1)[knot];
      2:       return `RESET_RACE_ARRAY(u_qual_sat,        u_bank0)[knot];
      3:       return `RESET_RACE_ARRAY(u_qual_sat,        u_bank1)[knot];
      4:       return `RESET_RACE_ARRAY(u_qual_luma,       u_bank0)[knot];
      5:       return `RESET_RACE_ARRAY(u_qual_luma,       u_bank1)[knot];
      6:       return `RESET_RACE_ARRAY(u_grade_rotation,  u_bank0)[knot];
      7:       return `RESET_RACE_ARRAY(u_grade_rotation,  u_bank1)[knot];
      8:       return `RESET_RACE_ARRAY(u_grade_hue_gain,  u_bank0)[knot];
      9:       return `RESET_RACE_ARRAY(u_grade_hue_gain,  u_bank1)[knot];
      10:      return `RESET_RACE_ARRAY(u_grade_luma_gain, u_bank0)[knot];
      default: return `RESET_RACE_ARRAY(u_grade_luma_gain, u_bank1)[knot];
    endcase
  endfunction

  logic [31:0] expected_image [12][256];

  function automatic void snapshot_macros();
    for (int m = 0; m < 12; m++)
      for (int k = 0; k < 256; k++)
        expected_image[m][k] = macro_word(m, k);
  endfunction

  function automatic void compare_macros();
    int changed;

    changed = 0;
    for (int m = 0; m < 12; m++)
      for (int k = 0; k < 256; k++) begin
        words_compared++;
        if (macro_word(m, k) !== expected_image[m][k]) begin
          changed++;
          if (changed <= 2)
            fail($sformatf("curve %0d bank %0d knot %02h holds %08h, expected %08h", m / 2, m % 2, 8'(k),
                           macro_word(m, k), expected_image[m][k]));
        end
      end
    if (changed > 2) fail($sformatf("%0d macro words differ in all", changed));
  endfunction

  // ==========================================================================
  // Table port observation
  // ==========================================================================

  // Live bank per the host
  bit  model_live      = 1'b0;
  real last_write_time = 0.0;
  real last_queue_time = 0.0;

  always @(posedge clear_copy.pix_reset_n) model_live = 1'b0;

  function automatic void observe_macros();
    logic [5:0] read_request;
    int         written;
    int         curve;
    int         bank;

    written      = 0;
    read_request = dut.u_table_port.port_read;
    for (int m = 0; m < 12; m++) begin
      curve = m / 2;
      bank  = m % 2;
      if (macro_enable[m] !== 1'b1 && macro_enable[m] !== 1'b0) begin
        fail($sformatf("A_MEN of curve %0d bank %0d is %b at a clock edge", curve, bank, macro_enable[m]));
      end else if (macro_enable[m] === 1'b1 && macro_write[m] === 1'b1) begin
        written++;
        last_write_time = $realtime;
        if (bank == int'(model_live))
          fail($sformatf("knot %02h word %08h written into live bank %0d of curve %0d", macro_address[m],
                         macro_data[m], bank, curve));
        else if (take_entry(make_entry(ENTRY_WRITE, curve, macro_address[m], macro_data[m])))
          expected_image[m][macro_address[m]] = macro_data[m];
      end else if (macro_enable[m] === 1'b1 && macro_write[m] !== 1'b0) begin
        fail($sformatf("A_WEN of curve %0d bank %0d is %b with A_MEN high", curve, bank, macro_write[m]));
      end else if (macro_enable[m] === 1'b1 && bank != int'(model_live) && read_request[curve] !== 1'b1) begin
        note_fault(FAULT_STRAY_READ, $sformatf("knot %02h of shadow bank %0d of curve %0d read with no request",
                                               macro_address[m], bank, curve));
      end
    end
    if (written > 1) fail($sformatf("one clock edge wrote %0d macros", written));

    // Table port read requests
    if (read_request !== 6'd0) begin
      reads_executed++;
      if (!$onehot(read_request))
        fail($sformatf("read request to curve mask %06b", read_request));
      else
        void'(take_entry(make_entry(ENTRY_READ, $clog2(read_request), dut.u_table_port.port_address, 32'd0)));
    end
  endfunction

  function automatic void observe_commands();
    logic [31:0] word;

    word = dut.u_table_port.entry_word;
    if (dut.u_table_port.apply_commit === 1'b1 || dut.u_table_port.drop_commit === 1'b1)
      void'(take_entry(make_entry(ENTRY_COMMIT, 0, 0, {28'd0, word[3:0]})));
    if (dut.u_table_port.take_acknowledge === 1'b1)
      void'(take_entry(make_entry(ENTRY_ACKNOWLEDGE, 0, 0, 32'd0)));
    if (dut.u_table_port.apply_commit === 1'b1 && word[3] === 1'b1)
      model_live = ~model_live;
  endfunction

  always @(posedge pix_clk) begin
    if (monitors_on) begin
      observe_macros();
      observe_commands();
    end
  end

  always @(posedge ring_clk) begin
    if (dut.u_ring_node.write_enable === 1'b1) last_queue_time = $realtime;
  end

  // ==========================================================================
  // Read tag
  // ==========================================================================

  logic [2:0] tag_seen = 3'd0;

  always @(negedge ring_clk) begin
    if (monitors_on && dut.u_ring_node.read_tag !== tag_seen) begin
      if (dut.u_ring_node.read_tag === tag_seen + 3'd1) tag_advances++;
      else fail($sformatf("read tag moved from %0d to %b", tag_seen, dut.u_ring_node.read_tag));
      tag_seen = dut.u_ring_node.read_tag;
    end
  end

  // ==========================================================================
  // Macro setup and hold
  // ==========================================================================

  real pin_change_time    [12];
  real enable_change_time [12];
  bit  enabled_at_edge    [12];
  real macro_edge_time    = -1.0;

  initial begin
    for (int m = 0; m < 12; m++) begin
      pin_change_time[m]    = -1.0;
      enable_change_time[m] = -1.0;
      enabled_at_edge[m]    = 1'b0;
    end
  end

  // A pin that moves at the edge itself follows a register on that edge, which
  // STA covers, so only moves between edges count. The enables' window serves
  // every pin, since address and data hold (up to 0.91 ns at slow) exceeds the
  // modelled skew.
  function automatic void pin_moved(input int index, input bit enable_pin);
    real since;

    pin_change_time[index] = $realtime;
    if (enable_pin) enable_change_time[index] = $realtime;
    since = $realtime - macro_edge_time;
    if (monitors_on && since > 0.0 && since < SRAM_HOLD && (enabled_at_edge[index] || enable_pin))
      note_fault(FAULT_HOLD, $sformatf("%s of curve %0d bank %0d moved %0.3f ns after the clock edge",
                                       enable_pin ? "A_MEN" : "a pin", index / 2, index % 2, since));
  endfunction

  for (genvar m = 0; m < 12; m++) begin : gen_timing
    always @(macro_enable[m]) pin_moved(m, 1'b1);
    always @(macro_write[m] or macro_address[m] or macro_data[m]) pin_moved(m, 1'b0);
  end

  always @(posedge pix_clk) begin
    macro_edge_time = $realtime;
    for (int m = 0; m < 12; m++) begin
      enabled_at_edge[m] = macro_enable[m] === 1'b1;
      if (monitors_on && (enabled_at_edge[m] || $realtime - enable_change_time[m] < SRAM_SETUP)) begin
        edges_timed++;
        if (pin_change_time[m] < $realtime && $realtime - pin_change_time[m] < SRAM_SETUP)
          note_fault(FAULT_SETUP, $sformatf("a pin of curve %0d bank %0d moved %0.3f ns before the clock edge",
                                            m / 2, m % 2, $realtime - pin_change_time[m]));
      end
    end
  end

  // ==========================================================================
  // Video
  // ==========================================================================

  bit          video_on    = 1'b0;
  int          video_count = 0;
  logic [31:0] video_state = 32'h5a17_c0de;

  always @(negedge pix_clk) begin
    if (video_on) begin
      video_state   = video_state ^ (video_state << 13);
      video_state   = video_state ^ (video_state >> 17);
      video_state   = video_state ^ (video_state << 5);
      s_axis_tvalid = (video_count % VIDEO_CYCLE) < VIDEO_WIDTH;
      s_axis_tuser  = (video_count % VIDEO_CYCLE) == 0;
      s_axis_tlast  = (video_count % VIDEO_CYCLE) == VIDEO_WIDTH - 1;
      s_axis_tdata  = video_state & 32'h3fff_ffff;
      video_count++;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tuser  = 1'b0;
      s_axis_tlast  = 1'b0;
    end
  end

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  logic [7:0] frame_bytes       [FRAME_MAX];
  int         frame_length      = 0;
  logic [7:0] rx_current        [FRAME_MAX];
  int         rx_current_length = 0;
  logic [7:0] rx_bytes          [FRAME_MAX];
  int         rx_length         = 0;
  int         rx_count          = 0;

  function automatic void frame_begin(input logic [7:0] command, input logic [7:0] target,
                                      input logic [7:0] operand);
    frame_bytes[0] = 8'h00;
    frame_bytes[1] = command;
    frame_bytes[2] = target;
    frame_bytes[3] = operand;
    frame_length   = 4;
  endfunction

  function automatic void frame_byte(input logic [7:0] value);
    frame_bytes[frame_length] = value;
    frame_length++;
  endfunction

  function automatic void frame_word(input logic [31:0] word);
    for (int i = 3; i >= 0; i--) frame_byte(word[8*i+:8]);
  endfunction

  function automatic void build_reg_write(input logic [7:0] register, input logic [7:0] data);
    frame_begin(COMMAND_REG_WRITE, register, data);
    frame_byte(8'h00);
  endfunction

  function automatic void build_table_write(input int curve, input int start, input int count,
                                            input logic [31:0] first, input logic [31:0] second);
    frame_begin(COMMAND_TABLE_WRITE, 8'(curve), 8'(start));
    frame_word(first);
    if (count > 1) frame_word(second);
    frame_byte(8'h00);
  endfunction

  // Counting pads, 0xee placeholders
  function automatic void build_table_read(input int curve, input int knot);
    frame_begin(COMMAND_TABLE_READ, 8'(curve), 8'(knot));
    for (int i = 0; i < 12; i++) frame_byte(8'h30 + 8'(i));
    for (int i = 0; i < 4; i++) frame_byte(8'hee);
    frame_byte(8'h00);
  endfunction

  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      if (rx_current_length < FRAME_MAX) rx_current[rx_current_length] = ring_out_data;
      rx_current_length++;
    end else if (rx_current_length > 0) begin
      for (int i = 0; i < FRAME_MAX; i++) rx_bytes[i] = rx_current[i];
      rx_length = rx_current_length;
      rx_current_length = 0;
      rx_count++;
    end
  end

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic pix_cycles(input int count);
    repeat (count) @(negedge pix_clk);
  endtask

  // Built frame from this negedge
  task automatic ring_drive_now();
    for (int i = 0; i < frame_length; i++) begin
      ring_in_frame = 1'b1;
      ring_in_data  = frame_bytes[i];
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  task automatic ring_exchange(output bit returned);
    int count;

    @(negedge ring_clk);
    while (ring_out_frame === 1'b1 || rx_current_length > 0) @(negedge ring_clk);
    count = rx_count;
    ring_drive_now();
    ring_cycles(6);
    returned = rx_count == count + 1 && rx_length == frame_length;
  endtask

  task automatic ring_command(input string what, output bit ok);
    ring_exchange(ok);
    if (ok && rx_bytes[rx_length - 1] !== STATUS_DONE) ok = 1'b0;
    if (!ok) $display("NOTE %0.3f ns %s did not return done: %0d bytes back, status %02h", $realtime, what,
                      rx_length, rx_bytes[rx_length - 1]);
  endtask

  task automatic drain(output bit ok);
    int quiet;
    int waited;

    quiet  = 0;
    waited = 0;
    while (quiet < QUIET_CYCLES && waited < DRAIN_LIMIT) begin
      @(negedge pix_clk);
      waited++;
      if (dut.u_table_port.empty === 1'b1) quiet++;
      else quiet = 0;
    end
    ok = quiet >= QUIET_CYCLES;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  int  queue_delay = 0;
  int  write_edges = 0;
  bit  calibrated  = 1'b0;

  function automatic void open_case(input string title);
    case_number++;
    case_title      = title;
    case_errors     = 0;
    expected_count  = 0;
    executed_count  = 0;
    fault_count     = '{0, 0, 0};
    case_tag_start  = tag_advances;
    case_read_start = reads_executed;
    snapshot_macros();
    case_open       = 1'b1;
  endfunction

  function automatic void close_case();
    for (int kind = 0; kind < 3; kind++)
      if (fault_count[kind] > 0)
        fail($sformatf("%s: %0d, first at %s", fault_name(kind), fault_count[kind], fault_first[kind]));
    compare_macros();
    if (tag_advances - case_tag_start != reads_executed - case_read_start)
      fail($sformatf("read tag advanced %0d times for %0d reads executed", tag_advances - case_tag_start,
                     reads_executed - case_read_start));
    case_open = 1'b0;
    cases_run++;
    if (case_errors > 0) begin
      cases_failed++;
      $display("CASE %0d %s : FAIL, %0d errors, %0d of %0d entries executed", case_number, case_title,
               case_errors, executed_count, expected_count);
      for (int i = 0; i < case_errors && i < MESSAGE_LIMIT; i++) $display("    %s", case_messages[i]);
    end
  endfunction

  function automatic void case_unrun(input string title, input string reason);
    case_open = 1'b0;
    cases_unrun++;
    errors++;
    $display("CASE %0d %s : FAIL, could not run: %s", case_number, title, reason);
  endfunction

  function automatic void note_straddle(input real clear_time, input real next_edge);
    if (next_edge - clear_time < TREE_SKEW) straddles++;
  endfunction

  function automatic string frame_name(input int kind);
    case (kind)
      FRAME_TABLE_WRITE: return "table_write";
      FRAME_TABLE_READ:  return "table_read";
      FRAME_COMMIT:      return "commit";
      default:           return "acknowledge";
    endcase
  endfunction

  // Frame of one sweep and its entries
  function automatic void build_ring_frame(input int kind, input int number);
    logic [31:0] first;
    logic [31:0] second;

    first  = {8'hAA, 8'hBB, 8'(number), 8'hDD};
    second = {8'h11, 8'h22, 8'(number), 8'h44};
    case (kind)
      FRAME_TABLE_WRITE: begin
        build_table_write(WRITE_CURVE, WRITE_KNOT, 2, first, second);
        expect_entry(make_entry(ENTRY_WRITE, WRITE_CURVE, WRITE_KNOT, first));
        expect_entry(make_entry(ENTRY_WRITE, WRITE_CURVE, WRITE_KNOT + 1, second));
      end
      FRAME_TABLE_READ: begin
        build_table_read(READ_CURVE, READ_KNOT);
        expect_entry(make_entry(ENTRY_READ, READ_CURVE, READ_KNOT, 32'd0));
      end
      FRAME_COMMIT: begin
        build_reg_write(REG_COMMIT, COMMIT_SWAP);
        expect_entry(make_entry(ENTRY_COMMIT, 0, 0, {28'd0, COMMIT_SWAP[0], COMMIT_CONTROL[2:0]}));
      end
      default: begin
        build_reg_write(REG_CLEAR, CLEAR_ACKNOWLEDGE);
        expect_entry(make_entry(ENTRY_ACKNOWLEDGE, 0, 0, 32'd0));
      end
    endcase
  endfunction

  // A read of the probe knot must come back done with the shadow word. A tag
  // shared with an earlier read would bring that read's word instead.
  task automatic probe_read(input string title);
    logic [31:0] word;
    bit          returned;
    bit          ok;

    drain(ok);
    if (!ok) begin
      case_unrun(title, "the command FIFO did not drain");
      return;
    end
    open_case(title);
    build_table_read(PROBE_CURVE, PROBE_KNOT);
    expect_entry(make_entry(ENTRY_READ, PROBE_CURVE, PROBE_KNOT, 32'd0));
    word = macro_word(2 * PROBE_CURVE + int'(!model_live), PROBE_KNOT);
    ring_exchange(returned);
    probes_checked++;
    if (!returned)
      fail("the probe read did not come back");
    else if (rx_bytes[TABLE_READ_LENGTH - 1] !== STATUS_DONE
             || {rx_bytes[READ_WORD_FIRST], rx_bytes[READ_WORD_FIRST + 1], rx_bytes[READ_WORD_FIRST + 2],
                 rx_bytes[READ_WORD_FIRST + 3]} !== word)
      fail($sformatf("the probe read returned status %02h word %02h%02h%02h%02h, expected done and %08h",
                     rx_bytes[TABLE_READ_LENGTH - 1], rx_bytes[READ_WORD_FIRST], rx_bytes[READ_WORD_FIRST + 1],
                     rx_bytes[READ_WORD_FIRST + 2], rx_bytes[READ_WORD_FIRST + 3], word));
    drain(ok);
    if (!ok) fail("the command FIFO did not drain");
    close_case();
  endtask

  // --------------------------------------------------------------------------
  // Ring reset during a frame
  // --------------------------------------------------------------------------

  // Edge j is the j-th ring_clk rising edge after the frame's first byte is
  // put on the ring.
  task automatic ring_case(input int kind, input int group, input int edge_index, input real offset);
    string title;
    bit    ok;
    real   start;
    real   fall;

    title = $sformatf("ring %s %s edge %0d %0.2f ns", frame_name(kind), group_name(group), edge_index, offset);

    // Prelude
    if (kind == FRAME_COMMIT) begin
      build_reg_write(REG_CONTROL, COMMIT_CONTROL);
      ring_command("CONTROL write", ok);
      if (!ok) begin
        case_unrun(title, "CONTROL was not written");
        return;
      end
    end
    drain(ok);
    if (!ok) begin
      case_unrun(title, "the command FIFO did not drain before the frame");
      return;
    end

    // Frame and reset
    open_case(title);
    build_ring_frame(kind, case_number);
    ring_group        = group;
    ring_group_forced = 1'b0;
    ring_group_armed  = 1'b1;
    @(negedge ring_clk);
    start = $realtime;
    fall  = start + RING_PERIOD / 2.0 + edge_index * RING_PERIOD + offset;
    fork
      ring_drive_now();
      begin
        #(fall - $realtime);
        ring_rst_n = 1'b0;
        #(RESET_HOLD);
        ring_rst_n = 1'b1;
      end
    join

    // Release
    wait (clear_copy.ring_reset_n === 1'b1);
    ring_cycles(2);
    ring_group_armed = 1'b0;
    if (!ring_group_forced) begin
      case_unrun(title, "the ring clear did not fall");
      return;
    end
    release_group(group);
    note_straddle(ring_clear_time, ring_edge_after(ring_clear_time));
    ring_cycles(8);

    // Outcome
    drain(ok);
    if (!ok) fail("the command FIFO did not drain after the reset");
    close_case();
    if (kind == FRAME_TABLE_READ) probe_read({title, ", probe read"});
  endtask

  // --------------------------------------------------------------------------
  // Pixel reset during a table write
  // --------------------------------------------------------------------------

  // Live bank 1 and the reset flag clear, so that a commit is applied and
  // every bank select in the tiles differs from its reset value.
  task automatic pixel_prelude(output bit ok);
    int waited;

    build_reg_write(REG_CLEAR, CLEAR_ACKNOWLEDGE);
    ring_command("reset acknowledge", ok);
    if (!ok) return;
    if (!model_live) begin
      build_reg_write(REG_COMMIT, COMMIT_SWAP);
      ring_command("commit", ok);
      if (!ok) return;
    end
    waited = 0;
    while (!model_live && waited < DRAIN_LIMIT) begin
      @(negedge pix_clk);
      waited++;
    end
    drain(ok);
    ok = ok && model_live;
  endtask

  // Edge j is the j-th pix_clk rising edge after the ring edge that queues
  // the knot, edge 0 the one before it.
  task automatic pixel_case(input int group, input int edge_index, input real offset);
    string       title;
    bit          ok;
    int          curve;
    int          knot;
    logic [31:0] word;
    real         start;
    real         fall;

    title = $sformatf("pixel table_write %s edge %0d %0.2f ns", group_name(group), edge_index, offset);
    pixel_prelude(ok);
    if (!ok) begin
      case_unrun(title, "live bank 1 was not reached");
      return;
    end

    // Frame and reset
    open_case(title);
    curve = case_number % 6;
    knot  = 8'h10 + edge_index;
    word  = {8'h5E, 8'(case_number), 8'hA1, 8'(edge_index)};
    build_table_write(curve, knot, 1, word, 32'd0);
    expect_entry(make_entry(ENTRY_WRITE, curve, knot, word));
    pix_group        = group;
    pix_group_forced = 1'b0;
    pix_group_armed  = 1'b1;
    @(negedge ring_clk);
    start = $realtime;
    fall  = pix_edge_after(start + queue_delay) + (edge_index - 1) * PIX_PERIOD + offset;
    fork
      ring_drive_now();
      begin
        #(fall - $realtime);
        pix_rst_n = 1'b0;
        #(RESET_HOLD);
        pix_rst_n = 1'b1;
      end
    join

    // Release
    wait (clear_copy.pix_reset_n === 1'b1);
    pix_cycles(4);
    pix_group_armed = 1'b0;
    if (!pix_group_forced) begin
      case_unrun(title, "the pixel clear did not fall");
      return;
    end
    release_group(group);
    note_straddle(pix_clear_time, pix_edge_after(pix_clear_time));
    ring_cycles(4);

    // Outcome
    drain(ok);
    if (!ok) fail("the command FIFO did not drain after the reset");
    close_case();
  endtask

  // Queue and write edges, no reset
  task automatic calibrate();
    bit  ok;
    real start;
    real first_edge;

    pixel_prelude(ok);
    if (!ok) begin
      case_unrun("calibration", "live bank 1 was not reached");
      return;
    end
    open_case("calibration without reset");
    build_table_write(CALIBRATION_CURVE, CALIBRATION_KNOT, 1, CALIBRATION_WORD, 32'd0);
    expect_entry(make_entry(ENTRY_WRITE, CALIBRATION_CURVE, CALIBRATION_KNOT, CALIBRATION_WORD));
    last_queue_time = -1.0;
    last_write_time = -1.0;
    @(negedge ring_clk);
    start = $realtime;
    ring_drive_now();
    ring_cycles(6);
    drain(ok);
    if (!ok) fail("the command FIFO did not drain");
    if (executed_count != 1 || last_queue_time < start || last_write_time < last_queue_time) begin
      fail("the write was not queued and executed");
    end else begin
      queue_delay = int'(last_queue_time - start);
      first_edge  = pix_edge_after(last_queue_time);
      write_edges = int'((last_write_time - first_edge) / PIX_PERIOD) + 1;
      calibrated  = 1'b1;
      $display("FIGURE queue_edge_after_frame_start_ns %0d", queue_delay);
      $display("FIGURE pixel_edges_from_queue_to_write %0d", write_edges);
    end
    close_case();
  endtask

  // --------------------------------------------------------------------------
  // Setup
  // --------------------------------------------------------------------------

  task automatic power_up();
    pix_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(12);
    pix_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(8);
    pix_cycles(4);
  endtask

  // Known words in both banks
  task automatic load_knots(output bit ok);
    bit step_ok;

    build_reg_write(REG_CLEAR, CLEAR_ACKNOWLEDGE);
    ring_command("reset acknowledge", ok);
    for (int bank_pass = 0; bank_pass < 2; bank_pass++) begin
      build_table_write(READ_CURVE, READ_KNOT, 1, READ_WORD + bank_pass, 32'd0);
      ring_command("read knot write", step_ok);
      ok &= step_ok;
      build_table_write(PROBE_CURVE, PROBE_KNOT, 1, PROBE_WORD + bank_pass, 32'd0);
      ring_command("probe knot write", step_ok);
      ok &= step_ok;
      build_reg_write(REG_COMMIT, COMMIT_SWAP);
      ring_command("commit", step_ok);
      ok &= step_ok;
      drain(step_ok);
      ok &= step_ok;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int sweep_run;
  int sweep_failed;
  int sweep_unrun;

  function automatic void sweep_begin();
    sweep_run    = cases_run;
    sweep_failed = cases_failed;
    sweep_unrun  = cases_unrun;
  endfunction

  function automatic void sweep_end(input string name);
    $display("SWEEP %-20s %4d cases, %3d failed, %0d could not run", name, cases_run - sweep_run,
             cases_failed - sweep_failed, cases_unrun - sweep_unrun);
  endfunction

  int ring_groups  [3] = '{GROUP_TARGET_OPERAND, GROUP_COMMAND_INDEX, GROUP_DATA_CONTROL};
  int pixel_groups [2] = '{GROUP_LIVE_BANK, GROUP_PORT_WRITE};

  initial begin
    bit ok;
    int last_edge;

    power_up();
    tag_seen    = dut.u_ring_node.read_tag;
    monitors_on = 1'b1;
    video_on    = 1'b1;
    pix_cycles(2 * VIDEO_CYCLE);
    load_knots(ok);
    if (!ok) case_unrun("setup", "the read and probe knots were not loaded");

    // Ring reset in each cycle of each frame
    for (int kind = FRAME_TABLE_WRITE; kind <= FRAME_ACKNOWLEDGE; kind++) begin
      build_ring_frame(kind, 0);
      last_edge = frame_length + 2;
      sweep_begin();
      for (int j = 0; j <= last_edge; j++) begin
        ring_case(kind, ring_groups[0], j, RING_MIDDLE);
        for (int g = 0; g < 3; g++) ring_case(kind, ring_groups[g], j, NEAR_EDGE);
      end
      sweep_end({"ring ", frame_name(kind)});
    end

    // Pixel reset in each cycle of a write's execution
    calibrate();
    if (calibrated) begin
      sweep_begin();
      for (int j = 0; j <= write_edges + 1; j++) begin
        pixel_case(pixel_groups[0], j, PIX_MIDDLE);
        for (int g = 0; g < 2; g++) pixel_case(pixel_groups[g], j, NEAR_EDGE);
      end
      sweep_end("pixel table_write");
    end else begin
      case_unrun("pixel sweep", "no calibration");
    end

    // Figures and verdict
    $display("FIGURE cases_run %0d", cases_run);
    $display("FIGURE cases_failed %0d", cases_failed);
    $display("FIGURE cases_could_not_run %0d", cases_unrun);
    $display("FIGURE clear_within_skew_before_edge %0d", straddles);
    $display("FIGURE entries_checked %0d", entries_checked);
    $display("FIGURE macro_words_compared %0d", words_compared);
    $display("FIGURE macro_edges_timed %0d", edges_timed);
    $display("FIGURE read_tag_advances %0d", tag_advances);
    $display("FIGURE probe_reads %0d", probes_checked);
    $display("FIGURE simulated_us %0.1f", $realtime / 1000.0);
    if (cases_run == 0 || entries_checked == 0 || words_compared == 0 || edges_timed == 0 || probes_checked == 0)
      $display("RESET RACE FAIL nothing was checked");
    else if (errors == 0 && cases_failed == 0 && cases_unrun == 0)
      $display("RESET RACE PASS");
    else
      $display("RESET RACE FAIL");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FIGURE cases_run %0d", cases_run);
    $display("RESET RACE FAIL watchdog at %0.1f us", $realtime / 1000.0);
    $finish;
  end

endmodule
