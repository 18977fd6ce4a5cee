// ============================================================================
// sarez_scc_tb.sv : top-level testbench of the color corrector
// ============================================================================

`timescale 1ns/1ps

module sarez_scc_tb;
  import sarez_scc_tb_pkg::*;

  // ==========================================================================
  // Clocks, ports and the design
  // ==========================================================================

  localparam real RING_PERIOD = 40.0;
  localparam real RING_START  = 13.1;
  localparam real RESET_MIN   = 8.0 * RING_PERIOD + 1.0;

  real         pix_period     = 6.734;

  logic        pix_clk        = 1'b0;
  logic        ring_clk       = 1'b0;
  logic        pix_rst_n      = 1'b1;
  logic        ring_rst_n     = 1'b1;

  logic        s_axis_tvalid  = 1'b0;
  logic [31:0] s_axis_tdata   = 32'h0;
  logic        s_axis_tuser   = 1'b0;
  logic        s_axis_tlast   = 1'b0;
  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;

  logic [7:0]  ring_in_data   = 8'h00;
  logic        ring_in_frame  = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [5:0]  scan_out;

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

  initial begin
    void'($value$plusargs("period_ns=%f", pix_period));
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    #(RING_START);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Run bookkeeping
  // ==========================================================================

  string       test_name       = "workload";
  bit          test_go         = 1'b0;
  bit          test_done       = 1'b0;
  logic [31:0] seed            = 32'd1;
  real         watchdog_ns     = 2.0e6;
  int          errors          = 0;
  int          errors_printed  = 0;
  bit          monitors_armed  = 1'b0;
  string       check_name      = "setup";
  int          check_errors    = 0;
  logic [31:0] random_state    = 32'h1234_5678;

  function automatic void fail(input string message);
    errors++;
    if (errors_printed < 40) begin
      $display("ERROR %0.1f ns [%s] %s", $realtime, check_name, message);
      errors_printed++;
    end
  endfunction

  function automatic void begin_check(input string name);
    check_name   = name;
    check_errors = errors;
  endfunction

  function automatic void end_check(input string detail);
    if (errors == check_errors) $display("CHECK %s : ok, %s", check_name, detail);
    else $display("CHECK %s : FAIL, %0d errors, %s", check_name, errors - check_errors, detail);
    check_name = "between checks";
  endfunction

  function automatic int urand(input int low, input int high);
    return random_range(random_state, low, high);
  endfunction

  task automatic pix_cycles(input int count);
    repeat (count) @(negedge pix_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // ==========================================================================
  // Pixel-side model
  // ==========================================================================

  localparam logic [1:0] ENTRY_WRITE  = 2'd0;
  localparam logic [1:0] ENTRY_READ   = 2'd1;
  localparam logic [1:0] ENTRY_COMMIT = 2'd2;
  localparam logic [1:0] ENTRY_ACK    = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  curve;
    logic [7:0]  knot;
    logic [31:0] word;
    logic [2:0]  control;
    logic        swap;
    logic [15:0] read_id;
  } entry_t;

  logic [31:0] bank_word  [2][6][256];
  bit          bank_known [2][6][256];
  bit          live_bank         = 1'b0;
  logic [2:0]  pixel_control     = CONTROL_BYPASS;
  bit          reset_flag        = 1'b1;
  entry_t      pending [$];
  int          pix_reset_count   = 0;
  int          commits_applied   = 0;

  logic [31:0] read_value       [int];
  bit          read_value_known [int];
  bit          read_executed    [int];
  int          next_read_id     = 0;

  real         recent_time [$];
  int          recent_key  [$];

  logic [2:0]  ring_control      = CONTROL_BYPASS;
  bit          overflow_flag     = 1'b0;
  int          ring_reset_count  = 0;
  int          commit_guard      = 0;

  logic [31:0] target_set   [6][256];
  bit          knot_needed  [6][256];

  initial begin
    for (int b = 0; b < 2; b++)
      for (int c = 0; c < 6; c++)
        for (int k = 0; k < 256; k++) begin
          bank_word[b][c][k]  = 32'h0;
          bank_known[b][c][k] = 1'b0;
        end
    for (int c = 0; c < 6; c++)
      for (int k = 0; k < 256; k++) begin
        target_set[c][k]  = neutral_word(c);
        knot_needed[c][k] = 1'b1;
      end
  end

  function automatic void forget_knot(input int curve, input int knot);
    bank_known[0][curve][knot] = 1'b0;
    bank_known[1][curve][knot] = 1'b0;
  endfunction

  function automatic void model_set_knot(input int bank, input int curve, input int knot, input logic [31:0] word);
    bank_word[bank][curve][knot]  = word;
    bank_known[bank][curve][knot] = 1'b1;
  endfunction

  function automatic bit model_commit_waiting();
    foreach (pending[i]) if (pending[i].kind == ENTRY_COMMIT) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void model_drain();
    entry_t entry;
    int     shadow;

    while (pending.size() > 0) begin
      entry = pending[0];
      if (entry.kind == ENTRY_COMMIT && !reset_flag) break;
      void'(pending.pop_front());
      shadow = live_bank ? 0 : 1;
      case (entry.kind)
        ENTRY_WRITE: begin
          model_set_knot(shadow, int'(entry.curve), int'(entry.knot), entry.word);
          recent_time.push_back($realtime);
          recent_key.push_back(int'(entry.curve) * 256 + int'(entry.knot));
          if (recent_time.size() > 64) begin
            void'(recent_time.pop_front());
            void'(recent_key.pop_front());
          end
        end
        ENTRY_READ: begin
          read_value[int'(entry.read_id)]       = bank_word[shadow][entry.curve][entry.knot];
          read_value_known[int'(entry.read_id)] = bank_known[shadow][entry.curve][entry.knot];
          read_executed[int'(entry.read_id)]    = 1'b1;
        end
        ENTRY_ACK: reset_flag = 1'b0;
        default: ;
      endcase
    end
  endfunction

  function automatic void model_push(input entry_t entry);
    pending.push_back(entry);
    model_drain();
  endfunction

  function automatic void model_start_of_frame();
    entry_t entry;

    model_drain();
    if (pending.size() > 0 && pending[0].kind == ENTRY_COMMIT) begin
      entry = pending.pop_front();
      pixel_control = entry.control;
      if (entry.swap) live_bank = ~live_bank;
      commits_applied++;
      model_drain();
    end
  endfunction

  // Forget the knots of writes queued shortly before a pixel reset, since
  // the reset may flush them.
  function automatic void model_pixel_reset();
    foreach (pending[i])
      if (pending[i].kind == ENTRY_WRITE) forget_knot(int'(pending[i].curve), int'(pending[i].knot));
    pending.delete();
    foreach (recent_time[i])
      if ($realtime - recent_time[i] < 300.0) forget_knot(recent_key[i] / 256, recent_key[i] % 256);
    recent_time.delete();
    recent_key.delete();
    live_bank     = 1'b0;
    pixel_control = CONTROL_BYPASS;
    reset_flag    = 1'b1;
    pix_reset_count++;
  endfunction

  function automatic bit bank_complete(input int bank);
    for (int c = 0; c < 6; c++)
      for (int k = 0; k < 256; k++)
        if (!bank_known[bank][c][k]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] model_output(input logic [31:0] pixel, output bit known);
    analysis_t   analysis;
    logic [31:0] words [6];
    logic [15:0] position;
    logic [15:0] key;
    int          bank;

    known = 1'b1;
    if (pixel_control[0]) return {2'b00, pixel[29:0]};
    analysis = analyze(pixel);
    bank     = live_bank ? 1 : 0;
    for (int c = 0; c < 6; c++) begin
      position = curve_position(analysis, c);
      words[c] = bank_word[bank][c][position[15:8]];
    end
    for (int c = 0; c < 3; c++) begin
      position = curve_position(analysis, c);
      if (!bank_known[bank][c][position[15:8]]) known = 1'b0;
    end
    key = key_product(interpolate(words[0], analysis.position_hue[7:0], KIND_QUALIFIER),
                      interpolate(words[1], analysis.position_sat[7:0], KIND_QUALIFIER),
                      interpolate(words[2], analysis.position_luma[7:0], KIND_QUALIFIER));
    if (pixel_control[2]) key = 16'hffff - key;
    if (!pixel_control[1] && key != 16'h0000)
      for (int c = 3; c < 6; c++) begin
        position = curve_position(analysis, c);
        if (!bank_known[bank][c][position[15:8]]) known = 1'b0;
      end
    return reference_output(pixel, pixel_control, words);
  endfunction

  // Internal resets as the specification times them: each asserts at the
  // third rising edge of its domain's clock after the port falls and releases
  // at the third after it rises. The edge monitors shift the ports in. Both
  // start released, since the outputs are not defined before the power-up
  // pulse reaches its third edge.
  logic [2:0]  pix_reset_samples  = 3'b111;
  logic [2:0]  ring_reset_samples = 3'b111;
  bit          pix_in_reset       = 1'b0;
  bit          ring_in_reset      = 1'b0;
  real         pix_reset_asserted = 0.0;
  int          ring_release_edge  = 0;
  real         pix_edge_time      = -1.0;
  real         ring_edge_time     = -1.0;
  real         pix_reset_moved    = -1.0;
  real         ring_reset_moved   = -1.0;

  // Fail a port that moves in the time step of a rising edge of its clock,
  // since the edge count of its reset would then depend on the scheduler.
  always @(pix_rst_n) begin
    pix_reset_moved = $realtime;
    if (pix_reset_moved == pix_edge_time) fail("bench error: pix_rst_n moved on a rising edge of pix_clk");
  end

  always @(ring_rst_n) begin
    ring_reset_moved = $realtime;
    if (ring_reset_moved == ring_edge_time) fail("bench error: ring_rst_n moved on a rising edge of ring_clk");
  end

  always @(negedge pix_rst_n) model_pixel_reset();

  always @(negedge ring_rst_n) begin
    ring_control  = CONTROL_BYPASS;
    overflow_flag = 1'b0;
    ring_reset_count++;
  end

  // ==========================================================================
  // Video scoreboard
  // ==========================================================================

  typedef struct packed {
    logic [31:0] data;
    logic [31:0] source;
    logic [31:0] cycle;
    logic        user;
    logic        last;
    logic        check;
    logic        optional;
    logic        stretch;
  } expect_t;

  expect_t     expect_q [$];
  expect_t     drive_record;
  bit          drive_record_valid  = 1'b0;
  int          pix_edges           = 0;
  int          pix_release_edges   = 0;
  logic [31:0] last_output         = 32'h0;
  int          latency_min         = 1 << 30;
  int          latency_max         = 0;
  int          pixels_in           = 0;
  int          pixels_out          = 0;
  int          pixels_checked      = 0;
  int          optional_dropped    = 0;
  int          frames_sent         = 0;
  int          stretch_count       = 0;
  int          stretch_first       = -1;
  int          stretch_last        = -1;
  bit          capture_on          = 1'b0;
  logic [31:0] capture_q [$];
  bit          video_garbage       = 1'b0;
  logic [31:0] video_state         = 32'h0bad_cafe;
  int          reference_differs   = 0;
  int          reads_compared      = 0;

  always @(posedge pix_rst_n) pix_release_edges = pix_edges;

  // Mark pixels at the first three edges after the release as optional. The
  // internal reset drops them until it releases at the third (Sarez-SCC
  // interface specification, section 2.2), and first_pixel_after_pixel_reset
  // counts them. From the fourth edge on they must appear.
  always @(posedge pix_clk) begin
    expect_t entry;

    pix_edges     = pix_edges + 1;
    pix_edge_time = $realtime;
    if (pix_edge_time == pix_reset_moved) fail("bench error: pix_rst_n moved on a rising edge of pix_clk");
    if (s_axis_tvalid && drive_record_valid && pix_rst_n) begin
      entry          = drive_record;
      entry.cycle    = 32'(pix_edges);
      entry.optional = (pix_edges - pix_release_edges) <= 3;
      expect_q.push_back(entry);
      pixels_in++;
    end

    // internal reset, clearing the pixels in flight
    pix_reset_samples = {pix_reset_samples[1:0], pix_rst_n};
    if (!pix_in_reset && !pix_reset_samples[2]) begin
      pix_reset_asserted = $realtime;
      expect_q.delete();
    end
    pix_in_reset = !pix_reset_samples[2];
  end

  always @(negedge pix_clk) begin
    expect_t entry;
    int      latency;

    if (!monitors_armed) begin
      last_output = m_axis_tdata;
    end else if (pix_in_reset) begin
      if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0 || m_axis_tdata !== 32'h0)
        fail($sformatf("video outputs are not 0 during pixel reset: tvalid %b tuser %b tlast %b tdata %h",
                       m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata));
      last_output = 32'h0;
    end else begin
      if (m_axis_tdata[31:30] !== 2'b00) fail($sformatf("m_axis_tdata bits 31:30 are %b", m_axis_tdata[31:30]));
      if (m_axis_tvalid === 1'b1) begin
        while (expect_q.size() > 0 && expect_q[0].optional && expect_q[0].data != m_axis_tdata) begin
          void'(expect_q.pop_front());
          optional_dropped++;
        end
        if (expect_q.size() == 0) begin
          fail($sformatf("output pixel %h with no input pixel to match", m_axis_tdata));
        end else begin
          entry   = expect_q.pop_front();
          latency = pix_edges + 1 - int'(entry.cycle);
          pixels_out++;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (latency != LATENCY)
            fail($sformatf("pixel %h left after %0d cycles, expected %0d", entry.source, latency, LATENCY));
          if (entry.check) begin
            pixels_checked++;
            if (m_axis_tdata !== entry.data)
              fail($sformatf("pixel %h gave %h, expected %h (control %b, live bank %0d)",
                             entry.source, m_axis_tdata, entry.data, pixel_control, live_bank));
          end
          if (m_axis_tuser !== entry.user || m_axis_tlast !== entry.last)
            fail($sformatf("pixel %h gave tuser %b tlast %b, expected %b %b",
                           entry.source, m_axis_tuser, m_axis_tlast, entry.user, entry.last));
          if (entry.stretch) begin
            stretch_count++;
            if (stretch_first < 0) stretch_first = pix_edges;
            stretch_last = pix_edges;
          end
          if (capture_on) capture_q.push_back(m_axis_tdata);
        end
        last_output = m_axis_tdata;
      end else begin
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is unknown");
        if (m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0) fail("tuser or tlast high while m_axis_tvalid is low");
        if (m_axis_tdata !== last_output)
          fail($sformatf("m_axis_tdata moved from %h to %h while m_axis_tvalid was low", last_output, m_axis_tdata));
      end
    end
  end

  // ==========================================================================
  // Video driver
  // ==========================================================================

  task automatic drive_idle();
    logic [31:0] noise;

    s_axis_tvalid      = 1'b0;
    drive_record_valid = 1'b0;
    if (video_garbage) begin
      noise = next_random(video_state);
      s_axis_tdata = noise;
      s_axis_tuser = noise[7];
      s_axis_tlast = noise[9];
    end else begin
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
    end
  endtask

  task automatic video_idle(input int cycles);
    repeat (cycles) begin
      @(negedge pix_clk);
      drive_idle();
    end
  endtask

  // frame requests
  word_queue_t video_request_pixels;
  word_queue_t video_request_expected;
  int          video_request_width    = 64;
  int          video_request_hblank   = 0;
  int          video_request_vblank   = 0;
  bit          video_request_trailing = 1'b1;
  bit          video_request_stretch  = 1'b0;
  int          video_posted           = 0;
  int          video_served           = 0;
  bit          video_lock             = 1'b0;
  bit          video_playing          = 1'b0;

  bit          background_on          = 1'b0;
  int          background_width       = 16;
  int          background_lines       = 2;
  int          background_hblank      = 4;
  int          background_vblank      = 8;

  task automatic video_frame_full(input word_queue_t pixels, input word_queue_t expected, input int width,
                                  input int hblank, input int vblank, input bit trailing, input bit stretch);
    wait (video_lock == 1'b0);
    video_lock             = 1'b1;
    video_request_pixels   = pixels;
    video_request_expected = expected;
    video_request_width    = width;
    video_request_hblank   = hblank;
    video_request_vblank   = vblank;
    video_request_trailing = trailing;
    video_request_stretch  = stretch;
    video_posted++;
    wait (video_served == video_posted);
    video_lock = 1'b0;
  endtask

  task automatic video_frame(input word_queue_t pixels, input int width, input int hblank, input int vblank);
    word_queue_t none;

    video_frame_full(pixels, none, width, hblank, vblank, 1'b1, 1'b0);
  endtask

  function automatic word_queue_t scene_frame(input int width, input int lines, input int frame);
    word_queue_t pixels;

    for (int y = 0; y < lines; y++)
      for (int x = 0; x < width; x++)
        pixels.push_back(scene_pixel(x, y, frame, video_state));
    return pixels;
  endfunction

  // background frames
  task automatic background_start();
    background_on = 1'b1;
    wait (video_playing == 1'b1);
  endtask

  task automatic background_halt();
    background_on = 1'b0;
    wait (video_playing == 1'b0);
  endtask

  initial begin : video_engine
    word_queue_t pixels, expected;
    int          width, hblank, vblank, frame;
    bit          trailing, stretch, request, given, user, last;
    logic [31:0] pixel, output_word;
    bit          known;

    frame = 0;
    forever begin
      // request or background frame
      wait (video_posted != video_served || background_on);
      request = video_posted != video_served;
      if (request) begin
        pixels   = video_request_pixels;
        expected = video_request_expected;
        width    = video_request_width;
        hblank   = video_request_hblank;
        vblank   = video_request_vblank;
        trailing = video_request_trailing;
        stretch  = video_request_stretch;
      end else begin
        width    = background_width;
        pixels   = scene_frame(width, background_lines, frame);
        expected = {};
        hblank   = background_hblank;
        vblank   = background_vblank;
        trailing = 1'b1;
        stretch  = 1'b0;
        frame++;
      end
      video_playing = 1'b1;
      given = expected.size() == pixels.size();
      video_idle(vblank);

      // pixels and line blanking
      for (int i = 0; i < pixels.size(); i++) begin
        pixel = pixels[i];
        user  = i == 0;
        last  = (i % width) == width - 1 || i == pixels.size() - 1;
        @(negedge pix_clk);
        if (user) begin
          while (commit_guard != 0) begin
            drive_idle();
            @(negedge pix_clk);
          end
          model_start_of_frame();
          frames_sent++;
        end
        output_word = model_output(pixel, known);
        if (given) begin
          if (known && output_word !== expected[i]) begin
            reference_differs++;
            if (reference_differs <= 5)
              $display("NOTE reference gives %h for pixel %h, the case file %h", output_word, pixel, expected[i]);
          end
          output_word = expected[i];
          known       = 1'b1;
        end else if (!known) begin
          fail($sformatf("bench error: pixel %h reads a knot that was never loaded", pixel));
        end
        s_axis_tvalid      = 1'b1;
        s_axis_tdata       = pixel;
        s_axis_tuser       = user;
        s_axis_tlast       = last;
        drive_record       = '{data: output_word, source: pixel, cycle: 32'h0, user: user, last: last,
                               check: known, optional: 1'b0, stretch: stretch};
        drive_record_valid = 1'b1;
        if (last && i != pixels.size() - 1 && hblank > 0) video_idle(hblank);
      end

      if (trailing) video_idle(1);
      video_playing = 1'b0;
      if (request) video_served++;
    end
  end

  task automatic video_drain();
    int waited;

    waited = 0;
    while (expect_q.size() > 0 && waited < LATENCY + 40) begin
      @(negedge pix_clk);
      waited++;
    end
    pix_cycles(2);
    while (expect_q.size() > 0 && expect_q[0].optional) void'(expect_q.pop_front());
    if (expect_q.size() > 0) begin
      fail($sformatf("%0d input pixels never appeared at the output", expect_q.size()));
      expect_q.delete();
    end
  endtask

  // ==========================================================================
  // Ring driver and monitor
  // ==========================================================================

  int          ring_edges            = 0;
  bit          ring_in_history [64];
  bit          ring_align_check      = 1'b1;
  bit          ring_align_live       = 1'b0;
  int          ring_low_run          = 0;
  byte_queue_t ring_rx_frames [$];
  int          ring_rx_starts [$];
  byte_queue_t ring_rx_current;
  int          ring_rx_current_start = 0;
  int          ring_out_cycles       = 0;
  bit          ring_lock             = 1'b0;
  bit          ring_idle_random      = 1'b0;
  real         ring_drive_time       = 0.0;

  initial foreach (ring_in_history[i]) ring_in_history[i] = 1'b0;

  // The alignment check waits after the internal ring reset releases until
  // the node must have seen ring_in_frame low, since the tail of a cut frame
  // is dropped.
  always @(posedge ring_clk) begin
    ring_edges     = ring_edges + 1;
    ring_edge_time = $realtime;
    if (ring_edge_time == ring_reset_moved) fail("bench error: ring_rst_n moved on a rising edge of ring_clk");
    ring_in_history[ring_edges % 64] = ring_in_frame;
    if (ring_in_reset) begin
      ring_low_run    = 0;
      ring_align_live = 1'b0;
    end else if (ring_in_frame) begin
      if (!ring_align_live) ring_low_run = 0;
    end else begin
      ring_low_run++;
      if (ring_low_run >= 6) ring_align_live = 1'b1;
    end

    // internal reset
    ring_reset_samples = {ring_reset_samples[1:0], ring_rst_n};
    if (ring_in_reset && ring_reset_samples[2]) ring_release_edge = ring_edges;
    ring_in_reset = !ring_reset_samples[2];
  end

  always @(negedge ring_clk) begin
    if (!monitors_armed) begin
    end else if (ring_in_reset) begin
      if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00) fail("ring outputs are not 0 during ring reset");
      ring_rx_current.delete();
    end else begin
      if (ring_align_check && ring_align_live && ring_out_frame !== ring_in_history[(ring_edges + 62) % 64])
        fail($sformatf("ring_out_frame is %b, ring_in_frame two edges earlier was %b", ring_out_frame,
                       ring_in_history[(ring_edges + 62) % 64]));
      if (ring_out_frame === 1'b1) begin
        if (ring_rx_current.size() == 0) ring_rx_current_start = ring_edges;
        ring_rx_current.push_back(ring_out_data);
        ring_out_cycles++;
      end else if (ring_rx_current.size() > 0) begin
        ring_rx_frames.push_back(ring_rx_current);
        ring_rx_starts.push_back(ring_rx_current_start);
        ring_rx_current.delete();
      end
    end
  end

  task automatic ring_acquire();
    while (ring_lock) @(negedge ring_clk);
    ring_lock = 1'b1;
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  function automatic logic [7:0] ring_idle_byte();
    logic [31:0] noise;

    if (!ring_idle_random) return 8'h00;
    noise = next_random(video_state);
    return noise[7:0];
  endfunction

  // frame from the next edge
  task automatic ring_drive(input byte_queue_t frame, output int start_edge);
    @(negedge ring_clk);
    start_edge      = ring_edges;
    ring_drive_time = $realtime;
    foreach (frame[i]) begin
      ring_in_frame = 1'b1;
      ring_in_data  = frame[i];
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data  = ring_idle_byte();
  endtask

  task automatic ring_drive_now(input byte_queue_t frame);
    foreach (frame[i]) begin
      ring_in_frame = 1'b1;
      ring_in_data  = frame[i];
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data  = ring_idle_byte();
  endtask

  // frames one idle cycle apart
  task automatic ring_stream(input byte_queue_t frames [$], output byte_queue_t copies [$]);
    int starts [$];
    int start;

    ring_acquire();
    wait (ring_rst_n === 1'b1 && ring_align_live);
    ring_rx_frames.delete();
    ring_rx_starts.delete();
    foreach (frames[i]) begin
      ring_drive(frames[i], start);
      starts.push_back(start);
    end
    ring_cycles(6);
    copies = ring_rx_frames;
    if (ring_rx_frames.size() != frames.size())
      fail($sformatf("%0d frames back to back came back as %0d", frames.size(), ring_rx_frames.size()));
    else
      foreach (frames[i]) begin
        if (ring_rx_starts[i] != starts[i] + 3) fail($sformatf("frame %0d of a stream left out of step", i));
        if (ring_rx_frames[i].size() != frames[i].size()) fail($sformatf("frame %0d of a stream changed length", i));
      end
    ring_rx_frames.delete();
    ring_rx_starts.delete();
    ring_release();
  endtask

  task automatic ring_collect(input int start_edge, input int length, input int epoch,
                              output byte_queue_t rx, output bit ok);
    int waited;
    int start;

    waited = 0;
    rx     = {};
    ok     = 1'b0;
    while (ring_rx_frames.size() == 0 && waited < 10) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_reset_count != epoch || !ring_rst_n) begin
      ring_rx_frames.delete();
      ring_rx_starts.delete();
      return;
    end
    if (ring_rx_frames.size() == 0) begin
      fail("ring frame was not forwarded");
      return;
    end
    rx    = ring_rx_frames.pop_front();
    start = ring_rx_starts.pop_front();
    if (start != start_edge + 3)
      fail($sformatf("ring frame left %0d cycles after it entered, expected 3", start - start_edge));
    if (rx.size() != length) fail($sformatf("ring frame of %0d bytes came back with %0d", length, rx.size()));
    else ok = 1'b1;
  endtask

  task automatic ring_exchange(input byte_queue_t tx, output byte_queue_t rx, output bit ok);
    int start_edge;
    int epoch;

    ring_acquire();
    wait (ring_rst_n === 1'b1 && ring_align_live);
    ring_rx_frames.delete();
    ring_rx_starts.delete();
    epoch = ring_reset_count;
    ring_drive(tx, start_edge);
    ring_collect(start_edge, tx.size(), epoch, rx, ok);
    if (ring_rx_frames.size() != 0) fail("ring returned more frames than were sent");
    ring_release();
  endtask

  task automatic exchange_command(input byte_queue_t tx, output byte_queue_t rx, output logic [7:0] status,
                                  output bit ok);
    ring_exchange(tx, rx, ok);
    status = ok ? rx[rx.size() - 1] : 8'h00;
    if (ok && rx[0] !== tx[0] - 8'd1) fail($sformatf("hop count %02h came back as %02h", tx[0], rx[0]));
  endtask

  function automatic void check_unchanged(input byte_queue_t tx, input byte_queue_t rx, input int first,
                                          input int last, input string what);
    for (int i = first; i <= last && i < rx.size() && i < tx.size(); i++)
      if (rx[i] !== tx[i]) fail($sformatf("%s: byte %0d changed from %02h to %02h", what, i, tx[i], rx[i]));
  endfunction

  // ==========================================================================
  // Host commands
  // ==========================================================================

  task automatic do_reg_write(input logic [7:0] register, input logic [7:0] data, output logic [7:0] status);
    byte_queue_t tx, rx;
    bit          ok;
    int          epoch;
    entry_t      entry;

    tx    = frame_reg_write(register, data);
    epoch = pix_reset_count;
    exchange_command(tx, rx, status, ok);
    if (!ok) return;
    check_unchanged(tx, rx, 1, 3, "register write");
    if (status == STATUS_DONE) begin
      entry = '0;
      case (register)
        REG_CONTROL: ring_control = data[2:0];
        REG_COMMIT: begin
          entry.kind    = ENTRY_COMMIT;
          entry.control = ring_control;
          entry.swap    = data[0];
          if (epoch == pix_reset_count && pix_rst_n) model_push(entry);
        end
        REG_CLEAR: begin
          entry.kind = ENTRY_ACK;
          if (data[2] && epoch == pix_reset_count && pix_rst_n) model_push(entry);
          if (data[3]) overflow_flag = 1'b0;
        end
        default: ;
      endcase
    end else if (status == STATUS_FULL) begin
      overflow_flag = 1'b1;
    end
  endtask

  task automatic do_reg_read(input logic [7:0] register, output logic [7:0] value, output logic [7:0] status);
    byte_queue_t tx, rx;
    bit          ok;

    tx = frame_reg_read(register);
    exchange_command(tx, rx, status, ok);
    value = ok ? rx[3] : 8'h00;
    if (ok) check_unchanged(tx, rx, 1, 2, "register read");
  endtask

  // Hold the next start of frame back while the commit crosses, so that the
  // model knows which frame takes it.
  task automatic do_commit(input bit swap, output logic [7:0] status);
    commit_guard++;
    pix_cycles(24);
    do_reg_write(REG_COMMIT, {7'b0, swap}, status);
    #(400.0);
    commit_guard--;
  endtask

  task automatic do_table_write(input int curve, input int start, input word_queue_t words,
                                     input int accepted, output logic [7:0] status);
    byte_queue_t tx, rx;
    bit          ok;
    int          epoch;
    entry_t      entry;
    int          count;

    tx    = frame_table_write(curve, start, words);
    epoch = pix_reset_count;
    exchange_command(tx, rx, status, ok);
    if (ok) check_unchanged(tx, rx, 1, tx.size() - 2, "table write");
    count = (accepted < 0) ? words.size() : accepted;
    if (ok && epoch == pix_reset_count && pix_rst_n && (status == STATUS_DONE || accepted >= 0)) begin
      for (int i = 0; i < count; i++) begin
        entry       = '0;
        entry.kind  = ENTRY_WRITE;
        entry.curve = 3'(curve);
        entry.knot  = 8'(start + i);
        entry.word  = words[i];
        model_push(entry);
      end
    end else if (!ok && epoch == pix_reset_count) begin
      foreach (words[i]) bank_known[live_bank ? 0 : 1][curve][(start + i) % 256] = 1'b0;
    end else if (!(ok && status == STATUS_BAD)) begin
      foreach (words[i]) forget_knot(curve, (start + i) % 256);
    end
    if (status == STATUS_FULL) overflow_flag = 1'b1;
  endtask

  // Expect a done read to carry the word that FIFO order gives. Accept a late
  // read only behind a waiting commit, or where the caller allows it.
  task automatic do_table_read(input int curve, input int knot, input bit late_allowed,
                            output logic [31:0] word, output logic [7:0] status);
    byte_queue_t tx, rx;
    bit          ok;
    int          epoch;
    int          id;
    bit          commit_ahead;
    entry_t      entry;

    tx           = frame_table_read(curve, knot);
    epoch        = pix_reset_count;
    id           = next_read_id++;
    commit_ahead = model_commit_waiting();
    exchange_command(tx, rx, status, ok);
    word = ok ? read_word(rx) : 32'h0;
    if (!ok) return;
    check_unchanged(tx, rx, 1, 15, "table read");
    entry         = '0;
    entry.kind    = ENTRY_READ;
    entry.curve   = 3'(curve);
    entry.knot    = 8'(knot);
    entry.read_id = 16'(id);
    case (status)
      STATUS_DONE: begin
        if (epoch == pix_reset_count && pix_rst_n) begin
          model_push(entry);
          if (!read_executed.exists(id))
            fail($sformatf("read of curve %0d knot %0d was answered while a commit ahead of it waited", curve, knot));
          else if (read_value_known[id]) begin
            reads_compared++;
            if (word !== read_value[id])
              fail($sformatf("read of curve %0d knot %0d returned %h, expected %h", curve, knot, word,
                             read_value[id]));
          end
        end
      end
      STATUS_LATE: begin
        if (word !== 32'h0) fail($sformatf("late read placeholders carry %h", word));
        if (!commit_ahead && !late_allowed && epoch == pix_reset_count)
          fail($sformatf("read of curve %0d knot %0d came back late with no commit ahead", curve, knot));
        if (epoch == pix_reset_count && pix_rst_n) model_push(entry);
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Host engine
  // ==========================================================================

  localparam int HOST_FRAME       = 0;
  localparam int HOST_REG_WRITE   = 1;
  localparam int HOST_REG_READ    = 2;
  localparam int HOST_TABLE_WRITE = 3;
  localparam int HOST_TABLE_READ  = 4;
  localparam int HOST_COMMIT      = 5;
  localparam int HOST_SYNC        = 6;

  // Run every host command from one process and every frame from another,
  // since the simulator copies a task into each caller and those copies would
  // not compile in reasonable time.
  int          host_kind         = HOST_FRAME;
  byte_queue_t host_tx;
  byte_queue_t host_rx;
  logic [7:0]  host_register     = 8'h00;
  logic [7:0]  host_data         = 8'h00;
  int          host_curve        = 0;
  int          host_start        = 0;
  int          host_accepted     = -1;
  bit          host_late_allowed = 1'b0;
  bit          host_swap         = 1'b0;
  word_queue_t host_words;
  logic [7:0]  host_status       = 8'h00;
  logic [7:0]  host_value        = 8'h00;
  logic [31:0] host_word         = 32'h0;
  bit          host_ok           = 1'b0;
  int          host_posted       = 0;
  int          host_served       = 0;
  bit          host_lock         = 1'b0;

  task automatic host_acquire();
    wait (host_lock == 1'b0);
    host_lock = 1'b1;
  endtask

  task automatic host_run(input int kind);
    host_kind = kind;
    host_posted++;
    wait (host_served == host_posted);
    host_lock = 1'b0;
  endtask

  initial begin : host_engine
    forever begin
      wait (host_posted != host_served);
      case (host_kind)
        HOST_FRAME:       ring_exchange(host_tx, host_rx, host_ok);
        HOST_REG_WRITE:   do_reg_write(host_register, host_data, host_status);
        HOST_REG_READ:    do_reg_read(host_register, host_value, host_status);
        HOST_TABLE_WRITE: do_table_write(host_curve, host_start, host_words, host_accepted, host_status);
        HOST_TABLE_READ:  do_table_read(host_curve, host_start, host_late_allowed, host_word, host_status);
        HOST_COMMIT:      do_commit(host_swap, host_status);
        default:          do_sync();
      endcase
      host_served++;
    end
  end

  task automatic ring_transfer(input byte_queue_t tx, output byte_queue_t rx, output bit ok);
    host_acquire();
    host_tx = tx;
    host_run(HOST_FRAME);
    rx = host_rx;
    ok = host_ok;
  endtask

  // forwarded copy and status
  task automatic ring_command(input byte_queue_t tx, output byte_queue_t rx, output logic [7:0] status,
                              output bit ok);
    ring_transfer(tx, rx, ok);
    status = ok ? rx[rx.size() - 1] : 8'h00;
    if (ok && rx[0] !== tx[0] - 8'd1) fail($sformatf("hop count %02h came back as %02h", tx[0], rx[0]));
  endtask

  task automatic reg_write(input logic [7:0] register, input logic [7:0] data, output logic [7:0] status);
    host_acquire();
    host_register = register;
    host_data     = data;
    host_run(HOST_REG_WRITE);
    status = host_status;
  endtask

  task automatic reg_read(input logic [7:0] register, output logic [7:0] value, output logic [7:0] status);
    host_acquire();
    host_register = register;
    host_run(HOST_REG_READ);
    value  = host_value;
    status = host_status;
  endtask

  task automatic table_write_counted(input int curve, input int start, input word_queue_t words,
                                     input int accepted, output logic [7:0] status);
    host_acquire();
    host_curve    = curve;
    host_start    = start;
    host_words    = words;
    host_accepted = accepted;
    host_run(HOST_TABLE_WRITE);
    status = host_status;
  endtask

  task automatic table_write(input int curve, input int start, input word_queue_t words, output logic [7:0] status);
    table_write_counted(curve, start, words, -1, status);
  endtask

  task automatic table_read(input int curve, input int knot, input bit late_allowed,
                            output logic [31:0] word, output logic [7:0] status);
    host_acquire();
    host_curve        = curve;
    host_start        = knot;
    host_late_allowed = late_allowed;
    host_run(HOST_TABLE_READ);
    word   = host_word;
    status = host_status;
  endtask

  task automatic host_commit(input bit swap, output logic [7:0] status);
    host_acquire();
    host_swap = swap;
    host_run(HOST_COMMIT);
    status = host_status;
  endtask

  task automatic sync_shadow();
    host_acquire();
    host_run(HOST_SYNC);
  endtask

  task automatic write_register(input logic [7:0] register, input logic [7:0] data, input logic [7:0] expected);
    logic [7:0] status;

    reg_write(register, data, status);
    if (status !== expected)
      fail($sformatf("write of %02h to register %0d returned status %02h, expected %02h",
                     data, register, status, expected));
  endtask

  task automatic read_register(input logic [7:0] register, output logic [7:0] value);
    logic [7:0] status;

    reg_read(register, value, status);
    if (status !== STATUS_DONE) fail($sformatf("read of register %0d returned status %02h", register, status));
  endtask

  task automatic expect_register(input logic [7:0] register, input logic [7:0] expected, input logic [7:0] mask,
                                 input string what);
    logic [7:0] value;

    read_register(register, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %0d reads %02h, expected %02h under mask %02h", what, register, value,
                     expected, mask));
  endtask

  task automatic commit(input bit swap);
    logic [7:0] status;

    host_commit(swap, status);
    if (status !== STATUS_DONE) fail($sformatf("commit returned status %02h", status));
  endtask

  task automatic acknowledge();
    write_register(REG_CLEAR, 8'h04, STATUS_DONE);
  endtask

  task automatic set_control(input logic [2:0] control);
    write_register(REG_CONTROL, {5'b0, control}, STATUS_DONE);
  endtask

  task automatic write_knots(input int curve, input int start, input word_queue_t words);
    logic [7:0] status;

    table_write(curve, start, words, status);
    if (status !== STATUS_DONE)
      fail($sformatf("table write of curve %0d knot %0d returned status %02h", curve, start, status));
  endtask

  task automatic read_knot(input int curve, input int knot, output logic [31:0] word);
    logic [7:0] status;

    table_read(curve, knot, 1'b0, word, status);
    if (status !== STATUS_DONE)
      fail($sformatf("read of curve %0d knot %0d returned status %02h", curve, knot, status));
  endtask

  task automatic wait_no_pending_commit();
    int waited;

    waited = 0;
    while (model_commit_waiting() && waited < 100000) begin
      @(negedge pix_clk);
      waited++;
    end
    if (model_commit_waiting()) fail("a commit never found a start of frame");
  endtask

  task automatic wait_fifo_empty();
    logic [7:0] value;
    int         polls;

    polls = 0;
    do begin
      read_register(REG_STATUS, value);
      polls++;
    end while (value[1] && polls < 60);
    if (value[1]) fail("STATUS busy never cleared");
  endtask

  // ==========================================================================
  // Table loading
  // ==========================================================================

  function automatic bit knot_stale(input int curve, input int knot);
    int shadow;

    shadow = live_bank ? 0 : 1;
    return knot_needed[curve][knot] &&
           (!bank_known[shadow][curve][knot] || bank_word[shadow][curve][knot] !== target_set[curve][knot]);
  endfunction

  // stale knots, short gaps merged
  task automatic do_sync();
    int          start, stop, m, k;
    word_queue_t words;
    logic [7:0]  status;

    wait_no_pending_commit();
    for (int c = 0; c < 6; c++) begin
      k = 0;
      while (k < 256) begin
        if (!knot_stale(c, k)) begin
          k++;
          continue;
        end
        start = k;
        stop  = k;
        m     = k + 1;
        while (m < 256 && m <= stop + 3) begin
          if (knot_stale(c, m)) stop = m;
          m++;
        end
        words = {};
        for (int i = start; i <= stop; i++) words.push_back(target_set[c][i]);
        do_table_write(c, start, words, -1, status);
        if (status !== STATUS_DONE)
          fail($sformatf("table write of curve %0d knot %0d returned status %02h", c, start, status));
        k = stop + 1;
      end
    end
  endtask

  function automatic void need_all();
    for (int c = 0; c < 6; c++)
      for (int k = 0; k < 256; k++)
        knot_needed[c][k] = 1'b1;
  endfunction

  function automatic void need_none();
    for (int c = 0; c < 6; c++)
      for (int k = 0; k < 256; k++)
        knot_needed[c][k] = 1'b0;
  endfunction

  function automatic void need_pixels(input word_queue_t pixels);
    analysis_t   analysis;
    logic [15:0] position;

    foreach (pixels[i]) begin
      analysis = analyze(pixels[i]);
      for (int c = 0; c < 6; c++) begin
        position = curve_position(analysis, c);
        knot_needed[c][position[15:8]] = 1'b1;
      end
    end
  endfunction

  function automatic void set_neutral();
    for (int c = 0; c < 6; c++)
      for (int k = 0; k < 256; k++)
        target_set[c][k] = neutral_word(c);
  endfunction

  function automatic void set_shape(input int shape);
    for (int c = 0; c < 6; c++)
      for (int k = 0; k < 256; k++)
        target_set[c][k] = shape_word(shape, c, k);
  endfunction

  function automatic void set_random();
    for (int c = 0; c < 6; c++)
      for (int k = 0; k < 256; k++)
        target_set[c][k] = random_word(random_state);
  endfunction

  // value and slope extremes
  function automatic void set_extremes();
    logic [31:0] patterns [8];

    patterns = '{32'h0000_8000, 32'hffff_7fff, 32'hffff_8000, 32'h0000_7fff,
                 32'h8000_0000, 32'hfff0_0100, 32'h0010_ff00, 32'h0000_0000};
    for (int c = 0; c < 6; c++)
      for (int k = 0; k < 256; k++)
        target_set[c][k] = ((k + 3 * c) % 8 == 7) ? random_word(random_state) : patterns[(k + 3 * c) % 8];
  endfunction

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  task automatic power_up();
    pix_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(12);
    #(3.1);
    pix_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(8);
    pix_cycles(4);
  endtask

  // Judge the outputs 50 ps after the third rising edge of each pulse as well,
  // where the internal reset asserts, before the next edge could hide an
  // output register that the reset does not clear.
  task automatic pulse_pixel_reset(input real length);
    real fall;

    fall      = $realtime;
    pix_rst_n = 1'b0;
    repeat (3) @(posedge pix_clk);
    #(0.05);
    if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0 || m_axis_tdata !== 32'h0)
      fail($sformatf("video outputs are not 0 as the pixel reset asserts: tvalid %b tuser %b tlast %b tdata %h",
                     m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata));
    #(length - ($realtime - fall));
    pix_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input real length);
    real fall;

    fall       = $realtime;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(0.05);
    if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00)
      fail($sformatf("ring outputs are not 0 as the ring reset asserts: frame %b data %02h", ring_out_frame,
                     ring_out_data));
    #(length - ($realtime - fall));
    ring_rst_n = 1'b1;
  endtask

  // node back in step
  task automatic ring_settle();
    ring_cycles(10);
    ring_rx_frames.delete();
    ring_rx_starts.delete();
  endtask

  // ==========================================================================
  // Pixel sets
  // ==========================================================================

  function automatic word_queue_t random_pixels(input int count);
    word_queue_t pixels;

    repeat (count) pixels.push_back(next_random(random_state));
    return pixels;
  endfunction

  function automatic logic [31:0] hue_pixel(input int hue);
    int sector, fraction, middle, r, g, b;

    sector   = hue >> PRECISION;
    fraction = hue & FRACTION_MASK;
    middle   = (fraction * 1023 + (1 << (PRECISION - 1))) >> PRECISION;
    if (sector % 2 == 1) middle = 1023 - middle;
    case (sector)
      0:       begin r = 1023;   g = middle; b = 0;      end
      1:       begin r = middle; g = 1023;   b = 0;      end
      2:       begin r = 0;      g = 1023;   b = middle; end
      3:       begin r = 0;      g = middle; b = 1023;   end
      4:       begin r = middle; g = 0;      b = 1023;   end
      default: begin r = 1023;   g = 0;      b = middle; end
    endcase
    return rgb(r, g, b);
  endfunction

  function automatic int hue_at_position(input int position);
    return int'((longint'(position) * HUE_RANGE) >> 16);
  endfunction

  // greys, ties, neighbours, hue wrap
  function automatic word_queue_t edge_pixels();
    word_queue_t pixels;
    int          levels [6];

    levels = '{0, 1, 2, 511, 1022, 1023};
    foreach (levels[i])
      foreach (levels[j])
        foreach (levels[m])
          pixels.push_back(rgb(levels[i], levels[j], levels[m]));
    for (int v = 0; v < 1024; v += 3) pixels.push_back(rgb(v, v, v));
    for (int v = 1; v < 1024; v += 17) begin
      pixels.push_back(rgb(v, v, v - 1));
      pixels.push_back(rgb(v, v - 1, v));
      pixels.push_back(rgb(v - 1, v, v));
      pixels.push_back(rgb(v, v - 1, v - 1));
      pixels.push_back(rgb(v - 1, v, v - 1));
      pixels.push_back(rgb(v - 1, v - 1, v));
      pixels.push_back(rgb(v, v, 0));
      pixels.push_back(rgb(0, v, v));
      pixels.push_back(rgb(v, 0, v));
    end
    for (int d = 0; d < 8; d++) begin
      pixels.push_back(rgb(1023, 0, d));
      pixels.push_back(rgb(1023, d, 0));
      pixels.push_back(rgb(1023 - d, 0, 1023));
      pixels.push_back(rgb(1000, 3, 3 + d));
    end
    for (int k = 0; k < 256; k++) begin
      pixels.push_back(hue_pixel(hue_at_position(k * 256 + 128)));
      pixels.push_back(hue_pixel(hue_at_position(k * 256 + 250)));
      pixels.push_back(rgb(1023, 1023 - 4 * k, 1023 - 4 * k));
    end
    for (int i = 0; i < 64; i++) pixels.push_back({2'(i % 4), pixels[i][29:0]});
    while (pixels.size() < 4096) pixels.push_back(next_random(random_state));
    return pixels;
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    word_queue_t none;
    bit          ring_done;
    int          frame;
    real         graded_start, graded_end;

    power_up();

    begin_check("reset_state");
    expect_register(REG_STATUS, 8'h04, 8'hff, "STATUS after power-up");
    expect_register(REG_CONTROL, 8'h01, 8'hff, "CONTROL after power-up");
    end_check("STATUS 0x04, CONTROL 0x01");

    begin_check("workload_load_and_swap");
    acknowledge();
    wait_fifo_empty();
    expect_register(REG_STATUS, 8'h00, 8'h1f, "STATUS after the reset acknowledge");
    ring_done = 1'b0;
    frame     = 0;
    set_shape(1);
    need_all();
    fork
      begin
        sync_shadow();
        set_control(3'b000);
        commit(1'b1);
        ring_done = 1'b1;
      end
      begin
        while (!ring_done) begin
          video_frame(scene_frame(64, 16, frame), 64, 16, 48);
          frame++;
        end
      end
    join
    video_frame(scene_frame(64, 16, frame), 64, 16, 48);
    frame++;
    wait_fifo_empty();
    expect_register(REG_STATUS, 8'h01, 8'h1f, "STATUS after the swap");
    end_check($sformatf("%0d frames while 1536 knots loaded", frame));

    begin_check("workload_graded_video");
    graded_start = $realtime;
    ring_done    = 1'b0;
    set_shape(2);
    fork
      begin
        sync_shadow();
        ring_done = 1'b1;
      end
      begin
        while (!ring_done) begin
          video_frame(scene_frame(64, 16, frame), 64, 16, 48);
          frame++;
        end
      end
    join
    end_check($sformatf("%0d graded frames with blanking beside the next load", frame));

    begin_check("workload_sustained");
    video_idle(40);
    for (int i = 0; i < 4; i++) begin
      video_frame_full(scene_frame(64, 16, frame), none, 64, 0, 0, 1'b0, 1'b1);
      frame++;
    end
    video_idle(1);
    video_drain();
    graded_end = $realtime;
    if (stretch_count != 4096) fail($sformatf("sustained stretch gave %0d pixels", stretch_count));
    if (stretch_last - stretch_first + 1 != stretch_count)
      fail($sformatf("sustained stretch of %0d pixels took %0d cycles", stretch_count,
                     stretch_last - stretch_first + 1));
    end_check("4096 pixels, tvalid high every cycle");

    begin_check("workload_second_swap");
    fork
      commit(1'b1);
      begin
        for (int i = 0; i < 2; i++) begin
          video_frame(scene_frame(64, 16, frame), 64, 16, 48);
          frame++;
        end
      end
    join
    video_frame(scene_frame(64, 16, frame), 64, 16, 48);
    video_drain();
    expect_register(REG_STATUS, 8'h00, 8'h1f, "STATUS after the second swap");
    end_check("second set on air");

    $display("FIGURE pixels_per_clock %0.3f", real'(stretch_count) / real'(stretch_last - stretch_first + 1));
    $display("FIGURE graded_start_ns %0.0f", graded_start);
    $display("FIGURE graded_end_ns %0.0f", graded_end);
  endtask

  // ==========================================================================
  // Test: vectors
  // ==========================================================================

  logic [31:0] vector_tables   [1536];
  logic [31:0] vector_control  [1];
  logic [31:0] vector_pixels   [4096];
  logic [31:0] vector_expected [4096];

  function automatic bit file_exists(input string path);
    int fd;

    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic string trim(input string s);
    int first, last;

    first = 0;
    last  = s.len() - 1;
    while (first <= last && (s.getc(first) == " " || s.getc(first) == "\t")) first++;
    while (last >= first && (s.getc(last) == "\n" || s.getc(last) == "\r" || s.getc(last) == " ")) last--;
    if (last < first) return "";
    return s.substr(first, last);
  endfunction

  task automatic test_vectors();
    string       names [$];
    string       line, base;
    int          fd;
    word_queue_t pixels, expected;
    int          loaded, checked_before, differs_before, base_frames;
    logic [2:0]  controls [$];

    power_up();
    acknowledge();

    begin_check("vector_index");
    fd = $fopen("tests/cases/index.txt", "r");
    if (fd == 0) fail("tests/cases/index.txt is missing");
    else begin
      while (!$feof(fd)) begin
        line = "";
        if ($fgets(line, fd) == 0) break;
        line = trim(line);
        if (line.len() > 0) names.push_back(line);
      end
      $fclose(fd);
    end
    if (names.size() == 0) fail("no vector cases listed");
    end_check($sformatf("%0d cases", names.size()));

    need_all();
    loaded = 0;
    base_frames = frames_sent;
    fork
      begin
        for (int n = 0; n < names.size(); n++) begin
          base = {"tests/cases/", names[n], "/"};
          if (!file_exists({base, "tables.hex"}) || !file_exists({base, "control.hex"})) begin
            fail($sformatf("case %s lacks tables.hex or control.hex", names[n]));
            controls.push_back(3'b001);
          end else begin
            $readmemh({base, "tables.hex"}, vector_tables);
            $readmemh({base, "control.hex"}, vector_control);
            for (int c = 0; c < 6; c++)
              for (int k = 0; k < 256; k++)
                target_set[c][k] = vector_tables[c * 256 + k];
            controls.push_back(vector_control[0][2:0]);
          end
          wait (frames_sent >= base_frames + n);
          sync_shadow();
          set_control(controls[n]);
          commit(1'b1);
          loaded = n + 1;
        end
      end
      begin
        for (int n = 0; n < names.size(); n++) begin
          wait (loaded > n);
          base = {"tests/cases/", names[n], "/"};
          begin_check({"vector_", names[n]});
          pixels   = {};
          expected = {};
          if (file_exists({base, "pixels.hex"}) && file_exists({base, "expected.hex"})) begin
            $readmemh({base, "pixels.hex"}, vector_pixels);
            $readmemh({base, "expected.hex"}, vector_expected);
            for (int i = 0; i < 4096; i++) begin
              pixels.push_back(vector_pixels[i]);
              expected.push_back(vector_expected[i]);
            end
          end else fail($sformatf("case %s lacks pixels.hex or expected.hex", names[n]));
          checked_before = pixels_checked;
          differs_before = reference_differs;
          video_frame_full(pixels, expected, 64, 8, 24, 1'b1, 1'b0);
          video_drain();
          if (reference_differs != differs_before)
            fail($sformatf("bench reference differs from the case file on %0d pixels",
                           reference_differs - differs_before));
          end_check($sformatf("control %03b, %0d pixels", controls[n], pixels_checked - checked_before));
        end
      end
    join
  endtask

  // ==========================================================================
  // Test: neutral
  // ==========================================================================

  task automatic test_neutral();
    word_queue_t sweep;
    bit          ready;
    int          frame, identity;

    power_up();
    acknowledge();

    begin_check("bypass_before_tables");
    set_neutral();
    need_all();
    ready = 1'b0;
    frame = 0;
    fork
      begin
        sync_shadow();
        set_control(3'b000);
        commit(1'b1);
        ready = 1'b1;
      end
      begin
        while (!ready) begin
          video_frame(random_pixels(512), 64, 8, 16);
          frame++;
        end
      end
    join
    end_check($sformatf("%0d random frames in bypass", frame));

    begin_check("neutral_round_trip");
    for (int r = 0; r < 1024; r += 33)
      for (int g = 0; g < 1024; g += 33)
        for (int b = 0; b < 1024; b += 33)
          sweep.push_back(rgb(r, g, b));
    for (int v = 0; v < 1024; v++) begin
      sweep.push_back(rgb(v, v, v));
      sweep.push_back({2'b11, 10'(v), 10'(v ^ 1), 10'(v)});
      sweep.push_back(rgb(v, 1023 - v, (v * 7) % 1024));
    end
    sweep.push_back(rgb(700, 500, 400));
    sweep.push_back(rgb(500, 499, 400));
    for (int i = 0; i < 2048; i++) sweep.push_back(next_random(random_state));
    identity = 0;
    foreach (sweep[i]) begin
      bit known;
      if (model_output(sweep[i], known) === {2'b00, sweep[i][29:0]}) identity++;
    end
    if (identity != sweep.size())
      fail($sformatf("reference is not the identity on %0d codes", sweep.size() - identity));
    for (int i = 0; i < sweep.size(); i += 4096) begin
      word_queue_t part;
      part = sweep[i:(i + 4095 < sweep.size() ? i + 4095 : sweep.size() - 1)];
      video_frame(part, 64, 4, 12);
    end
    video_drain();
    expect_register(REG_STATUS, 8'h01, 8'h1f, "STATUS after the neutral commit");
    end_check($sformatf("%0d codes, output equals input", sweep.size()));
  endtask

  // ==========================================================================
  // Test: edges
  // ==========================================================================

  typedef struct packed {
    logic [15:0] position;
    logic [31:0] pixel;
  } ramp_point_t;

  // ramp pixels over two knots
  function automatic word_queue_t ramp_pixels(input int curve, output word_queue_t positions);
    ramp_point_t points [$];
    ramp_point_t point;
    analysis_t   analysis;
    logic [15:0] position;
    bit          used [65536];
    word_queue_t pixels;
    int          r, g, b;
    int          tries;

    foreach (used[i]) used[i] = 1'b0;
    tries = 0;
    while (tries < 60000) begin
      tries++;
      case (curve)
        CURVE_QUAL_HUE: begin
          g = 1023 - urand(0, 40);
          b = urand(0, 12);
          r = urand(b + 1, g);
        end
        CURVE_QUAL_SAT: begin
          r = urand(600, 1023);
          b = r - (r * 5 / 16) - urand(-4, 4);
          g = urand(b, r);
        end
        default: begin
          r = urand(290, 350);
          g = urand(290, 350);
          b = urand(290, 350);
        end
      endcase
      if (r < 0 || g < 0 || b < 0 || r > 1023 || g > 1023 || b > 1023) continue;
      analysis = analyze(rgb(r, g, b));
      position = curve_position(analysis, curve);
      if (position[15:8] != 8'd80 && position[15:8] != 8'd81) continue;
      if (used[position]) continue;
      if (curve != CURVE_QUAL_HUE && analysis.position_hue[15:9] == 7'd40) continue;
      if (curve != CURVE_QUAL_SAT && analysis.position_sat[15:9] == 7'd40) continue;
      if (curve != CURVE_QUAL_LUMA && analysis.position_luma[15:9] == 7'd40) continue;
      used[position] = 1'b1;
      point.position = position;
      point.pixel    = rgb(r, g, b);
      points.push_back(point);
    end
    points.sort() with (item.position);
    positions = {};
    foreach (points[i]) begin
      pixels.push_back(points[i].pixel);
      positions.push_back(32'(points[i].position));
    end
    return pixels;
  endfunction

  // Ask for fewer saturation ramp pixels at low precision. The saturation
  // position steps by 2^(16-P), so two knots hold only 2^(P-7) codes.
  function automatic int ramp_minimum(input int curve);
    int codes;

    codes = 1 << (PRECISION - 7);
    if (curve == CURVE_QUAL_SAT && codes * 3 / 4 < 24) return codes * 3 / 4;
    return 24;
  endfunction

  // pixels near luma rounding steps
  function automatic word_queue_t luma_step_pixels(input int count);
    word_queue_t pixels;
    int          r, g, b, residue;

    while (pixels.size() < count) begin
      r       = urand(0, 1023);
      g       = urand(0, 1023);
      b       = urand(0, 1023);
      residue = (13933 * r + 46871 * g + 4732 * b + 8192) % 16384;
      if (residue < 16 || residue >= 16368) pixels.push_back(rgb(r, g, b));
    end
    return pixels;
  endfunction

  // one-code key error visible
  function automatic bit key_sensitive(input logic [31:0] pixel);
    analysis_t   analysis;
    logic [15:0] values [6];
    logic [15:0] position, key;
    logic [29:0] graded, blended;

    analysis = analyze(pixel);
    for (int c = 0; c < 6; c++) begin
      position  = curve_position(analysis, c);
      values[c] = interpolate(target_set[c][position[15:8]], position[7:0], curve_kind(c));
    end
    key     = key_product(values[CURVE_QUAL_HUE], values[CURVE_QUAL_SAT], values[CURVE_QUAL_LUMA]);
    graded  = grade(analysis, values[CURVE_GRADE_ROTATION], values[CURVE_GRADE_HUE_GAIN],
                    values[CURVE_GRADE_LUMA_GAIN]);
    blended = blend(pixel[29:0], graded, key);
    if (key == 16'h0000 || key == 16'hffff) return 1'b0;
    return blend(pixel[29:0], graded, key - 16'd1) != blended || blend(pixel[29:0], graded, key + 16'd1) != blended;
  endfunction

  // saturated pixels near key steps
  function automatic word_queue_t key_step_pixels(input int count);
    word_queue_t pixels;
    int          high, middle, low;
    logic [31:0] pixel;

    while (pixels.size() < count) begin
      high   = 1023 - urand(0, 31);
      middle = urand(0, 1023);
      low    = urand(0, 31);
      case (urand(0, 5))
        0:       pixel = rgb(high, middle, low);
        1:       pixel = rgb(middle, high, low);
        2:       pixel = rgb(low, high, middle);
        3:       pixel = rgb(low, middle, high);
        4:       pixel = rgb(middle, low, high);
        default: pixel = rgb(high, low, middle);
      endcase
      if (key_sensitive(pixel)) pixels.push_back(pixel);
    end
    return pixels;
  endfunction

  task automatic test_edges();
    word_queue_t pixels, ramp, positions, ramp_all, ramp_positions, luma_pixels, key_pixels;
    int          ramp_sizes [3];
    logic [2:0]  modes [6];
    int          checked, jumps;

    power_up();
    acknowledge();

    begin_check("extreme_curves");
    set_extremes();
    need_all();
    pixels = edge_pixels();
    fork
      begin
        sync_shadow();
        set_control(3'b000);
        commit(1'b1);
      end
      video_frame(pixels, 64, 4, 8);
    join
    video_frame(pixels, 64, 4, 8);
    video_drain();
    end_check("saturation, rotation wrap, hue wrap, sector edges");

    begin_check("control_modes");
    modes = '{3'b010, 3'b110, 3'b100, 3'b011, 3'b111, 3'b000};
    foreach (modes[i]) begin
      set_control(modes[i]);
      commit(1'b0);
      video_frame(pixels, 64, 4, 8);
    end
    video_drain();
    expect_register(REG_STATUS, 8'h01, 8'h1f, "STATUS after control-only commits");
    end_check("key display, invert, both, bypass over key display");

    begin_check("qualifier_step");
    ramp_all       = {};
    ramp_positions = {};
    for (int c = 0; c < 3; c++) begin
      ramp = ramp_pixels(c, positions);
      ramp_sizes[c] = ramp.size();
      foreach (ramp[i]) ramp_all.push_back(ramp[i]);
      foreach (positions[i]) ramp_positions.push_back(positions[i]);
    end
    set_neutral();
    for (int c = 0; c < 3; c++) begin
      target_set[c][80] = {16'h0000, 16'h7fff};
      target_set[c][81] = {16'hffff, 16'h0000};
    end
    need_none();
    need_pixels(ramp_all);
    sync_shadow();
    set_control(CONTROL_KEY_DISPLAY);
    commit(1'b1);
    capture_q.delete();
    capture_on = 1'b1;
    video_frame(ramp_all, 64, 4, 8);
    video_drain();
    capture_on = 1'b0;
    checked    = 0;
    jumps      = 0;
    if (capture_q.size() != ramp_all.size()) fail("ramp capture is incomplete");
    else begin
      int base;
      base = 0;
      for (int c = 0; c < 3; c++) begin
        for (int i = 1; i < ramp_sizes[c]; i++) begin
          int step, span;
          step = int'(capture_q[base + i][9:0]) - int'(capture_q[base + i - 1][9:0]);
          span = int'(ramp_positions[base + i]) - int'(ramp_positions[base + i - 1]);
          checked++;
          if (step < 0 || step > 4 * span + 2) begin
            jumps++;
            if (jumps <= 5)
              fail($sformatf("qualifier %0d key moves by %0d codes over %0d positions at %h", c, step, span,
                             ramp_positions[base + i]));
          end
        end
        if (ramp_sizes[c] < ramp_minimum(c))
          fail($sformatf("only %0d ramp pixels for qualifier %0d", ramp_sizes[c], c));
        base += ramp_sizes[c];
      end
    end
    end_check($sformatf("%0d steps over knots 80 and 81 of the three qualifiers", checked));

    // Load qual_luma with a ramp from 0 and slope 0x7fff at every knot, so
    // that the displayed key shows the low four bits of Y, 64 codes a step.
    begin_check("luma_rounding");
    luma_pixels = luma_step_pixels(512);
    set_neutral();
    for (int k = 0; k < 256; k++) target_set[CURVE_QUAL_LUMA][k] = {16'h0000, 16'h7fff};
    need_none();
    need_pixels(luma_pixels);
    sync_shadow();
    set_control(CONTROL_KEY_DISPLAY);
    commit(1'b1);
    video_frame(luma_pixels, 64, 4, 8);
    video_drain();
    end_check("512 pixels within 16 of a luma rounding step");

    // Grade every pixel to grey with zero gains, so that graded and source
    // differ by nearly full scale and the key's lowest bit reaches the output.
    begin_check("key_rounding");
    set_neutral();
    for (int c = 0; c < 3; c++)
      for (int k = 0; k < 256; k++) target_set[c][k] = knot_word(urand(4096, 65535), urand(-256, 256));
    for (int k = 0; k < 256; k++) begin
      target_set[CURVE_GRADE_HUE_GAIN][k]  = 32'h0000_0000;
      target_set[CURVE_GRADE_LUMA_GAIN][k] = 32'h0000_0000;
    end
    key_pixels = key_step_pixels(3072);
    need_none();
    need_pixels(key_pixels);
    sync_shadow();
    set_control(3'b000);
    commit(1'b1);
    video_frame(key_pixels, 64, 4, 8);
    video_drain();
    end_check("3072 saturated pixels, each within one key code of an output step");
  endtask

  // ==========================================================================
  // Test: commit
  // ==========================================================================

  task automatic test_commit();
    word_queue_t pixels, words;
    logic [31:0] word;
    logic [7:0]  status;
    int          differ;

    power_up();
    pixels = scene_frame(32, 16, 0);
    foreach (pixels[i]) if (i % 7 == 0) pixels[i] = next_random(random_state);
    need_none();
    need_pixels(pixels);

    begin_check("commit_ignored_at_power_up");
    set_control(3'b000);
    commit(1'b1);
    ring_cycles(4);
    expect_register(REG_STATUS, 8'h04, 8'h1f, "STATUS after a commit with the flag set");
    video_frame(pixels, 32, 4, 8);
    video_drain();
    end_check("commit left at once, bypass stays on");

    begin_check("reset_acknowledge");
    acknowledge();
    ring_cycles(4);
    expect_register(REG_STATUS, 8'h00, 8'h1f, "STATUS after the acknowledge");
    end_check("pixel-reset flag cleared");

    begin_check("control_only_commit");
    set_shape(3);
    sync_shadow();
    set_control(3'b000);
    commit(1'b1);
    video_frame(pixels, 32, 4, 8);
    expect_register(REG_STATUS, 8'h01, 8'h1f, "STATUS after the swap");
    set_shape(5);
    sync_shadow();
    differ = 0;
    foreach (pixels[i]) begin
      bit          known;
      logic [31:0] on_air, other;
      on_air    = model_output(pixels[i], known);
      live_bank = ~live_bank;
      other     = model_output(pixels[i], known);
      live_bank = ~live_bank;
      if (on_air != other) differ++;
    end
    if (differ < pixels.size() / 4) fail($sformatf("the two sets differ on only %0d pixels", differ));
    set_control(3'b000);
    commit(1'b0);
    video_frame(pixels, 32, 4, 8);
    expect_register(REG_STATUS, 8'h01, 8'h1f, "STATUS after a control-only commit");
    set_control(CONTROL_KEY_DISPLAY);
    commit(1'b0);
    video_frame(pixels, 32, 4, 8);
    set_control(3'b000);
    commit(1'b0);
    video_frame(pixels, 32, 4, 8);
    video_drain();
    expect_register(REG_STATUS, 8'h01, 8'h1f, "STATUS after control-only commits");
    end_check($sformatf("live bank kept, sets differ on %0d of %0d pixels", differ, pixels.size()));

    begin_check("writes_around_commit");
    begin
      analysis_t analysis;
      int        k_ahead, k_behind;
      analysis = analyze(pixels[5]);
      k_ahead  = analysis.position_hue[15:8];
      k_behind = (k_ahead + 128) % 256;
      write_knots(CURVE_GRADE_ROTATION, k_ahead, '{32'h1800_0400});
      commit(1'b1);
      write_knots(CURVE_GRADE_ROTATION, k_behind, '{32'h2400_fc00});
      expect_register(REG_STATUS, 8'h02, 8'h02, "STATUS with a commit waiting");
      video_frame(pixels, 32, 4, 8);
      read_knot(CURVE_GRADE_ROTATION, k_behind, word);
      if (word !== 32'h2400_fc00) fail("write behind the commit missed the new shadow bank");
      read_knot(CURVE_GRADE_ROTATION, k_ahead, word);
      if (word === 32'h1800_0400) fail("write ahead of the commit reached the new shadow bank");
    end
    video_drain();
    end_check("ahead to the old shadow, behind to the new one");

    begin_check("two_commits");
    set_control(3'b000);
    commit(1'b1);
    set_control(CONTROL_KEY_DISPLAY);
    commit(1'b1);
    expect_register(REG_STATUS, 8'h02, 8'h02, "STATUS with two commits waiting");
    video_frame(pixels, 32, 4, 8);
    video_frame(pixels, 32, 4, 8);
    video_drain();
    if (commits_applied < 2) fail("commits were not applied");
    wait_fifo_empty();
    expect_register(REG_STATUS, {7'b0, live_bank}, 8'h1f, "STATUS after two commits");
    set_control(3'b000);
    commit(1'b0);
    video_frame(pixels, 32, 4, 8);
    end_check("one commit at each of two starts of frame");

    begin_check("tuser_without_tvalid");
    commit(1'b1);
    video_garbage = 1'b1;
    repeat (300) begin
      @(negedge pix_clk);
      drive_idle();
      s_axis_tuser = 1'b1;
    end
    video_garbage = 1'b0;
    video_idle(1);
    expect_register(REG_STATUS, {6'b0, 1'b1, live_bank}, 8'h1f, "STATUS after tuser without tvalid");
    video_frame(pixels, 32, 4, 8);
    video_drain();
    wait_fifo_empty();
    expect_register(REG_STATUS, {7'b0, live_bank}, 8'h1f, "STATUS after the frame");
    end_check("commit waited for a valid start of frame");

    begin_check("queue_full");
    words = {};
    for (int i = 0; i < 6; i++) words.push_back({16'h2000 + 16'(i), 16'h0020});
    write_knots(CURVE_GRADE_HUE_GAIN, 100, words);
    commit(1'b1);
    video_frame(pixels, 32, 4, 8);
    write_knots(CURVE_GRADE_HUE_GAIN, 100, words);
    commit(1'b1);
    words = {};
    for (int i = 0; i < 6; i++) words.push_back({16'h4000 + 16'(i), 16'h0010});
    table_write_counted(CURVE_GRADE_HUE_GAIN, 100, words, 3, status);
    if (status !== STATUS_FULL) fail($sformatf("table write into a full FIFO returned %02h", status));
    expect_register(REG_STATUS, 8'h0a, 8'h0a, "STATUS with the FIFO full");
    host_commit(1'b1, status);
    if (status !== STATUS_FULL) fail($sformatf("commit into a full FIFO returned %02h", status));
    begin
      byte_queue_t tx, rx;
      bit          ok;
      tx = frame_table_write(CURVE_GRADE_HUE_GAIN, 110, '{32'h4444_0001});
      tx.insert(8, 8'h55);
      ring_command(tx, rx, status, ok);
      if (status !== STATUS_BAD) fail($sformatf("partial knot into a full FIFO returned %02h", status));
      table_read(CURVE_GRADE_HUE_GAIN, 100, 1'b1, word, status);
      if (status !== STATUS_FULL) fail($sformatf("read into a full FIFO returned %02h", status));
    end
    write_register(REG_CLEAR, 8'h08, STATUS_DONE);
    expect_register(REG_STATUS, 8'h02, 8'h0a, "STATUS after clearing the overflow flag");
    video_frame(pixels, 32, 4, 8);
    video_frame(pixels, 32, 4, 8);
    video_drain();
    for (int i = 0; i < 6; i++) begin
      read_knot(CURVE_GRADE_HUE_GAIN, 100 + i, word);
      if ((i < 3) != (word === {16'h4000 + 16'(i), 16'h0010}))
        fail($sformatf("knot %0d of the overflowing write reads %h", 100 + i, word));
    end
    end_check("three entries behind the commit kept, the rest dropped; bad before full before late");

    begin_check("read_behind_commit");
    write_knots(CURVE_QUAL_SAT, 30, '{32'h0101_0202, 32'h0303_0404, 32'h0505_0606});
    commit(1'b1);
    video_frame(pixels, 32, 4, 8);
    for (int variant = 0; variant < 3; variant++) begin
      logic [31:0] other;
      write_knots(CURVE_QUAL_SAT, 30, '{32'h1111_2222, 32'h3333_4444, 32'h5555_6666});
      set_control(3'b000);
      commit(1'b1);
      table_read(CURVE_QUAL_SAT, 30, 1'b0, word, status);
      if (status !== STATUS_LATE) fail($sformatf("read behind a waiting commit returned %02h", status));
      fork
        begin
          ring_cycles(variant * 6);
          video_frame(pixels, 32, 4, 8);
        end
        begin
          table_read(CURVE_QUAL_SAT, 31, 1'b1, word, status);
          if (status != STATUS_DONE && status != STATUS_LATE)
            fail($sformatf("second read returned %02h", status));
        end
      join
      write_knots(CURVE_QUAL_SAT, 32, '{32'h7777_0000 + 32'(variant)});
      read_knot(CURVE_QUAL_SAT, 32, other);
      if (other !== 32'h7777_0000 + 32'(variant)) fail("write after a late read did not drain");
      read_knot(CURVE_QUAL_SAT, 31, word);
      wait_fifo_empty();
    end
    video_drain();
    end_check("late or right word, never stale; writes drain");
  endtask

  // ==========================================================================
  // Test: pixel_reset
  // ==========================================================================

  localparam real SLOW_PIXEL_PERIOD   = 50.0;
  localparam real REQUEST_CLEAR_LIMIT = 16.5 * RING_PERIOD;

  // Reset at each pipeline stage. Start each pulse three cycles ahead of its
  // stage, in the blanking before the frame for the first ones, since the
  // internal reset asserts at the third edge of the pulse.
  task automatic pixel_reset_sweep();
    for (int d = 0; d < LATENCY + 4; d++) begin
      word_queue_t column;

      for (int i = 0; i < 48; i++) column.push_back(rgb(d * 30 + i, 1023 - i, i * 9));
      fork
        video_frame(column, 1, 0, 3);
        begin
          wait (video_playing == 1'b1);
          pix_cycles(d + 1);
          #(0.4 * pix_period);
          pulse_pixel_reset(RESET_MIN);
        end
      join
      video_frame(column, 1, 0, 2);
    end
    video_drain();
  endtask

  task automatic test_pixel_reset();
    word_queue_t pixels, long_frame;
    logic [7:0]  status, value;
    logic [31:0] word;
    real         nominal_period;
    int          cleared_reads;

    power_up();
    acknowledge();
    pixels = scene_frame(32, 8, 3);
    long_frame = {};
    for (int i = 0; i < 6; i++) foreach (pixels[j]) long_frame.push_back(pixels[j] ^ 32'(i << 4));
    need_none();
    need_pixels(pixels);
    need_pixels(long_frame);
    set_shape(6);
    sync_shadow();
    set_control(3'b000);
    commit(1'b1);
    video_frame(pixels, 32, 2, 4);
    set_shape(7);
    sync_shadow();

    begin_check("pixel_reset_after_commit");
    fork
      video_frame(long_frame, 32, 2, 4);
      begin
        pix_cycles(300);
        #(1.3);
        pulse_pixel_reset(RESET_MIN);
      end
    join
    video_frame(pixels, 32, 2, 4);
    video_drain();
    ring_cycles(4);
    expect_register(REG_STATUS, 8'h04, 8'h1f, "STATUS after a pixel reset");
    end_check($sformatf("source at %0d cycles after the reset, flag set", LATENCY));

    begin_check("commit_ignored_after_pixel_reset");
    set_control(3'b000);
    commit(1'b1);
    ring_cycles(4);
    expect_register(REG_STATUS, 8'h04, 8'h1f, "STATUS after a commit with the flag set");
    video_frame(pixels, 32, 2, 4);
    acknowledge();
    ring_cycles(4);
    expect_register(REG_STATUS, 8'h00, 8'h1f, "STATUS after the acknowledge");
    video_frame(pixels, 32, 2, 4);
    commit(1'b1);
    video_frame(pixels, 32, 2, 4);
    video_drain();
    expect_register(REG_STATUS, 8'h01, 8'h1f, "STATUS after acknowledge and commit");
    end_check("bypass until acknowledge and commit");

    begin_check("pixel_side_in_reset_status");
    fork
      pulse_pixel_reset(9000.0);
      begin
        ring_cycles(5);
        expect_register(REG_STATUS, 8'h14, 8'h1c, "STATUS during a pixel reset");
        write_register(REG_COMMIT, 8'h01, STATUS_PIXEL_RESET);
        write_register(REG_CLEAR, 8'h04, STATUS_PIXEL_RESET);
        write_register(REG_CONTROL, 8'h02, STATUS_DONE);
        table_write(CURVE_QUAL_HUE, 12, '{32'h0102_0304, 32'h0506_0708}, status);
        if (status !== STATUS_PIXEL_RESET) fail($sformatf("table write in pixel reset returned %02h", status));
        table_read(CURVE_QUAL_HUE, 12, 1'b1, word, status);
        if (status !== STATUS_PIXEL_RESET) fail($sformatf("table read in pixel reset returned %02h", status));
        begin
          byte_queue_t tx, rx;
          bit          ok;
          tx = frame_table_write(CURVE_QUAL_HUE, 12, '{32'h0102_0304});
          tx.insert(8, 8'h55);
          ring_command(tx, rx, status, ok);
          if (status !== STATUS_PIXEL_RESET) fail($sformatf("partial knot in pixel reset returned %02h", status));
          tx = frame_table_write(CURVE_QUAL_HUE, 12, '{32'h0102_0304});
          tx[2] = 8'd7;
          ring_command(tx, rx, status, ok);
          if (status !== STATUS_BAD) fail($sformatf("write to curve 7 in pixel reset returned %02h", status));
          ring_command('{8'h00, 8'h07, 8'h00, 8'h00, 8'h00}, rx, status, ok);
          if (status !== STATUS_BAD) fail($sformatf("unknown command in pixel reset returned %02h", status));
        end
        expect_register(REG_CONTROL, 8'h02, 8'hff, "CONTROL written during a pixel reset");
      end
    join
    ring_cycles(6);
    expect_register(REG_STATUS, 8'h04, 8'h1f, "STATUS after the long pixel reset");
    acknowledge();
    end_check("status 0x05 for queued commands before bad command, registers still work");

    // Send the first frame as soon as the pixel reset ends. Its value byte and
    // entry come five ring cycles or more after the release, past the four
    // that the synchronizers may take (Sarez-SCC block specification,
    // section 2.2).
    begin_check("ring_side_after_pixel_release");
    for (int phase = 0; phase < 8; phase++) begin
      ring_cycles(1);
      #(real'(phase) * 4.9 + 0.3);
      pulse_pixel_reset(RESET_MIN);
      if (phase % 2 == 0) begin
        acknowledge();
        expect_register(REG_STATUS, 8'h00, 8'h10, "STATUS after the acknowledge");
      end else begin
        expect_register(REG_STATUS, 8'h04, 8'h14, "STATUS right after a pixel reset");
        acknowledge();
      end
    end
    ring_cycles(4);
    expect_register(REG_STATUS, 8'h00, 8'h1f, "STATUS after the last acknowledge");
    end_check("acknowledge queued and STATUS bit 4 clear in the first frame after release");

    begin_check("first_pixel_after_pixel_reset");
    for (int phase = 1; phase <= 9; phase += 2) begin
      word_queue_t unique_pixels;
      int          dropped_before;
      for (int i = 0; i < 160; i++) unique_pixels.push_back(rgb(phase * 64 + i % 64, i, 1023 - i));
      dropped_before = optional_dropped;
      fork
        video_frame(unique_pixels, 160, 0, 0);
        begin
          pix_cycles(10);
          #(1.0);
          pix_rst_n = 1'b0;
          #(RESET_MIN);
          @(posedge pix_clk);
          #(pix_period * real'(phase) / 10.0);
          pix_rst_n = 1'b1;
        end
      join
      video_drain();
      if (optional_dropped - dropped_before != 3)
        fail($sformatf("%0d pixels dropped after the release, expected 3", optional_dropped - dropped_before));
    end
    acknowledge();
    end_check("three dropped, accepted from the fourth edge after release");

    begin_check("pixel_reset_at_each_stage");
    pixel_reset_sweep();
    acknowledge();
    end_check($sformatf("a start-of-frame pixel and line ends at each of %0d stages", LATENCY + 4));

    // Run the pixel clock slower than the ring clock, so that the minimum
    // reset lasts fewer cycles than the pipeline is deep. Bits in flight are
    // then cleared by the reset itself and not shifted out by the clock.
    begin_check("pixel_reset_slow_clock");
    nominal_period = pix_period;
    pix_period     = SLOW_PIXEL_PERIOD;
    pixel_reset_sweep();
    pix_period     = nominal_period;
    pix_cycles(4);
    acknowledge();
    end_check($sformatf("the same at a %0.0f ns pixel clock, %0.0f ns reset", SLOW_PIXEL_PERIOD, RESET_MIN));

    begin_check("pixel_reset_mid_traffic");
    set_shape(6);
    need_none();
    need_pixels(pixels);
    sync_shadow();
    set_control(3'b000);
    commit(1'b1);
    fork
      begin
        for (int i = 0; i < 4; i++) video_frame(pixels, 32, 2, 4);
      end
      begin
        for (int i = 0; i < 10; i++) begin
          word_queue_t words;
          words = {};
          for (int j = 0; j < 6; j++) words.push_back(32'h0a0a_0000 + 32'(i * 8 + j));
          table_write(CURVE_GRADE_LUMA_GAIN, 200, words, status);
          if (status != STATUS_DONE && status != STATUS_PIXEL_RESET)
            fail($sformatf("table write across a pixel reset returned %02h", status));
        end
      end
      begin
        ring_cycles(70);
        #(2.9);
        pulse_pixel_reset(RESET_MIN);
      end
    join
    video_drain();
    ring_cycles(4);
    expect_register(REG_STATUS, 8'h04, 8'h1f, "STATUS after a pixel reset in traffic");
    acknowledge();
    end_check("video and ring traffic across a minimum pixel reset");

    // Expect no done status where the internal pixel reset asserts within
    // 660 ns of the first byte, before the ring edge that samples byte 16. Its
    // synchronizer then shows the request cleared when the first placeholder
    // reaches the stage, 700 ns after the first byte.
    begin_check("pixel_reset_during_transfers");
    write_knots(CURVE_QUAL_LUMA, 90, '{32'h9a9a_1234, 32'h9b9b_5678});
    cleared_reads = 0;
    for (int j = 0; j < 24; j++) begin
      logic [31:0] got;

      background_start();
      fork
        begin
          table_read(CURVE_QUAL_LUMA, 90, 1'b1, got, status);
          if (status == STATUS_DONE && got !== 32'h9a9a_1234)
            fail($sformatf("read cut by a pixel reset returned %h", got));
          if (status != STATUS_DONE && status != STATUS_LATE && status != STATUS_PIXEL_RESET)
            fail($sformatf("read cut by a pixel reset returned status %02h", status));
        end
        begin
          ring_cycles(j);
          #(real'(j % 6) * pix_period + 0.7);
          pulse_pixel_reset(RESET_MIN);
        end
      join
      if (pix_reset_asserted - ring_drive_time < REQUEST_CLEAR_LIMIT) begin
        cleared_reads++;
        if (status == STATUS_DONE)
          fail($sformatf("read returned done after a pixel reset %0.1f ns into its frame cleared the request",
                         pix_reset_asserted - ring_drive_time));
      end
      ring_cycles(6);
      read_knot(CURVE_QUAL_LUMA, 91, got);
      if (got !== 32'h9b9b_5678) fail($sformatf("read after a pixel reset returned %h", got));
      acknowledge();
    end
    background_halt();
    video_drain();
    end_check($sformatf("24 reset offsets over a table read round trip, %0d before the request limit",
                        cleared_reads));
  endtask

  // ==========================================================================
  // Test: ring
  // ==========================================================================

  function automatic logic [7:0] expected_bad_status(input logic [7:0] command, input int length);
    case (command)
      COMMAND_REG_WRITE, COMMAND_REG_READ: return (length == 5) ? STATUS_DONE : STATUS_BAD;
      COMMAND_TABLE_WRITE: return (length >= 9 && (length - 5) % 4 == 0) ? STATUS_DONE : STATUS_BAD;
      COMMAND_TABLE_READ: return (length == TABLE_READ_LENGTH) ? STATUS_DONE : STATUS_BAD;
      default: return STATUS_BAD;
    endcase
  endfunction

  task automatic test_ring();
    byte_queue_t tx, rx;
    logic [7:0]  status, value;
    logic [31:0] word;
    word_queue_t words;
    bit          ok;
    int          count;
    logic [7:0]  commands [7];
    logic [7:0]  unreadable [5];
    logic [7:0]  unwritable [3];
    logic [7:0]  bad_curves [4];

    bad_curves = '{8'd6, 8'd7, 8'd8, 8'd248};
    power_up();

    begin_check("register_reset_values");
    expect_register(REG_CONTROL, 8'h01, 8'hff, "CONTROL");
    expect_register(REG_STATUS, 8'h04, 8'hff, "STATUS");
    end_check("CONTROL 0x01, STATUS 0x04");

    begin_check("register_access");
    write_register(REG_CONTROL, 8'hff, STATUS_DONE);
    expect_register(REG_CONTROL, 8'h07, 8'hff, "CONTROL after writing 0xff");
    write_register(REG_CONTROL, 8'h05, STATUS_DONE);
    expect_register(REG_CONTROL, 8'h05, 8'hff, "CONTROL after writing 0x05");
    unreadable = '{REG_COMMIT, REG_CLEAR, 8'h04, 8'h7f, 8'hff};
    foreach (unreadable[i]) begin
      reg_read(unreadable[i], value, status);
      if (status !== STATUS_BAD) fail($sformatf("read of register %02h returned %02h", unreadable[i], status));
    end
    unwritable = '{REG_STATUS, 8'h04, 8'h80};
    foreach (unwritable[i]) write_register(unwritable[i], 8'h00, STATUS_BAD);
    write_register(REG_CLEAR, 8'h00, STATUS_DONE);
    expect_register(REG_CONTROL, 8'h05, 8'hff, "CONTROL after bad writes");
    expect_register(REG_STATUS, 8'h04, 8'hff, "STATUS after bad writes");
    write_register(REG_CONTROL, 8'h01, STATUS_DONE);
    end_check("read-only, write-only and unlisted registers");

    begin_check("bad_curve_numbers");
    foreach (bad_curves[i]) begin
      tx = frame_table_write(0, 5, '{32'h1234_5678});
      tx[2] = bad_curves[i];
      ring_command(tx, rx, status, ok);
      if (status !== STATUS_BAD) fail($sformatf("table write to curve %0d returned %02h", bad_curves[i], status));
      tx = frame_table_read(0, 5);
      tx[2] = bad_curves[i];
      ring_command(tx, rx, status, ok);
      if (status !== STATUS_BAD) fail($sformatf("table read of curve %0d returned %02h", bad_curves[i], status));
    end
    end_check("curves 6, 7 and bits 7:3 set");

    // Load known words under the partial knots first, so that a partial knot
    // that is wrongly queued shows in the final reads.
    begin_check("status_on_last_byte");
    words = {};
    for (int n = 0; n < 9; n++) words.push_back({16'h5a00 + 16'(n), 16'h0100});
    write_knots(CURVE_QUAL_LUMA, 200, words);
    commands = '{COMMAND_REG_WRITE, COMMAND_REG_READ, COMMAND_TABLE_WRITE, COMMAND_TABLE_READ, 8'h00, 8'h05, 8'hff};
    count = 0;
    foreach (commands[ci]) begin
      for (int length = 2; length <= 40; length++) begin
        logic [7:0] expected;
        tx = {8'h00, commands[ci]};
        case (commands[ci])
          COMMAND_REG_WRITE: tx.push_back(REG_CONTROL);
          COMMAND_REG_READ:  tx.push_back(REG_STATUS);
          COMMAND_TABLE_WRITE: tx.push_back(8'(CURVE_QUAL_LUMA));
          COMMAND_TABLE_READ: tx.push_back(8'(CURVE_GRADE_LUMA_GAIN));
          default: tx.push_back(8'h00);
        endcase
        while (tx.size() < length) tx.push_back(8'h40 + 8'(tx.size()));
        if (length >= 4 && commands[ci] == COMMAND_REG_WRITE) tx[3] = 8'h01;
        if (length >= 4 && commands[ci] == COMMAND_TABLE_WRITE) tx[3] = 8'd200;
        if (length >= 4 && commands[ci] == COMMAND_TABLE_READ) tx[3] = 8'd9;
        tx = tx[0:length - 1];
        if (length > 2) tx[length - 1] = 8'h00;
        else tx[1] = commands[ci];
        expected = expected_bad_status(commands[ci], length);
        ring_command(tx, rx, status, ok);
        count++;
        if (!ok) continue;
        if (status !== expected)
          fail($sformatf("command %02h of %0d bytes returned %02h, expected %02h", commands[ci], length, status,
                         expected));
        // Skip the value byte and the placeholders, since the node fills them
        // before it can know that the frame is too long.
        for (int i = 1; i <= length - 2; i++) begin
          if (commands[ci] == COMMAND_REG_READ && i == 3) continue;
          if (commands[ci] == COMMAND_TABLE_READ && i >= 16 && i <= 19) continue;
          if (rx[i] !== tx[i])
            fail($sformatf("command %02h of %0d bytes: byte %0d changed from %02h to %02h", commands[ci], length, i,
                           tx[i], rx[i]));
        end
        if (commands[ci] == COMMAND_TABLE_WRITE && length >= 9) begin
          for (int n = 0; n < (length - 5) / 4; n++) begin
            entry_t entry;
            entry       = '0;
            entry.kind  = ENTRY_WRITE;
            entry.curve = 3'(CURVE_QUAL_LUMA);
            entry.knot  = 8'(200 + n);
            entry.word  = {rx[4 + 4 * n], rx[5 + 4 * n], rx[6 + 4 * n], rx[7 + 4 * n]};
            model_push(entry);
          end
        end
      end
    end
    expect_register(REG_CONTROL, 8'h01, 8'hff, "CONTROL after frames of every length");
    for (int n = 0; n < 9; n++) read_knot(CURVE_QUAL_LUMA, 200 + n, word);
    end_check($sformatf("%0d frames of 2 to 40 bytes, complete knots of partial writes kept, partial knots dropped",
                        count));

    begin_check("one_byte_and_hop_frames");
    for (int i = 0; i < 40; i++) begin
      int length;
      length = (i < 4) ? 1 : urand(1, 30);
      tx = {};
      tx.push_back((i % 4 == 0) ? 8'h00 : 8'(urand(1, 255)));
      if (length > 1) tx.push_back(8'(urand(1, 4)));
      if (length > 2) tx.push_back(8'h00);
      while (tx.size() < length) tx.push_back(8'(urand(0, 255)));
      ring_transfer(tx, rx, ok);
      if (!ok) continue;
      if (rx[0] !== tx[0] - 8'd1) fail($sformatf("hop count %02h came back as %02h", tx[0], rx[0]));
      if (length == 1 || tx[0] != 8'h00) check_unchanged(tx, rx, 1, length - 1, "forwarded frame");
    end
    expect_register(REG_CONTROL, 8'h01, 8'hff, "CONTROL after forwarded frames");
    expect_register(REG_STATUS, 8'h04, 8'h0e, "STATUS after forwarded frames");
    end_check("hop count decremented, nothing else touched");

    begin_check("back_to_back_frames");
    begin
      byte_queue_t frames [$];
      byte_queue_t copies [$];
      logic [7:0]  expected [8];

      frames.push_back(frame_reg_read(REG_STATUS));
      frames.push_back(frame_table_write(CURVE_GRADE_ROTATION, 7, '{32'h0707_0101}));
      frames.push_back(frame_reg_write(REG_CONTROL, 8'h06));
      frames.push_back(frame_table_read(CURVE_GRADE_ROTATION, 7));
      frames.push_back('{8'h03, 8'h01, 8'h00, 8'h00, 8'h00});
      frames.push_back('{8'h00});
      frames.push_back('{8'h00, 8'h09, 8'h00, 8'h00, 8'h00});
      frames.push_back(frame_reg_read(REG_CONTROL));
      ring_stream(frames, copies);
      expected = '{STATUS_DONE, STATUS_DONE, STATUS_DONE, STATUS_DONE, 8'h00, 8'hff, STATUS_BAD, STATUS_DONE};
      if (copies.size() == frames.size()) begin
        foreach (frames[i])
          if (copies[i][copies[i].size() - 1] !== expected[i])
            fail($sformatf("frame %0d ended with %02h, expected %02h", i, copies[i][copies[i].size() - 1],
                           expected[i]));
        if (copies[3][16] !== 8'h07 || copies[3][19] !== 8'h01)
          fail("read back to back with its write returned the wrong word");
        if (copies[7][3] !== 8'h06) fail("CONTROL written back to back reads wrong");
        if (copies[4][0] !== 8'h02) fail("forwarded frame lost its hop count");
      end
      ring_control = 3'b110;
      model_set_knot(live_bank ? 0 : 1, CURVE_GRADE_ROTATION, 7, 32'h0707_0101);
      write_register(REG_CONTROL, 8'h01, STATUS_DONE);
    end
    end_check("eight frames with one idle cycle between them");

    begin_check("read_stream");
    begin
      byte_queue_t frames [$];
      byte_queue_t copies [$];
      logic [31:0] written [12];
      int          reads [$];

      for (int i = 0; i < 12; i++) begin
        written[i] = {8'(i * 21 + 3), 8'(i), 8'(~i), 8'(i * 7 + 1)};
        if (i % 3 == 0) frames.push_back(frame_reg_read(REG_STATUS));
        frames.push_back(frame_table_write(CURVE_QUAL_LUMA, 100 + i, '{written[i]}));
        frames.push_back(frame_table_read(CURVE_QUAL_LUMA, 100 + i));
        reads.push_back(frames.size() - 1);
        if (i >= 2) begin
          frames.push_back(frame_table_read(CURVE_QUAL_LUMA, 100 + i - 2));
          reads.push_back(frames.size() - 1);
        end
      end
      ring_stream(frames, copies);
      if (copies.size() == frames.size()) begin
        int index;
        index = 0;
        for (int i = 0; i < 12; i++) begin
          int knots [2];
          knots = '{i, i - 2};
          for (int n = 0; n < ((i >= 2) ? 2 : 1); n++) begin
            byte_queue_t copy;
            copy = copies[reads[index]];
            index++;
            if (copy[20] !== STATUS_DONE || read_word(copy) !== written[knots[n]])
              fail($sformatf("read of knot %0d in a stream returned %h with status %02h, expected %h",
                             100 + knots[n], read_word(copy), copy[20], written[knots[n]]));
          end
        end
      end
      for (int i = 0; i < 12; i++) model_set_knot(live_bank ? 0 : 1, CURVE_QUAL_LUMA, 100 + i, written[i]);
    end
    end_check("22 reads streamed among writes and register reads");

    begin_check("long_table_writes");
    write_knots(CURVE_GRADE_HUE_GAIN, 250, '{32'h1357_9bdf});
    words = {};
    for (int k = 0; k < 256; k++) words.push_back({8'(k), 8'(k ^ 8'h5a), 8'(255 - k), 8'(k * 3)});
    write_knots(CURVE_QUAL_SAT, 17, words);
    for (int i = 0; i < 8; i++) read_knot(CURVE_QUAL_SAT, urand(0, 255), word);
    read_knot(CURVE_GRADE_HUE_GAIN, 250, word);
    end_check("one-knot and 256-knot writes with status on the last byte");

    begin_check("read_back_video_stopped");
    for (int c = 0; c < 6; c++) begin
      words = {};
      for (int k = 0; k < 12; k++) words.push_back({8'(c * 40 + k), 8'(k * 17 + 1), 8'(~(c * 40 + k)), 8'(c + 200)});
      write_knots(c, 60 + c, words);
    end
    for (int c = 0; c < 6; c++)
      for (int k = 0; k < 12; k += 3) read_knot(c, 60 + c + k, word);
    end_check("24 knots, all four bytes");

    begin_check("read_back_video_running");
    background_start();
    for (int i = 0; i < 24; i++) begin
      int curve, knot;
      curve = urand(0, 5);
      knot  = 60 + curve + urand(0, 11);
      if (i % 4 == 0) write_knots(curve, knot, '{next_random(random_state)});
      read_knot(curve, knot, word);
    end
    background_halt();
    video_drain();
    end_check("24 reads beside video");

    read_back_handshake();
  endtask

  // ==========================================================================
  // Read-back handshake
  // ==========================================================================

  localparam int STALE_CURVE = CURVE_QUAL_SAT;
  localparam int STALE_KNOT  = 140;
  localparam int HELD_CURVE  = CURVE_GRADE_HUE_GAIN;
  localparam int HELD_KNOT   = 77;

  // Two reads, each behind a commit that waits for its own start of frame.
  // The first read is answered after its frame has ended, while the second
  // is awaited, so the second read must wait for the first handshake to
  // finish and then still arrive in time. The commits carry no swap and the
  // present CONTROL, so the model needs no update.
  task automatic stale_response_run(input int first_ring, input int gap, output logic [7:0] late_status,
                                    output logic [7:0] status, output logic [31:0] word);
    byte_queue_t frames [$];
    byte_queue_t copies [$];
    word_queue_t pixel;
    int          base;

    pixel = '{rgb(200, 300, 400)};
    frames.push_back(frame_reg_write(REG_COMMIT, 8'h00));
    frames.push_back(frame_table_read(STALE_CURVE, STALE_KNOT));
    frames.push_back(frame_reg_write(REG_COMMIT, 8'h00));
    frames.push_back(frame_table_read(STALE_CURVE, STALE_KNOT + 1));
    fork
      ring_stream(frames, copies);
      begin
        wait (ring_lock);
        @(negedge ring_clk);
        base = ring_edges;
        while (ring_edges < base + first_ring) @(negedge ring_clk);
        video_frame(pixel, 1, 0, 0);
        pix_cycles(gap - 2);
        video_frame(pixel, 1, 0, 0);
      end
    join
    late_status = 8'h00;
    status      = 8'h00;
    word        = 32'h0;
    if (copies.size() == 4) begin
      late_status = copies[1][20];
      status      = copies[3][20];
      word        = read_word(copies[3]);
    end

    // spare starts of frame
    ring_cycles(20);
    video_frame(pixel, 1, 0, 0);
    video_frame(pixel, 1, 0, 0);
    ring_cycles(10);
    video_drain();
  endtask

  task automatic read_back_handshake();
    logic [7:0]  late_status, status;
    logic [31:0] word;
    word_queue_t pixels;
    int          runs;

    acknowledge();

    // The first start of frame comes 36 to 38 ring cycles into the stream and
    // the second 12 to 22 pixel cycles later, so the second read is issued
    // while the stale handshake runs. Reads in this pattern come back late
    // only once the second start of frame is about 3 ring cycles later still.
    begin_check("stale_response_ahead");
    write_knots(STALE_CURVE, STALE_KNOT, '{32'h1111_2222, 32'h3333_4444});
    runs = 0;
    for (int first = 36; first <= 38; first++)
      for (int gap = 12; gap <= 22; gap++) begin
        stale_response_run(first, gap, late_status, status, word);
        runs++;
        if (late_status !== STATUS_LATE)
          fail($sformatf("read behind a waiting commit returned %02h (start of frame at %0d, gap %0d)",
                         late_status, first, gap));
        if (status !== STATUS_DONE || word !== 32'h3333_4444)
          fail($sformatf("read behind a stale response returned %h, status %02h (start of frame at %0d, gap %0d)",
                         word, status, first, gap));
      end
    end_check($sformatf("%0d runs, stale word dropped, awaited word delivered", runs));

    // The held word must survive a pixel reset that starts after the first
    // placeholder, even when the reset moves the live bank under the port.
    begin_check("pixel_reset_during_placeholders");
    pixels = scene_frame(16, 2, 9);
    for (int offset = 0; offset < 2; offset++) begin
      commit(1'b1);
      video_frame(pixels, 16, 2, 2);
      video_drain();
      write_knots(HELD_CURVE, HELD_KNOT, '{32'hc3a5_5a3c + 32'(offset)});
      fork
        table_read(HELD_CURVE, HELD_KNOT, 1'b1, word, status);
        begin
          while (ring_rx_current.size() < 17 + offset) @(posedge ring_clk);
          #(1.0);
          pulse_pixel_reset(RESET_MIN);
        end
      join
      if (status !== STATUS_DONE || word !== 32'hc3a5_5a3c + 32'(offset))
        fail($sformatf("read with a pixel reset after placeholder %0d returned %h with status %02h", 16 + offset,
                       word, status));
      ring_cycles(6);
      acknowledge();
    end
    end_check("word kept with the live bank reset under it");
  endtask

  // ==========================================================================
  // Test: fifo_reset
  // ==========================================================================

  // burst knots
  localparam int BURST_CURVE = CURVE_GRADE_HUE_GAIN;
  localparam int BURST_KNOT  = 20;

  function automatic logic [31:0] canonical(input int bank, input int index);
    return {8'h0a + 8'(bank), 8'(index), 16'h0000};
  endfunction

  function automatic bit bank_canonical(input int bank);
    for (int i = 0; i < 3; i++)
      if (!bank_known[bank][BURST_CURVE][BURST_KNOT + i] ||
          bank_word[bank][BURST_CURVE][BURST_KNOT + i] !== canonical(bank, i)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic restore_canonical();
    int shadow;

    for (int pass = 0; pass < 3; pass++) begin
      shadow = live_bank ? 0 : 1;
      for (int i = 0; i < 3; i++)
        if (!bank_known[shadow][BURST_CURVE][BURST_KNOT + i] ||
            bank_word[shadow][BURST_CURVE][BURST_KNOT + i] !== canonical(shadow, i))
          write_knots(BURST_CURVE, BURST_KNOT + i, '{canonical(shadow, i)});
      if (bank_canonical(0) && bank_canonical(1) && !live_bank) return;
      commit(1'b1);
      wait_no_pending_commit();
    end
    fail("burst knots could not be restored");
  endtask

  task automatic read_burst_knots(output logic [31:0] words [3]);
    for (int i = 0; i < 3; i++) begin
      logic [7:0] status;
      table_read(BURST_CURVE, BURST_KNOT + i, 1'b0, words[i], status);
      if (status !== STATUS_DONE) fail($sformatf("burst read returned %02h", status));
    end
  endtask

  // Count as prefix 5 a frame that crosses a pixel reset and still queues its
  // last write after the release, which the status rules allow.
  task automatic burst_run(input bit pixel_kind, input int offset, input bit video_on, output int prefix);
    byte_queue_t frames [3];
    logic [31:0] new_words [3];
    logic [31:0] first [3];
    logic [31:0] again [3];
    logic [31:0] bank0_last;
    logic [7:0]  value;
    bit          live_first;
    bit          reset_seen;
    int          start;

    // burst and reset
    for (int i = 0; i < 3; i++) new_words[i] = {8'hc0 + 8'(pixel_kind), 8'(offset), 8'(i), 8'h5a};
    frames[0] = frame_table_write(BURST_CURVE, BURST_KNOT, '{new_words[0], new_words[1]});
    frames[1] = frame_reg_write(REG_COMMIT, 8'h01);
    frames[2] = frame_table_write(BURST_CURVE, BURST_KNOT + 2, '{new_words[2]});
    if (video_on) background_start();
    else background_halt();
    reset_seen = 1'b0;
    ring_acquire();
    fork
      begin
        for (int f = 0; f < 3; f++) begin
          @(negedge ring_clk);
          #(1.0);
          if (!reset_seen) ring_drive_now(frames[f]);
        end
      end
      begin
        ring_cycles(offset);
        #(real'(offset % 6) * pix_period + 1.7);
        reset_seen = 1'b1;
        if (pixel_kind) pulse_pixel_reset(RESET_MIN);
        else pulse_ring_reset(RESET_MIN);
      end
    join
    ring_settle();
    ring_release();
    for (int i = 0; i < 3; i++) forget_knot(BURST_CURVE, BURST_KNOT + i);

    // outcome, read twice
    background_start();
    for (int i = 0; i < 4; i++) pix_cycles(background_width * background_lines * 2 + 40);
    wait_fifo_empty();

    read_register(REG_STATUS, value);
    live_first = value[0];
    if (pixel_kind && value[2] !== 1'b1) fail("pixel-reset flag not set");
    if (pixel_kind && value[0] !== 1'b0) fail("live bank not 0 after a pixel reset");
    if (pixel_kind) begin
      acknowledge();
      pix_cycles(300);
    end
    read_burst_knots(first);
    pix_cycles(400);
    wait_fifo_empty();
    read_register(REG_STATUS, value);
    if (value[0] !== live_first) fail("live bank changed after the reset settled");
    read_burst_knots(again);
    for (int i = 0; i < 3; i++)
      if (again[i] !== first[i]) fail($sformatf("burst knot %0d changed from %h to %h after the reset", i,
                                                first[i], again[i]));

    // prefix that took effect
    prefix = -1;
    if (pixel_kind) begin
      logic [7:0] status;
      commit(1'b1);
      wait_no_pending_commit();
      table_read(BURST_CURVE, BURST_KNOT + 2, 1'b0, bank0_last, status);
      if (first[0] === canonical(1, 0) && first[1] === canonical(1, 1) && first[2] === canonical(1, 2) &&
          bank0_last === canonical(0, 2)) prefix = 0;
      if (first[0] === new_words[0] && first[1] === canonical(1, 1) && first[2] === canonical(1, 2) &&
          bank0_last === canonical(0, 2)) prefix = 1;
      if (first[0] === new_words[0] && first[1] === new_words[1] && first[2] === canonical(1, 2) &&
          bank0_last === canonical(0, 2)) prefix = 2;
      if (first[0] === new_words[0] && first[1] === new_words[1] && first[2] === canonical(1, 2) &&
          bank0_last === new_words[2]) prefix = 4;
      if (first[0] === new_words[0] && first[1] === new_words[1] && first[2] === new_words[2] &&
          bank0_last === canonical(0, 2)) prefix = 5;
      for (int i = 0; i < 3; i++) model_set_knot(1, BURST_CURVE, BURST_KNOT + i, first[i]);
      model_set_knot(0, BURST_CURVE, BURST_KNOT + 2, bank0_last);
      for (int i = 0; i < 2; i++) model_set_knot(0, BURST_CURVE, BURST_KNOT + i, canonical(0, i));
    end else begin
      if (!live_first) begin
        if (first[0] === canonical(1, 0) && first[1] === canonical(1, 1) && first[2] === canonical(1, 2)) prefix = 0;
        if (first[0] === new_words[0] && first[1] === canonical(1, 1) && first[2] === canonical(1, 2)) prefix = 1;
        if (first[0] === new_words[0] && first[1] === new_words[1] && first[2] === canonical(1, 2)) prefix = 2;
        for (int i = 0; i < 3; i++) model_set_knot(1, BURST_CURVE, BURST_KNOT + i, first[i]);
      end else begin
        if (first[0] === canonical(0, 0) && first[1] === canonical(0, 1) && first[2] === canonical(0, 2)) prefix = 3;
        if (first[0] === canonical(0, 0) && first[1] === canonical(0, 1) && first[2] === new_words[2]) prefix = 4;
        for (int i = 0; i < 3; i++) model_set_knot(0, BURST_CURVE, BURST_KNOT + i, first[i]);
        for (int i = 0; i < 2; i++) model_set_knot(1, BURST_CURVE, BURST_KNOT + i, new_words[i]);
        model_set_knot(1, BURST_CURVE, BURST_KNOT + 2, canonical(1, 2));
      end
      live_bank = live_first;
    end
    if (prefix < 0)
      fail($sformatf("%s reset at cycle %0d left no prefix of the burst: live %0d, knots %h %h %h",
                     pixel_kind ? "pixel" : "ring", offset, live_first, first[0], first[1], first[2]));
    restore_canonical();
  endtask

  typedef struct {
    string name;
    real   pixel_fall;
    real   pixel_length;
    real   ring_fall;
    real   ring_length;
  } overlap_t;

  // stale entries, full FIFO
  task automatic overlap_run(input overlap_t pattern);
    logic [7:0]  value;
    logic [31:0] word;
    real         first_fall;

    // commit, acknowledge, commit, write
    background_halt();
    set_control(CONTROL_BYPASS);
    commit(1'b1);
    write_register(REG_CLEAR, 8'h04, STATUS_DONE);
    commit(1'b1);
    write_knots(BURST_CURVE, BURST_KNOT + 5, '{32'hdead_0001});
    expect_register(REG_STATUS, 8'h02, 8'h06, "STATUS with stale entries queued");

    // reset pattern
    ring_acquire();
    @(negedge ring_clk);
    #(7.0);
    first_fall = (pattern.pixel_fall < pattern.ring_fall) ? pattern.pixel_fall : pattern.ring_fall;
    fork
      begin
        #(pattern.pixel_fall - first_fall);
        pulse_pixel_reset(pattern.pixel_length);
      end
      begin
        #(pattern.ring_fall - first_fall);
        pulse_ring_reset(pattern.ring_length);
      end
    join
    ring_settle();
    ring_release();

    // nothing stale may run
    ring_cycles(4);
    expect_register(REG_STATUS, 8'h04, 8'h1f, {pattern.name, ": STATUS after the resets"});
    background_start();
    pix_cycles(600);
    wait_fifo_empty();
    expect_register(REG_STATUS, 8'h04, 8'h1f, {pattern.name, ": STATUS after frames"});
    acknowledge();
    pix_cycles(600);
    wait_fifo_empty();
    expect_register(REG_STATUS, 8'h00, 8'h1f, {pattern.name, ": STATUS after acknowledge and frames"});
    table_read(BURST_CURVE, BURST_KNOT + 5, 1'b0, word, value);
    if (word === 32'hdead_0001) fail({pattern.name, ": a stale write reached the shadow bank"});
    background_halt();
  endtask

  task automatic test_fifo_reset();
    int          prefixes [6];
    overlap_t    patterns [$];
    overlap_t    p;
    real         period;
    int          prefix;

    power_up();
    acknowledge();
    need_none();
    background_width  = 8;
    background_lines  = 2;
    background_hblank = 2;
    background_vblank = 4;
    background_start();
    for (int i = 0; i < 6; i++) forget_knot(BURST_CURVE, BURST_KNOT + i);
    write_knots(BURST_CURVE, BURST_KNOT + 5, '{32'h5555_0000});
    commit(1'b1);
    write_knots(BURST_CURVE, BURST_KNOT + 5, '{32'h5555_0000});
    commit(1'b1);
    restore_canonical();

    foreach (prefixes[i]) prefixes[i] = 0;
    for (int kind = 0; kind < 2; kind++) begin
      begin_check(kind == 1 ? "burst_pixel_reset" : "burst_ring_reset");
      foreach (prefixes[i]) prefixes[i] = 0;
      for (int offset = 0; offset < 34; offset++) begin
        burst_run(kind == 1, offset, offset % 2 == 0, prefix);
        if (prefix >= 0) prefixes[prefix]++;
      end
      end_check($sformatf("34 reset cycles, prefixes 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d, last write after release %0d",
                          prefixes[0], prefixes[1], prefixes[2], prefixes[3], prefixes[4], prefixes[5]));
    end

    begin_check("overlapping_resets");
    period = pix_period;
    patterns.push_back('{"both minimum",           0.0, RESET_MIN, 0.0, RESET_MIN});
    patterns.push_back('{"both, pixel 10 ns late", 10.0, RESET_MIN, 0.0, RESET_MIN});
    patterns.push_back('{"both, ring 10 ns late",  0.0, RESET_MIN, 10.0, RESET_MIN});
    patterns.push_back('{"ring 0.2 pixel cycle before pixel release", 0.0, 2000.0, 2000.0 - 0.2 * period, RESET_MIN});
    patterns.push_back('{"ring 0.5 pixel cycle before pixel release", 0.0, 2000.0, 2000.0 - 0.5 * period, RESET_MIN});
    patterns.push_back('{"ring 0.9 pixel cycle before pixel release", 0.0, 2000.0, 2000.0 - 0.9 * period, RESET_MIN});
    patterns.push_back('{"ring 1 cycle before pixel release",  0.0, 2000.0, 2000.0 - RING_PERIOD, RESET_MIN});
    patterns.push_back('{"ring 2 cycles before pixel release", 0.0, 2000.0, 2000.0 - 2.0 * RING_PERIOD, RESET_MIN});
    patterns.push_back('{"ring 3 cycles before pixel release", 0.0, 2000.0, 2000.0 - 3.0 * RING_PERIOD, RESET_MIN});

    // Repeat the three pixel phases with the ring pulse three ring cycles
    // earlier, since the ring side's internal reset asserts three ring edges
    // after its port falls. The ring reset then overlaps the ring side's view
    // of the pixel reset by two cycles.
    patterns.push_back('{"ring 3 cycles and 0.2 pixel cycle before pixel release", 0.0, 2000.0,
                         2000.0 - 3.0 * RING_PERIOD - 0.2 * period, RESET_MIN});
    patterns.push_back('{"ring 3 cycles and 0.5 pixel cycle before pixel release", 0.0, 2000.0,
                         2000.0 - 3.0 * RING_PERIOD - 0.5 * period, RESET_MIN});
    patterns.push_back('{"ring 3 cycles and 0.9 pixel cycle before pixel release", 0.0, 2000.0,
                         2000.0 - 3.0 * RING_PERIOD - 0.9 * period, RESET_MIN});

    patterns.push_back('{"pixel 0.5 cycle before ring release", 2000.0 - 0.5 * RING_PERIOD, RESET_MIN, 0.0, 2000.0});
    patterns.push_back('{"pixel 1 cycle before ring release",   2000.0 - RING_PERIOD, RESET_MIN, 0.0, 2000.0});
    patterns.push_back('{"pixel 2 cycles before ring release",  2000.0 - 2.0 * RING_PERIOD, RESET_MIN, 0.0, 2000.0});
    patterns.push_back('{"pixel 3 cycles before ring release",  2000.0 - 3.0 * RING_PERIOD, RESET_MIN, 0.0, 2000.0});
    patterns.push_back('{"ring right after pixel release", 0.0, RESET_MIN, RESET_MIN + 1.0, RESET_MIN});
    patterns.push_back('{"pixel 1 ns before ring release", RESET_MIN - 1.0, RESET_MIN, 0.0, RESET_MIN});
    patterns.push_back('{"ring inside a long pixel reset", 0.0, 2000.0, 800.0, RESET_MIN});
    patterns.push_back('{"pixel inside a long ring reset", 800.0, RESET_MIN, 0.0, 2000.0});
    patterns.push_back('{"overlap 1 ring cycle", 0.0, RESET_MIN, RESET_MIN - RING_PERIOD, RESET_MIN});
    patterns.push_back('{"overlap 2 ring cycles", RESET_MIN - 2.0 * RING_PERIOD, RESET_MIN, 0.0, RESET_MIN});
    patterns.push_back('{"overlap 3 ring cycles", 0.0, RESET_MIN, RESET_MIN - 3.0 * RING_PERIOD, RESET_MIN});
    foreach (patterns[i]) overlap_run(patterns[i]);
    background_start();
    end_check($sformatf("%0d overlap patterns with four stale entries", patterns.size()));
    background_halt();
    video_drain();
  endtask

  // ==========================================================================
  // Test: ring_reset
  // ==========================================================================

  task automatic test_ring_reset();
    word_queue_t words, old_words, pixels;
    byte_queue_t tx, rx;
    logic [31:0] word;
    logic [7:0]  value, status;
    int          start, out_before, executed, dropped, late_releases;
    bit          ok;

    power_up();
    acknowledge();
    need_none();

    begin_check("ring_release_in_long_write");
    words = {};
    for (int k = 0; k < 14; k++) begin
      logic [31:0] patterns [6];
      patterns = '{32'h0001_0001, 32'h0100_0100, 32'h0000_0101, 32'h0002_0200, 32'h0001_0100, 32'h0101_0001};
      words.push_back(patterns[k % 6]);
    end
    words.push_back(32'h0003_000a);
    words.push_back(32'h0001_0101);
    old_words = {};
    foreach (words[i]) old_words.push_back(32'h6000_0000 + 32'(i));
    write_knots(CURVE_QUAL_SAT, 40, old_words);
    write_knots(CURVE_QUAL_HUE, 10, '{32'h6100_0000});
    tx = frame_table_write(CURVE_QUAL_SAT, 40, words);
    late_releases = 0;
    for (int j = 0; j < tx.size(); j++) begin
      // release at byte j
      ring_acquire();
      ring_rx_frames.delete();
      ring_rx_starts.delete();
      @(negedge ring_clk);
      #(5.0);
      ring_rst_n = 1'b0;
      ring_cycles(9);
      out_before = ring_out_cycles;
      fork
        ring_drive(tx, start);
        begin
          ring_cycles(j + 1);
          #(5.0);
          ring_rst_n = 1'b1;
        end
      join
      // next frame, one cycle later
      ring_drive(frame_reg_read(REG_STATUS), start);
      ring_cycles(6);
      // Expect the next frame to be dropped whole where the internal reset
      // releases at or after the idle cycle before it, since the node has then
      // not sampled ring_in_frame low.
      if (ring_release_edge >= start) begin
        late_releases++;
        if (ring_out_cycles != out_before)
          fail($sformatf("after a release at byte %0d the ring sent %0d bytes, expected none", j,
                         ring_out_cycles - out_before));
      end else if (ring_out_cycles != out_before + 5 || ring_rx_frames.size() != 1)
        fail($sformatf("after a release at byte %0d the ring sent %0d bytes in %0d frames, expected one frame of 5",
                       j, ring_out_cycles - out_before, ring_rx_frames.size()));
      else begin
        rx = ring_rx_frames[0];
        if (ring_rx_starts[0] != start + 3) fail($sformatf("status frame after byte %0d left out of step", j));
        if (rx[4] !== STATUS_DONE || rx[3][3:0] !== {3'b000, live_bank})
          fail($sformatf("STATUS %02h with status %02h after a release at byte %0d", rx[3], rx[4], j));
      end
      ring_rx_frames.delete();
      ring_rx_starts.delete();
      ring_release();
      if (j % 8 == 0) expect_register(REG_CONTROL, 8'h01, 8'hff, "CONTROL after a release mid-frame");
    end
    for (int i = 0; i < words.size(); i++) read_knot(CURVE_QUAL_SAT, 40 + i, word);
    read_knot(CURVE_QUAL_HUE, 10, word);
    expect_register(REG_STATUS, {7'b0, live_bank}, 8'h1f, "STATUS after every release offset");
    end_check($sformatf("%0d release offsets, no write, commit or tail; next frame dropped after %0d late releases",
                        tx.size(), late_releases));

    // Expect the first frame dropped whole unless the node sampled
    // ring_in_frame low after its internal reset released.
    begin_check("first_frame_after_ring_reset");
    executed = 0;
    dropped  = 0;
    for (int k = 0; k < 7; k++) begin
      ring_acquire();
      ring_rx_frames.delete();
      ring_rx_starts.delete();
      @(negedge ring_clk);
      #(5.0);
      pulse_ring_reset(RESET_MIN);
      for (int i = 0; i < k; i++) @(negedge ring_clk);
      tx = frame_reg_write(REG_CONTROL, 8'h02 + 8'(k % 2) * 8'h04);
      ring_drive(tx, start);
      ring_cycles(6);
      if (ring_rx_frames.size() == 0) begin
        dropped++;
        if (ring_release_edge < start) fail($sformatf("frame %0d cycles after the release was dropped", k));
        ring_release();
        expect_register(REG_CONTROL, 8'h01, 8'hff, "CONTROL after a dropped first frame");
      end else begin
        rx = ring_rx_frames.pop_front();
        executed++;
        if (ring_release_edge >= start)
          fail($sformatf("frame %0d cycles after the release was executed before the node saw ring_in_frame low",
                         k));
        if (ring_rx_starts[0] != start + 3 || rx.size() != 5 || rx[4] !== STATUS_DONE)
          fail($sformatf("first frame %0d cycles after the release came back partly", k));
        ring_rx_frames.delete();
        ring_rx_starts.delete();
        ring_release();
        ring_control = tx[3][2:0];
        expect_register(REG_CONTROL, tx[3], 8'hff, "CONTROL after the first frame");
      end
    end
    write_register(REG_CONTROL, 8'h01, STATUS_DONE);
    end_check($sformatf("first frame 0 to 6 cycles after release: %0d executed, %0d dropped whole", executed,
                        dropped));

    begin_check("ring_reset_read_behind_commit");
    background_start();
    write_knots(CURVE_GRADE_ROTATION, 70, '{32'haaaa_0001, 32'hbbbb_0002});
    commit(1'b1);
    write_knots(CURVE_GRADE_ROTATION, 70, '{32'haaaa_0001, 32'hbbbb_0002});
    set_control(CONTROL_BYPASS);
    for (int v = 0; v < 6; v++) begin
      background_halt();
      commit(1'b1);
      table_read(CURVE_GRADE_ROTATION, 70, 1'b0, word, status);
      if (status !== STATUS_LATE) fail($sformatf("read behind a waiting commit returned %02h", status));
      if (v % 2 == 1) begin
        ring_acquire();
        tx = frame_table_read(CURVE_GRADE_ROTATION, 70);
        fork
          ring_drive(tx, start);
          begin
            ring_cycles(8);
            #(3.0);
            pulse_ring_reset(RESET_MIN);
          end
        join
      end else begin
        ring_acquire();
        @(negedge ring_clk);
        #(3.0);
        pulse_ring_reset(RESET_MIN);
      end
      ring_settle();
      ring_release();
      fork
        begin
          ring_cycles(v * 3);
          background_start();
        end
        begin
          table_read(CURVE_GRADE_ROTATION, 71, 1'b1, word, status);
          if (status == STATUS_DONE && word === 32'haaaa_0001) fail("new read received the old read's word");
        end
      join
      background_start();
      read_knot(CURVE_GRADE_ROTATION, 71, word);
      read_knot(CURVE_GRADE_ROTATION, 70, word);
      wait_fifo_empty();
    end
    background_halt();
    video_drain();
    end_check("six ring resets with a read queued behind a commit");

    begin_check("ring_reset_during_transfers");
    write_knots(CURVE_QUAL_LUMA, 90, '{32'h9a9a_1234, 32'h9b9b_5678});
    background_start();
    for (int j = 0; j < 24; j++) begin
      ring_acquire();
      tx = frame_table_read(CURVE_QUAL_LUMA, 90);
      fork
        ring_drive(tx, start);
        begin
          ring_cycles(j + 1);
          #(real'(j % 6) * pix_period + 0.7);
          pulse_ring_reset(RESET_MIN);
        end
      join
      ring_settle();
      ring_release();
      read_knot(CURVE_QUAL_LUMA, 91 - j % 2, word);
    end
    background_halt();
    video_drain();
    end_check("24 reset offsets over a table read round trip");

    begin_check("ring_reset_mid_traffic");
    pixels = scene_frame(32, 8, 5);
    need_pixels(pixels);
    set_shape(8);
    sync_shadow();
    set_control(3'b000);
    commit(1'b1);
    set_control(3'b000);
    for (int r = 0; r < 3; r++) begin
      fork
        begin
          for (int i = 0; i < 3; i++) video_frame(pixels, 32, 2, 4);
        end
        begin
          words = {};
          for (int k = 0; k < 40; k++) words.push_back(32'h3c00_0000 + 32'(k + r * 64));
          ring_acquire();
          tx = frame_table_write(CURVE_QUAL_LUMA, 150, words);
          fork
            ring_drive(tx, start);
            begin
              ring_cycles(30 + r * 17);
              #(4.0 + r);
              pulse_ring_reset(RESET_MIN);
            end
          join
          for (int k = 0; k < 40; k++) bank_known[live_bank ? 0 : 1][CURVE_QUAL_LUMA][150 + k] = 1'b0;
          ring_settle();
          ring_release();
          expect_register(REG_CONTROL, 8'h01, 8'hff, "CONTROL after a ring reset");
          expect_register(REG_STATUS, {7'b0, live_bank}, 8'h1d, "STATUS after a ring reset");
        end
      join
    end
    video_drain();
    set_control(3'b000);
    end_check("video unchanged across three ring resets cutting a write");
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================

  bit random_stop    = 1'b0;
  // Keep ring resets off frames that carry a commit, an acknowledge or a
  // CONTROL write, since the model could not tell whether they took effect.
  bit ring_critical  = 1'b0;
  bit reset_pending  = 1'b0;

  task automatic begin_critical();
    wait (reset_pending == 1'b0);
    ring_critical = 1'b1;
  endtask

  task automatic random_ring_op();
    int          choice, curve, start, length;
    word_queue_t words;
    logic [31:0] word;
    logic [7:0]  status, value;
    byte_queue_t tx, rx;
    bit          ok;

    // weighted choice
    choice = urand(0, 99);
    if (choice < 30) begin
      if (model_commit_waiting()) return;
      curve  = urand(0, 5);
      start  = urand(0, 255);
      length = urand(1, 12);
      words  = {};
      for (int i = 0; i < length; i++) words.push_back(random_word(random_state));
      table_write(curve, start, words, status);
      if (status != STATUS_DONE && status != STATUS_PIXEL_RESET && status != 8'h00)
        fail($sformatf("random table write returned %02h", status));
    end else if (choice < 50) begin
      table_read(urand(0, 5), urand(0, 255), 1'b0, word, status);
    end else if (choice < 58) begin
      begin_critical();
      write_register(REG_CONTROL, 8'(urand(0, 255)), STATUS_DONE);
      ring_critical = 1'b0;
    end else if (choice < 64) begin
      reg_read(REG_CONTROL, value, status);
      if (status == STATUS_DONE && value !== {5'b0, ring_control})
        fail($sformatf("CONTROL reads %02h, expected %02h", value, ring_control));
    end else if (choice < 72) begin
      reg_read(REG_STATUS, value, status);
      if (status == STATUS_DONE && value[7:5] !== 3'b000) fail("STATUS bits 7:5 are not 0");
      if (status == STATUS_DONE && value[3] !== overflow_flag)
        fail($sformatf("STATUS overflow flag is %b, expected %b", value[3], overflow_flag));
    end else if (choice < 82) begin
      bit swap;
      if (model_commit_waiting()) return;
      swap = urand(0, 1);
      if (!ring_control[0]) begin
        if (!bank_complete(swap ? (live_bank ? 0 : 1) : (live_bank ? 1 : 0))) begin
          begin_critical();
          write_register(REG_CONTROL, {5'b0, ring_control | CONTROL_BYPASS}, STATUS_DONE);
          ring_critical = 1'b0;
        end
      end
      begin_critical();
      host_commit(swap, status);
      ring_critical = 1'b0;
    end else if (choice < 88) begin
      if (!reset_flag && urand(0, 3) != 0) return;
      begin_critical();
      reg_write(REG_CLEAR, 8'(urand(0, 1)) << 3 | 8'h04, status);
      ring_critical = 1'b0;
    end else if (choice < 94) begin
      length = urand(1, 24);
      tx = {8'(urand(1, 255))};
      while (tx.size() < length) tx.push_back(8'(urand(0, 255)));
      ring_transfer(tx, rx, ok);
      if (ok) begin
        if (rx[0] !== tx[0] - 8'd1) fail("forwarded frame lost its hop count");
        check_unchanged(tx, rx, 1, length - 1, "random forwarded frame");
      end
    end else begin
      length = urand(2, 12);
      tx = {8'h00, 8'(urand(5, 255))};
      while (tx.size() < length) tx.push_back(8'(urand(0, 255)));
      ring_command(tx, rx, status, ok);
      if (ok && status !== STATUS_BAD) fail($sformatf("unknown command %02h returned %02h", tx[1], status));
    end
  endtask

  task automatic test_random();
    int          frame, resets, ops;
    word_queue_t pixels;
    bit          video_done;

    random_state = seed ^ 32'h9e37_79b9;
    video_state  = seed * 32'd2654435761 + 32'd1;
    power_up();
    acknowledge();

    begin_check("random_tables_loaded");
    set_random();
    need_all();
    sync_shadow();
    commit(1'b1);
    video_frame(random_pixels(64), 16, 2, 4);
    set_random();
    sync_shadow();
    set_control(3'(urand(0, 7)) & 3'b110);
    commit(1'b1);
    end_check("random words in both banks");

    begin_check("random_traffic");
    frame            = 0;
    resets           = 0;
    ops              = 0;
    video_done       = 1'b0;
    random_stop      = 1'b0;
    ring_idle_random = 1'b1;
    fork
      // random video
      begin
        while (!random_stop) begin
          int width, lines;
          width         = urand(4, 48);
          lines         = urand(1, 6);
          video_garbage = urand(0, 1);
          video_frame(random_pixels(width * lines), width, urand(0, 12), urand(0, 30));
          frame++;
        end
        video_done = 1'b1;
      end
      // random ring operations
      begin
        while (!random_stop) begin
          random_ring_op();
          ops++;
          ring_cycles(urand(0, 6));
        end
      end
      // random resets
      begin
        for (int epoch = 0; epoch < 6; epoch++) begin
          int kind;
          ring_cycles(urand(300, 700));
          kind = urand(0, 2);
          if (kind != 1) begin
            reset_pending = 1'b1;
            wait (ring_critical == 1'b0);
          end
          #(real'(urand(0, 399)) / 10.0);
          $display("NOTE %0.1f ns random reset of kind %0d (0 ring, 1 pixel, 2 both)", $realtime, kind);
          case (kind)
            0: pulse_ring_reset(RESET_MIN + real'(urand(0, 200)));
            1: pulse_pixel_reset(RESET_MIN + real'(urand(0, 200)));
            default: begin
              ring_rst_n = 1'b0;
              #(real'(urand(0, 120)));
              pulse_pixel_reset(RESET_MIN + real'(urand(0, 100)));
              ring_rst_n = 1'b1;
            end
          endcase
          resets++;
          reset_pending = 1'b0;
          ring_cycles(12);
        end
        random_stop = 1'b1;
      end
    join
    video_garbage    = 1'b0;
    ring_idle_random = 1'b0;
    video_drain();
    end_check($sformatf("%0d frames, %0d ring operations, %0d resets, %0d commits applied", frame, ops, resets,
                        commits_applied));
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "vectors":  watchdog_ns = 8.0e6;
      "workload": watchdog_ns = 3.0e6;
      default:    watchdog_ns = 5.0e6;
    endcase
    #(1.0);
    pix_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    #(40.0);
    monitors_armed = 1'b1;
    $display("RUN test=%s seed=%0d period_ns=%0.3f", test_name, seed, pix_period);
    if (!(test_name inside {"workload", "vectors", "neutral", "edges", "commit", "pixel_reset", "ring",
                            "fifo_reset", "ring_reset", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
    test_go = 1'b1;
    wait (test_done == 1'b1);
    video_drain();
    finish_run();
  end

  // Run each test in its own process, for the same reason as the engines.
  initial begin wait (test_go); if (test_name == "workload")    begin test_workload();    test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "vectors")     begin test_vectors();     test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "neutral")     begin test_neutral();     test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "edges")       begin test_edges();       test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "commit")      begin test_commit();      test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "pixel_reset") begin test_pixel_reset(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "ring")        begin test_ring();        test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "fifo_reset")  begin test_fifo_reset();  test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "ring_reset")  begin test_ring_reset();  test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "random")      begin test_random();      test_done = 1'b1; end end

  initial begin
    #(2.0);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    finish_run();
  end

  function automatic void finish_run();
    if (pixels_out == 0) fail("no pixel reached the output");
    if (latency_max != latency_min && pixels_out > 0)
      fail($sformatf("latency ranged from %0d to %0d cycles", latency_min, latency_max));
    $display("SUMMARY pixels in %0d, out %0d, checked %0d, optional dropped %0d, frames %0d, reads compared %0d",
             pixels_in, pixels_out, pixels_checked, optional_dropped, frames_sent, reads_compared);
    $display("SUMMARY errors %0d", errors);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", pix_edges);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
