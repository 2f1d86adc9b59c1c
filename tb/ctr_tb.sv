// Top-level testbench
`timescale 1ns/1ps
module ctr_tb;
  import ctr_tb_pkg::*;

  localparam int MAX_SAMPLES = 1 << 21;
  localparam int MAX_SYMBOLS = 1 << 18;
  localparam int MAX_EVENTS = 1 << 12;
  localparam int MAX_CHECKS = 32;
  localparam int CHECK_WORDS = 9;
  localparam int MAX_DISTANCE = 21;
  localparam int MAX_ERRORS = 12;
  localparam int MIN_PACING = 6;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real SCAN_PERIOD_NS = 40.0;

  // The ring's view of the core reset passes synchronizers, so the bench
  // judges the core-in-reset flags only once rst_n has held this long.
  localparam real RESET_VIEW_NS = 8 * RING_PERIOD_NS;

  // A status check lets the input rest this long before it waits for a
  // snapshot, because the fine search's scan of 512 averages runs on after
  // the last sample of its frame.
  localparam int SETTLE_CYCLES = 2000;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic sym_valid;
  logic [9:0] sym_i;
  logic [9:0] sym_q;
  logic sym_frame_start;
  logic sym_header;
  logic [1:0] sym_pn;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ctr_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .sym_valid       (sym_valid),
    .sym_i           (sym_i),
    .sym_q           (sym_q),
    .sym_frame_start (sym_frame_start),
    .sym_header      (sym_header),
    .sym_pn          (sym_pn),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run state
  string case_name = "";
  string case_root = "tests/cases";
  string case_folder = "";
  int errors = 0;
  real period_ns = 8.333;
  real watchdog_end_ns = 0.0;
  logic [31:0] random_state = 32'h2545_F491;

  // Vectors
  logic [24:0] samples [MAX_SAMPLES];
  logic [56:0] expected [MAX_SYMBOLS];
  logic [64:0] events [MAX_EVENTS];
  logic [31:0] meta [3];
  logic [32:0] status_file [MAX_CHECKS * CHECK_WORDS];
  int n_samples = 0;
  int n_expected = 0;
  int n_events = 0;
  int n_checks = 0;
  int pacing = MIN_PACING;

  // Sample bookkeeping
  longint drive_cycle [MAX_SAMPLES];
  int samples_sent = 0;
  longint last_sample_cycle = -1000;

  // East-port checker state
  int exp_index = 0;
  int ref_distance = -1;
  longint last_beat_cycle = -1000;
  logic [23:0] last_outputs = '0;
  bit reset_seen_by_east = 1'b1;
  int frames_started = 0;
  int core_resets = 0;

  // Ring state
  bit ring_busy = 1'b0;
  bit ring_checking = 1'b0;
  bit east_checking = 1'b0;
  bit core_configured = 1'b0;
  bit apply_unconfirmed = 1'b0;
  bit apply_after_reset = 1'b0;
  bit poller_on = 1'b0;
  bit poller_done = 1'b1;
  bit ring_reset_running = 1'b0;
  bit early_apply_done = 1'b1;
  bit apply_stream_pending = 1'b0;
  real core_reset_changed_ns = 0.0;
  logic [31:0] config_model [16];
  logic [95:0] reply_queue [$];

  // Cycle counts
  longint cycle = 0;

  // Reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL (%s)", case_name);
      $finish;
    end
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Clocks

  // Run scan_clk only in the test-mode check, which stops clk and ring_clk low
  // Elsewhere scan_clk rests low, because once test_mode is driven the clock
  // muxes are no longer constant, and every scan_clk edge would cost the
  // simulator a pass over the design's triggers.
  bit clocks_running = 1'b1;
  bit scan_running = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    forever #(period_ns / 2.0) clk = clocks_running && !clk;
  end

  // Start the ring and scan clocks off the core clock's edges
  initial begin
    #3.0;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = clocks_running && !ring_clk;
  end

  initial begin
    #1.0;
    forever begin
      wait (scan_running);
      #(SCAN_PERIOD_NS / 2.0) scan_clk = scan_running && !scan_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // East-port checker

  function automatic string symbol_text(logic [31:0] word);
    return $sformatf("fs %0d hdr %0d pn %0d i %0d q %0d", word[31], word[30], word[29:28],
                     $signed(word[19:10]), $signed(word[9:0]));
  endfunction

  // Compare one sym_valid beat with the next expected word
  function automatic void east_beat();
    logic [31:0] got;
    logic [31:0] want;
    int trigger;
    longint distance;

    got = {sym_frame_start, sym_header, sym_pn, 8'd0, sym_i, sym_q};
    if (exp_index >= n_expected) begin
      fail($sformatf("east port: extra symbol after %0d expected ones (%s)", n_expected, symbol_text(got)));
      return;
    end
    want = expected[exp_index][31:0];
    trigger = int'(expected[exp_index][55:32]);
    if (got !== want) begin
      fail($sformatf("east port: symbol %0d mismatch, expected %s, got %s", exp_index, symbol_text(want),
                     symbol_text(got)));
    end
    if (trigger >= samples_sent) begin
      fail($sformatf("east port: symbol %0d arrived before its trigger sample %0d was driven", exp_index, trigger));
    end else begin
      distance = cycle - drive_cycle[trigger];
      if (distance > MAX_DISTANCE) begin
        fail($sformatf("east port: symbol %0d took %0d cycles from sample %0d, more than %0d", exp_index, distance,
                       trigger, MAX_DISTANCE));
      end else if (ref_distance < 0) begin
        ref_distance = int'(distance);
        $display("east port: first symbol %0d cycles after its trigger sample was driven", distance);
      end else if (distance != ref_distance) begin
        fail($sformatf("east port: symbol %0d took %0d cycles from sample %0d, earlier symbols %0d", exp_index,
                       distance, trigger, ref_distance));
      end
    end
    if (cycle - last_beat_cycle < MIN_PACING) begin
      fail($sformatf("east port: symbol %0d only %0d cycles after the previous one", exp_index,
                     cycle - last_beat_cycle));
    end
    if (sym_frame_start) begin
      frames_started++;
      $display("east port: frame starts at symbol %0d (pn %0d) at %0.1f ns", exp_index, sym_pn, $realtime);
    end
    last_beat_cycle = cycle;
    exp_index++;
  endfunction

  // Sample the east port in the middle of each cycle
  always @(negedge clk) begin
    logic [23:0] outputs;
    int trigger;
    int limit;

    outputs = {sym_frame_start, sym_header, sym_pn, sym_i, sym_q};
    if (east_checking) begin
      if ($isunknown({sym_valid, outputs})) begin
        fail("east port: unknown value on sym_* after reset");
      end
      if (!rst_n && sym_valid) begin
        fail("east port: sym_valid high during core reset");
      end
      if (sym_valid) begin
        east_beat();
      end else if (rst_n && !reset_seen_by_east && outputs !== last_outputs) begin
        fail("east port: symbol outputs changed without sym_valid");
      end

      // Report a symbol whose time has passed
      if (exp_index < n_expected) begin
        trigger = int'(expected[exp_index][55:32]);
        limit = ref_distance < 0 ? MAX_DISTANCE : ref_distance;
        if (trigger < samples_sent && cycle - drive_cycle[trigger] > limit) begin
          fail($sformatf("east port: symbol %0d (%s) missing, trigger sample %0d", exp_index,
                         symbol_text(expected[exp_index][31:0]), trigger));
          exp_index++;
        end
      end
    end
    last_outputs = outputs;
    reset_seen_by_east = !rst_n;
  end

  // Sent-frame checker
  // Every frame that leaves is compared with the frame that was transmitted
  // at that place in the stream, from frames.hex and symbols.hex, so that the
  // check does not rest on which frames the model sends.

  localparam int MAX_FRAMES = 1024;
  localparam int MAX_TRANSMITTED = 1 << 20;
  localparam int MAX_FRAME_SYMBOLS = 945 + 3780;
  localparam int BODY_SYMBOLS = 3780;

  // 16QAM levels split at 2 / sqrt(5) of the header level
  localparam real QAM_SPLIT = 0.894427;

  // A frame start leaves when the symbol F + 32 younger is interpolated, so
  // it is matched with the transmitted frame whose header lies that far back.
  localparam int SEND_DELAY_SYMBOLS = 32;

  logic [64:0] frame_file [MAX_FRAMES];
  logic [4:0] transmitted_symbols [MAX_TRANSMITTED];
  int n_frames = 0;
  bit frame_checking = 1'b0;

  // Frame being received
  bit frame_open = 1'b0;
  int frame_number = 0;
  int frame_source = 0;
  int frame_mode = 0;
  int frame_count = 0;
  real frame_offset = 0.0;
  logic [9:0] frame_i [MAX_FRAME_SYMBOLS];
  logic [9:0] frame_q [MAX_FRAME_SYMBOLS];
  logic [3:0] frame_flags [MAX_FRAME_SYMBOLS];

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic int header_symbols(int mode);
    return mode == 0 ? 420 : mode == 1 ? 595 : 945;
  endfunction

  function automatic real frame_instant(int frame);
    return real'(frame_file[frame][63:32]) / 256.0;
  endfunction

  // Load the transmitted frames; a case with expected symbols must have them
  task automatic load_frames();
    int handle;
    int total;

    n_frames = 0;
    frame_checking = 1'b0;
    handle = $fopen({case_folder, "/frames.hex"}, "r");
    if (handle == 0) begin
      if (n_expected > 0) begin
        fail("frame check: frames.hex is missing from a case with symbols");
      end
      return;
    end
    $fclose(handle);
    foreach (frame_file[index]) begin
      frame_file[index] = {1'b1, 64'd0};
    end
    $readmemh({case_folder, "/frames.hex"}, frame_file);
    while (n_frames < MAX_FRAMES && !frame_file[n_frames][64]) begin
      n_frames++;
    end
    if (n_frames == 0) begin
      fail("frame check: frames.hex holds no frame");
      return;
    end
    total = int'(frame_file[n_frames - 1][23:0]) + header_symbols(int'(frame_file[n_frames - 1][29:28]))
            + BODY_SYMBOLS;
    check_file("symbols.hex");
    transmitted_symbols[total - 1] = 5'h10;
    if (total < MAX_TRANSMITTED) transmitted_symbols[total] = 5'h10;
    $readmemh({case_folder, "/symbols.hex"}, transmitted_symbols);
    if (transmitted_symbols[total - 1][4] || (total < MAX_TRANSMITTED && !transmitted_symbols[total][4])) begin
      fail("frame check: symbols.hex does not hold the symbols of frames.hex");
    end
    frame_checking = 1'b1;
    $display("frame check: %0d transmitted frames, %0d symbols", n_frames, total);
  endtask

  // Judge the frame received so far against its transmitted frame
  function automatic void judge_frame(string ending);
    int length;
    int header;
    int first;
    bit qam;
    real scale;
    int chips;
    int chips_seen;
    int decisions;
    int decisions_seen;
    int markers;
    int allowed;
    logic [3:0] want;
    logic [3:0] got;
    logic [3:0] mask;
    real level_i;
    real level_q;
    string modulation;
    string tally;

    header = header_symbols(frame_mode);
    length = header + BODY_SYMBOLS;
    first = int'(frame_file[frame_source][23:0]);
    qam = frame_file[frame_source][30];

    // Take the scale from the header, whose symbols sit at one unit on each axis
    scale = 0.0;
    chips_seen = frame_count < header ? frame_count : header;
    for (int j = 0; j < chips_seen; j++) begin
      scale += magnitude(real'($signed(frame_i[j]))) + magnitude(real'($signed(frame_q[j])));
    end
    scale = chips_seen > 0 ? scale / real'(2 * chips_seen) : 1.0;

    chips = 0;
    decisions = 0;
    markers = 0;
    decisions_seen = frame_count - chips_seen;
    for (int j = 0; j < frame_count; j++) begin
      level_i = real'($signed(frame_i[j]));
      level_q = real'($signed(frame_q[j]));
      got = {level_i < 0.0, magnitude(level_i) > QAM_SPLIT * scale, level_q < 0.0,
             magnitude(level_q) > QAM_SPLIT * scale};
      want = transmitted_symbols[first + j][3:0];
      mask = qam && j >= header ? 4'b1111 : 4'b1010;
      if (j < header) begin
        chips += (got & mask) == (want & mask);
      end else begin
        decisions += (got & mask) == (want & mask);
      end

      // Markers: frame start on symbol 0, header flag on the header, the frame's mode throughout
      if (frame_flags[j] != {j == 0, j < header, 2'(frame_mode)}) begin
        markers++;
      end
    end

    // QPSK and header chips allow no error; 16QAM allows 1% of the body
    // The model's frames at 25 dB lose up to 0.7% of their 16QAM decisions
    // at the plan's worst residual timing error of 0.25 sample, and none of
    // their QPSK decisions.
    allowed = qam ? decisions_seen / 100 : 0;
    modulation = "QPSK";
    if (qam) begin
      modulation = "16QAM";
    end
    tally = $sformatf("header %0d of %0d chips, body %0d of %0d decisions, %0d marker errors", chips, chips_seen,
                      decisions, decisions_seen, markers);
    $display("frame check: sent frame %0d is transmitted frame %0d (pn %0d, %s), %0d of %0d symbols%s, %s%s",
             frame_number, frame_source, frame_mode, modulation, frame_count, length, ending,
             $sformatf("marker %0.1f samples after its due sample: ", frame_offset), tally);
    if (chips != chips_seen || markers != 0 || decisions_seen - decisions > allowed) begin
      fail($sformatf("frame check: sent frame %0d differs from transmitted frame %0d (%s)", frame_number,
                     frame_source, tally));
    end
    frame_open = 1'b0;
  endfunction

  // Find the transmitted frame whose start is due now, and open the sent frame
  function automatic void open_frame();
    real now;
    real due;
    real best;
    int length;

    now = real'(samples_sent - 1);
    frame_mode = int'(sym_pn);
    length = header_symbols(frame_mode) + BODY_SYMBOLS;
    frame_source = -1;
    best = 0.0;
    for (int frame = 0; frame < n_frames; frame++) begin
      if (int'(frame_file[frame][29:28]) == frame_mode) begin
        due = frame_instant(frame) + 2.0 * real'(length + SEND_DELAY_SYMBOLS);
        if (frame_source < 0 || magnitude(now - due) < magnitude(best)) begin
          frame_source = frame;
          best = now - due;
        end
      end
    end
    frame_number++;
    if (frame_source < 0 || magnitude(best) > real'(length)) begin
      fail($sformatf("frame check: sent frame %0d (pn %0d) at sample %0d has no transmitted frame due near it",
                     frame_number, frame_mode, samples_sent - 1));
      return;
    end
    frame_offset = best;
    frame_count = 0;
    frame_open = 1'b1;
  endfunction

  always @(negedge clk) begin
    if (east_checking && frame_checking) begin
      if (!rst_n && frame_open) begin
        judge_frame(", cut by a core reset");
      end else if (sym_valid) begin
        if (sym_frame_start) begin
          if (frame_open) begin
            judge_frame(", cut by the next frame start");
            fail($sformatf("frame check: sent frame %0d left %0d symbols only", frame_number, frame_count));
          end
          open_frame();
        end else if (!frame_open) begin
          fail("frame check: a symbol left outside a frame");
        end
        if (frame_open) begin
          frame_i[frame_count] = sym_i;
          frame_q[frame_count] = sym_q;
          frame_flags[frame_count] = {sym_frame_start, sym_header, sym_pn};
          frame_count++;
          if (frame_count == header_symbols(frame_mode) + BODY_SYMBOLS) begin
            judge_frame("");
          end
        end
      end
    end
  end

  // Judge a frame that the end of the case cut
  task automatic end_frame_check();
    if (frame_open) begin
      judge_frame(", cut by the end of the case");
    end
    if (frame_checking) begin
      $display("frame check: %0d sent frames checked", frame_number);
    end
  endtask

  // Ring monitor

  logic taken_valid = 1'b0;
  logic [47:0] taken_data = '0;
  bit taken_ok = 1'b0;
  logic prev_valid = 1'b0;
  logic [47:0] prev_data = '0;
  bit prev_ok = 1'b0;
  real prev_taken_ns = 0.0;
  real taken_ns = 0.0;
  int ring_live = 0;

  // Return 1 when the core reset state seen by the ring is settled at time_ns
  function automatic bit core_reset_settled(real time_ns);
    return time_ns - core_reset_changed_ns > RESET_VIEW_NS;
  endfunction

  // Record what the node's input register takes at each rising edge
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_live = 0;
      for (int address = 0; address < 16; address++) begin
        config_model[address] = reset_value(8'(address));
      end
    end else begin
      ring_live++;
    end
    prev_valid = taken_valid;
    prev_data = taken_data;
    prev_ok = taken_ok;
    prev_taken_ns = taken_ns;
    taken_valid = ring_in_valid;
    taken_data = ring_in_data;
    taken_ok = ring_rst_n && ring_live >= 3;
    taken_ns = $realtime;
  end

  // Check one response against its request
  function automatic void check_response(logic [47:0] request, logic [47:0] response, real request_ns);
    logic [1:0] op;
    logic [7:0] address;
    logic [31:0] data;
    logic [5:0] hop;
    bit refused;

    op = request[47:46];
    address = request[39:32];
    data = response[31:0];
    hop = response[45:40];
    refused = hop[HOP_REFUSED];
    if (response[47:46] != OP_RESPONSE || hop[3:0] != 4'd0 || response[39:32] != address) begin
      fail($sformatf("ring: response %h to request %h has a wrong op, hop or address", response, request));
      return;
    end
    if (refused_by_map(op, address) && !refused) begin
      fail($sformatf("ring: request %h was not refused", request));
    end
    if (!refused_by_map(op, address) && address != REG_APPLY && refused) begin
      fail($sformatf("ring: request %h was refused", request));
    end
    if (address == REG_APPLY && op == OP_WRITE && hop[HOP_CORE_RESET] && !refused) begin
      fail("ring: APPLY accepted while the response shows the core in reset");
    end
    if (core_reset_settled(request_ns) && hop[HOP_CORE_RESET] != !rst_n) begin
      fail($sformatf("ring: response %h has core-in-reset flag %0d, rst_n is %0d", response,
                     hop[HOP_CORE_RESET], rst_n));
    end
    if (op == OP_WRITE && data != request[31:0]) begin
      fail($sformatf("ring: write response %h does not carry the written data of %h", response, request));
    end
    if (op == OP_READ && refused && data != 32'd0) begin
      fail($sformatf("ring: refused read response %h carries data", response));
    end
    if (op == OP_READ && !refused && address == REG_ID && data != ID_VALUE) begin
      fail($sformatf("ring: ID reads %h", data));
    end
    if (op == OP_READ && !refused && is_config(address)
        && (data & field_mask(address)) != (config_model[address] & field_mask(address))) begin
      fail($sformatf("ring: register %h reads %h, expected %h", address, data, config_model[address]));
    end
    if (op == OP_WRITE && !refused && is_config(address)) begin
      config_model[address] = request[31:0];
    end
  endfunction

  // Check each output slot against the frame taken one edge earlier
  always @(negedge ring_clk) begin
    logic expect_valid;
    logic [47:0] forwarded;

    if (ring_checking) begin
      if ($isunknown({ring_out_valid, ring_out_data})) begin
        fail("ring: unknown value on ring_out_* after reset");
      end
      expect_valid = prev_valid && prev_ok && ring_rst_n && ring_live >= 4;
      if (ring_out_valid !== expect_valid) begin
        fail($sformatf("ring: ring_out_valid is %b, expected %b (frame %h)", ring_out_valid, expect_valid,
                       prev_data));
      end else if (expect_valid) begin
        if (prev_data[45:40] == 6'd0 && (prev_data[47:46] == OP_WRITE || prev_data[47:46] == OP_READ)) begin
          check_response(prev_data, ring_out_data, prev_taken_ns);
          reply_queue.push_back({prev_data, ring_out_data});
        end else begin
          forwarded = prev_data;
          if (prev_data[47:46] == OP_WRITE || prev_data[47:46] == OP_READ) begin
            forwarded[45:40] = prev_data[45:40] - 6'd1;
          end
          if (ring_out_data !== forwarded) begin
            fail($sformatf("ring: frame %h left as %h, expected %h", prev_data, ring_out_data, forwarded));
          end
        end
      end
    end
  end

  // Ring bus-functional model

  task automatic ring_lock();
    while (ring_busy) begin
      @(posedge ring_clk);
    end
    ring_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_busy = 1'b0;
  endtask

  // Drive one ring slot at the falling edge
  task automatic ring_slot(bit valid, logic [47:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  // Wait until the monitor holds count responses
  task automatic ring_collect(int count);
    int waited;

    waited = 0;
    while (reply_queue.size() < count && waited < 6) begin
      @(posedge ring_clk);
      waited++;
    end
    if (reply_queue.size() < count) begin
      fail($sformatf("ring: %0d of %0d responses arrived", reply_queue.size(), count));
    end
  endtask

  function automatic logic [47:0] next_reply();
    logic [95:0] pair;

    if (reply_queue.size() == 0) begin
      return '0;
    end
    pair = reply_queue.pop_front();
    return pair[47:0];
  endfunction

  // Send one request with hop 0 and return its response
  task automatic ring_access(logic [1:0] op, logic [7:0] address, logic [31:0] data, output logic [47:0] response);
    reply_queue.delete();
    ring_slot(1'b1, ring_frame(op, 6'd0, address, data));
    ring_slot(1'b0, '0);
    ring_collect(1);
    response = next_reply();
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value, output logic [5:0] hop);
    logic [47:0] response;

    ring_access(OP_READ, address, 32'd0, response);
    value = response[31:0];
    hop = response[45:40];
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data, output logic [5:0] hop);
    logic [47:0] response;

    ring_access(OP_WRITE, address, data, response);
    hop = response[45:40];
  endtask

  // Write a register that must accept the write
  task automatic write_ok(logic [7:0] address, logic [31:0] data);
    logic [5:0] hop;

    ring_write(address, data, hop);
    if (hop[HOP_REFUSED]) begin
      fail($sformatf("ring: write of %h to register %h refused", data, address));
    end
  endtask

  task automatic read_value(logic [7:0] address, output logic [31:0] value);
    logic [5:0] hop;

    ring_read(address, value, hop);
  endtask

  // Poll STATUS until (STATUS & mask) == want
  task automatic poll_status(logic [31:0] mask, logic [31:0] want, int limit, string what,
                             output logic [31:0] status);
    int polls;

    polls = 0;
    read_value(REG_STATUS, status);
    while ((status & mask) != want && polls < limit) begin
      read_value(REG_STATUS, status);
      polls++;
    end
    if ((status & mask) != want) begin
      fail($sformatf("ring: STATUS %h after %0d reads, waiting for %s", status, polls + 1, what));
    end
  endtask

  // Wait for count rising edges of ring_clk, waking only twice
  task automatic wait_ring_cycles(int count);
    if (count > 0) begin
      @(posedge ring_clk);
    end
    if (count > 1) begin
      #(real'(count - 1) * RING_PERIOD_NS - RING_PERIOD_NS / 4.0);
      @(posedge ring_clk);
    end
  endtask

  // Send APPLY once; it must be accepted
  task automatic apply_once();
    logic [5:0] hop;

    ring_write(REG_APPLY, 32'd1, hop);
    if (hop[HOP_REFUSED]) begin
      fail("ring: APPLY refused with no apply in flight and the core out of reset");
    end
    apply_unconfirmed = 1'b1;
    core_configured = 1'b1;
  endtask

  // Send APPLY in every ring cycle until one is accepted
  // Returns the ring cycles from the first attempt to the accepted one.
  task automatic apply_stream(output int attempts);
    logic [47:0] response;
    bit accepted;
    int sent;

    reply_queue.delete();
    accepted = 1'b0;
    sent = 0;
    attempts = 0;
    while (!accepted && sent < 200) begin
      ring_slot(1'b1, ring_frame(OP_WRITE, 6'd0, REG_APPLY, 32'd1));
      sent++;
      @(posedge ring_clk);
      while (reply_queue.size() != 0 && !accepted) begin
        response = next_reply();
        attempts++;
        if (!response[40 + HOP_REFUSED]) begin
          accepted = 1'b1;
        end else if (!response[40 + HOP_CORE_RESET]) begin
          fail("ring: APPLY refused after a core reset without the core-in-reset flag");
        end
      end
    end
    ring_slot(1'b0, '0);
    wait_ring_cycles(3);

    // Check the attempts that were still in flight
    while (reply_queue.size() != 0) begin
      response = next_reply();
      if (!response[40 + HOP_REFUSED] || response[40 + HOP_CORE_RESET]) begin
        fail($sformatf("ring: APPLY right after an accepted one gave %h, expected a refusal", response));
      end
    end
    if (!accepted) begin
      fail("ring: no APPLY accepted after a core reset");
    end
    apply_unconfirmed = 1'b1;
    core_configured = 1'b1;
  endtask

  // Wait for the apply handshake to end and the core to report itself configured
  task automatic apply_confirm();
    logic [31:0] status;

    poll_status(32'h1 << STATUS_APPLY_BUSY | 32'h1 << STATUS_CONFIGURED, 32'h1 << STATUS_CONFIGURED, 100,
                "the apply to end", status);
    apply_unconfirmed = 1'b0;
    core_configured = 1'b1;
  endtask

  // Sample driver

  // Drive one sample slot at the falling edge
  task automatic sample_slot(bit valid, logic [23:0] word);
    @(negedge clk);
    smp_valid = valid;
    if (valid) begin
      smp_i = word[23:12];
      smp_q = word[11:0];
    end
  endtask

  // Sample engine
  // It drives samples engine_next up to engine_stop - 1 at the set pacing and
  // hands back in the slot before the next one would be due, so that events take
  // no extra cycle. It runs as a plain process because a task that wakes in every
  // cycle costs more than the design's own evaluation in this simulator.
  bit engine_run = 1'b0;
  int engine_next = 0;
  int engine_stop = 0;
  int engine_gap = 0;

  always @(negedge clk) begin
    if (engine_run) begin
      if (engine_gap > 0) begin
        smp_valid = 1'b0;
        engine_gap--;
      end else if (engine_next < engine_stop) begin
        smp_valid = 1'b1;
        smp_i = samples[engine_next][23:12];
        smp_q = samples[engine_next][11:0];
        drive_cycle[engine_next] = cycle;
        last_sample_cycle = cycle;
        engine_next++;
        samples_sent = engine_next;
        engine_gap = pacing - 1;
        if (engine_next % 10000 == 0) begin
          $display("samples: %0d of %0d sent, %0d of %0d symbols checked at %0.1f ns", engine_next, n_samples,
                   exp_index, n_expected, $realtime);
        end
      end
      if (engine_gap == 0 && engine_next >= engine_stop) begin
        engine_run = 1'b0;
      end
    end
  end

  // Let the engine run up to sample stop, or through its idle gap
  task automatic run_engine(int stop);
    if (engine_next >= stop && engine_gap == 0) begin
      return;
    end
    @(posedge clk);
    engine_stop = stop;
    engine_run = 1'b1;
    wait (!engine_run);
  endtask

  // Drop smp_valid if the last slot left it high
  task automatic quiet_input();
    if (smp_valid) begin
      sample_slot(1'b0, '0);
    end
  endtask

  // Let every symbol triggered so far leave the east port
  task automatic drain_east();
    while (cycle <= last_sample_cycle + MAX_DISTANCE + 1) begin
      sample_slot(1'b0, '0);
    end
  endtask

  // Resets

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_reset_changed_ns = $realtime;
    core_resets++;
    core_configured = 1'b0;
    frames_started = 0;
    apply_after_reset = 1'b1;
  endtask

  // Check what the ring sees during a core reset
  // The caller holds the ring and keeps rst_n low.
  task automatic core_reset_ring_checks();
    logic [31:0] status;
    logic [31:0] value;
    logic [5:0] hop;

    poll_status(32'h1 << STATUS_CORE_RESET, 32'h1 << STATUS_CORE_RESET, 12, "the core-in-reset bit", status);
    ring_write(REG_APPLY, 32'd1, hop);
    if (!hop[HOP_REFUSED] || !hop[HOP_CORE_RESET]) begin
      fail($sformatf("ring: APPLY during a core reset gave hop %b, expected refused with the core-in-reset flag",
                     hop));
    end
    ring_read(REG_FREQ_INIT, value, hop);
    if (hop[HOP_REFUSED] || !hop[HOP_CORE_RESET]) begin
      fail($sformatf("ring: FREQ_INIT read during a core reset gave hop %b", hop));
    end
  endtask

  // Release rst_n in the middle of a cycle; the third rising edge after it takes the first sample
  task automatic release_core_reset();
    sample_slot(1'b0, '0);
    rst_n = 1'b1;
    core_reset_changed_ns = $realtime;
  endtask

  // Core reset as a vector event, with samples flowing before and after
  // An apply that follows starts from the release, so that it lands in the
  // first ring cycle in which the core is out of reset.
  task automatic core_reset_event(int hold_cycles, bit apply_follows);
    bit checks_done;
    longint start;

    drain_east();
    sample_slot(1'b0, '0);
    assert_core_reset();
    $display("core reset at sample %0d, %0.1f ns", samples_sent, $realtime);
    checks_done = 1'b0;
    early_apply_done = !apply_follows;
    fork
      begin
        int attempts;

        ring_lock();
        core_reset_ring_checks();
        checks_done = 1'b1;
        if (apply_follows) begin
          wait (rst_n);
          apply_stream(attempts);
          apply_after_reset = 1'b0;
          $display("APPLY taken at attempt %0d from the first ring cycle after the core reset ended", attempts);
        end
        ring_unlock();
        early_apply_done = 1'b1;
      end
    join_none

    // Drive samples that the core must ignore
    start = cycle;
    while (cycle - start < hold_cycles || !checks_done) begin
      sample_slot(1'b1, random_word()[23:0]);
      repeat (MIN_PACING - 1) sample_slot(1'b0, '0);
      if (cycle - start > 20000) begin
        fail("core reset: ring checks did not finish");
        checks_done = 1'b1;
      end
    end
    release_core_reset();

    // Offer one more that the second edge must ignore
    sample_slot(1'b1, random_word()[23:0]);
    $display("core reset released at %0.1f ns", $realtime);
  endtask

  // Hold the ring in reset while frames keep arriving, then access it in its first cycle
  task automatic ring_reset_traffic(int hold_cycles, bit check_core_kept);
    logic [31:0] status;
    logic [31:0] value;
    logic [47:0] response;

    ring_lock();
    $display("ring reset for %0d ring cycles at %0.1f ns", hold_cycles, $realtime);

    // Send frames across the reset edge
    reply_queue.delete();
    for (int slot = 0; slot < 4; slot++) begin
      ring_slot(1'b1, ring_frame(slot[0] ? OP_READ : OP_WRITE, slot[1] ? 6'd0 : 6'd5, REG_FREQ_INIT,
                                 random_word()));
    end
    #5.0;
    ring_rst_n = 1'b0;
    apply_unconfirmed = 1'b0;
    #1.0;
    if (ring_out_valid) begin
      fail("ring: ring_out_valid high right after ring_rst_n fell");
    end

    // Keep frames coming during the reset
    for (int slot = 0; slot < (hold_cycles > 1 ? hold_cycles : 1); slot++) begin
      ring_slot(1'b1, ring_frame(slot[0] ? OP_READ : OP_WRITE, slot[1] ? 6'd0 : 6'd7, REG_FREQ_INIT,
                                 random_word()));
    end
    #5.0;
    ring_rst_n = 1'b1;

    // Only the third rising edge after the release may take a frame
    ring_slot(1'b1, ring_frame(OP_WRITE, 6'd0, REG_FREQ_INIT, 32'hBAD0_0002));
    reply_queue.delete();
    ring_slot(1'b1, ring_frame(OP_READ, 6'd0, REG_FREQ_INIT, 32'd0));
    ring_slot(1'b1, ring_frame(OP_READ, 6'd0, REG_ID, 32'd0));
    ring_slot(1'b1, ring_frame(OP_READ, 6'd0, REG_STATUS, 32'd0));
    ring_slot(1'b0, '0);
    ring_collect(3);
    wait_ring_cycles(2);
    if (reply_queue.size() != 3) begin
      fail($sformatf("ring: %0d responses after the ring reset, expected 3", reply_queue.size()));
    end
    response = next_reply();
    if (response[31:0] != 32'd0) begin
      fail($sformatf("ring: FREQ_INIT reads %h in the first cycle after a ring reset", response[31:0]));
    end
    void'(next_reply());
    response = next_reply();
    if (response[STATUS_APPLY_BUSY]) begin
      fail("ring: STATUS shows an apply in flight after a ring reset");
    end
    reply_queue.delete();

    // Read every configuration register back at its reset value
    for (int address = REG_CONTROL; address <= REG_LOSS_LIMIT; address++) begin
      read_value(8'(address), value);
    end

    // Wait for a fresh snapshot and see that the core kept its configuration
    if (check_core_kept) begin
      poll_status(32'h1 << STATUS_CONFIGURED, core_configured ? 32'h1 << STATUS_CONFIGURED : 32'h0, 30,
                  "the core's configured bit after a ring reset", status);
    end
    ring_unlock();
    ring_reset_running = 1'b0;
    $display("ring reset done at %0.1f ns", $realtime);
  endtask

  // Status poller during traffic

  task automatic status_poller();
    logic [31:0] status;
    logic [5:0] hop;
    int last_frames;
    int last_resets;
    real asked_ns;

    last_frames = 0;
    last_resets = core_resets;
    poller_done = 1'b0;
    while (poller_on) begin
      wait_ring_cycles(16);
      if (!ring_busy && poller_on) begin
        ring_lock();
        asked_ns = $realtime;
        ring_read(REG_STATUS, status, hop);
        if (core_reset_settled(asked_ns) && status[STATUS_CORE_RESET] != !rst_n) begin
          fail($sformatf("ring: STATUS %h core-in-reset bit disagrees with rst_n %0d", status, rst_n));
        end
        // Reads return the last snapshot until the core sends one after its reset
        if (core_resets != last_resets || !rst_n || asked_ns - core_reset_changed_ns < 40.0 * RING_PERIOD_NS) begin
          last_resets = core_resets;
        end else if (int'(status[31:16]) < last_frames) begin
          fail($sformatf("ring: frames sent went back from %0d to %0d", last_frames, status[31:16]));
        end
        last_frames = int'(status[31:16]);
        ring_unlock();
      end
    end
    poller_done = 1'b1;
  endtask

  // Vector runs

  // Load one vector file and check its length against meta.hex
  task automatic check_file(string name);
    int handle;

    handle = $fopen({case_folder, "/", name}, "r");
    if (handle == 0) begin
      $display("ERROR: %s/%s is missing", case_folder, name);
      $display("BENCH FAIL (%s)", case_name);
      $finish;
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    check_file("meta.hex");
    $readmemh({case_folder, "/meta.hex"}, meta);
    n_samples = int'(meta[0]);
    n_expected = int'(meta[1]);
    n_events = int'(meta[2]);
    if (n_samples > MAX_SAMPLES || n_expected > MAX_SYMBOLS || n_events > MAX_EVENTS) begin
      fail($sformatf("case too large: %0d samples, %0d symbols, %0d events", n_samples, n_expected, n_events));
    end

    // Mark the entries around each count, so that a short or long file shows
    if (n_samples > 0) begin
      check_file("samples.hex");
      samples[n_samples - 1] = {1'b1, 24'd0};
      if (n_samples < MAX_SAMPLES) samples[n_samples] = {1'b1, 24'd0};
      $readmemh({case_folder, "/samples.hex"}, samples);
      if (samples[n_samples - 1][24] || (n_samples < MAX_SAMPLES && !samples[n_samples][24])) begin
        fail("samples.hex does not hold the number of samples in meta.hex");
      end
    end
    if (n_expected > 0) begin
      check_file("expected.hex");
      expected[n_expected - 1] = {1'b1, 56'd0};
      if (n_expected < MAX_SYMBOLS) expected[n_expected] = {1'b1, 56'd0};
      $readmemh({case_folder, "/expected.hex"}, expected);
      if (expected[n_expected - 1][56] || (n_expected < MAX_SYMBOLS && !expected[n_expected][56])) begin
        fail("expected.hex does not hold the number of symbols in meta.hex");
      end
    end
    if (n_events > 0) begin
      check_file("events.hex");
      events[n_events - 1] = {1'b1, 64'd0};
      if (n_events < MAX_EVENTS) events[n_events] = {1'b1, 64'd0};
      $readmemh({case_folder, "/events.hex"}, events);
      if (events[n_events - 1][64] || (n_events < MAX_EVENTS && !events[n_events][64])) begin
        fail("events.hex does not hold the number of events in meta.hex");
      end
    end
    for (int index = 1; index < n_events; index++) begin
      if (events[index][63:40] < events[index - 1][63:40]) begin
        fail($sformatf("events.hex is not sorted at event %0d", index));
      end
    end
    load_status();
    load_frames();
    $display("case %s: %0d samples, %0d expected symbols, %0d events, %0d status checks", case_name, n_samples,
             n_expected, n_events, n_checks);
  endtask

  // Load the status checks: a sample index and the eight status registers each
  task automatic load_status();
    int words;

    if (n_samples == 0) begin
      return;
    end
    check_file("status.hex");
    foreach (status_file[index]) begin
      status_file[index] = {1'b1, 32'd0};
    end
    $readmemh({case_folder, "/status.hex"}, status_file);
    words = 0;
    while (words < MAX_CHECKS * CHECK_WORDS && !status_file[words][32]) begin
      words++;
    end
    n_checks = words / CHECK_WORDS;
    if (words == 0 || words % CHECK_WORDS != 0 || check_sample(n_checks - 1) != n_samples) begin
      fail($sformatf("status.hex holds %0d words, not whole checks ending after the last sample", words));
      n_checks = 0;
    end
    for (int check = 1; check < n_checks; check++) begin
      if (check_sample(check) <= check_sample(check - 1)) begin
        fail($sformatf("status.hex is not sorted at check %0d", check));
      end
    end
  endtask

  function automatic int check_sample(int check);
    return int'(status_file[check * CHECK_WORDS][31:0]);
  endfunction

  // Allow time for every sample, pause and access, and twice that again
  function automatic real case_budget_ns();
    real cycles;

    cycles = real'(n_samples) * 8.0 + 200000.0 + real'(n_checks) * 2.0 * SETTLE_CYCLES;
    for (int index = 0; index < n_events; index++) begin
      case (events[index][39:32])
        EV_IDLE, EV_CORE_RESET: cycles += real'(events[index][31:0]);
        EV_PACING: cycles += real'(events[index][31:0]) * real'(n_samples);
        EV_RING_RESET: cycles += real'(events[index][31:0]) * 6.0;
        default: ;
      endcase
      cycles += 20000.0;
    end
    return 2.0 * cycles * period_ns + 2.0e6;
  endfunction

  task automatic do_event(int index, inout int next);
    logic [7:0] kind;
    logic [31:0] argument;
    logic [7:0] address;
    int attempts;

    kind = events[index][39:32];
    argument = events[index][31:0];
    quiet_input();
    if (kind != EV_RING_RESET && kind != EV_IDLE && kind != EV_PACING && kind != EV_MARK) begin
      wait (!ring_reset_running);
      wait (early_apply_done);
    end
    case (kind)
      EV_WRITE_ADDR: begin
        address = argument[7:0];
        if (index + 1 >= n_events || events[index + 1][39:32] != EV_WRITE_DATA) begin
          fail($sformatf("event %0d: write address without write data", index));
        end else begin
          ring_lock();
          write_ok(address, events[index + 1][31:0]);
          ring_unlock();
          next = index + 2;
          return;
        end
      end
      EV_WRITE_DATA: fail($sformatf("event %0d: write data without write address", index));
      EV_APPLY: begin
        ring_lock();
        if (apply_stream_pending) begin
          apply_stream_pending = 1'b0;
        end else begin
          if (apply_unconfirmed) begin
            apply_confirm();
          end
          if (apply_after_reset) begin
            apply_stream(attempts);
            $display("APPLY taken at attempt %0d after the last core reset ended", attempts);
          end else begin
            apply_once();
          end
          apply_after_reset = 1'b0;
        end
        if (argument[0]) begin
          apply_confirm();
        end
        ring_unlock();
        $display("apply done before sample %0d at %0.1f ns", samples_sent, $realtime);
      end
      EV_CORE_RESET: begin
        core_reset_event(int'(argument), index + 1 < n_events && events[index + 1][63:40] == events[index][63:40]
                                         && events[index + 1][39:32] == EV_APPLY);
        apply_stream_pending = !early_apply_done;
      end
      EV_RING_RESET: begin
        wait (!ring_reset_running);
        ring_reset_running = 1'b1;
        fork
          ring_reset_traffic(int'(argument), 1'b1);
        join_none
      end
      EV_IDLE: begin
        engine_gap = int'(argument);
        run_engine(engine_next);
      end
      EV_PACING: begin
        if (argument < MIN_PACING) begin
          fail($sformatf("event %0d: pacing %0d is below %0d cycles", index, argument, MIN_PACING));
        end else begin
          pacing = int'(argument);
        end
      end
      EV_MARK: begin
        $display("MARK %0d", argument);
        $display("FIGURE mark%0d_ns %0.1f", argument, $realtime);
      end
      default: fail($sformatf("event %0d: unknown kind %h", index, kind));
    endcase
    next = index + 1;
  endtask

  function automatic string status_name(int register);
    case (register)
      0: return "STATUS";
      1: return "PEAK_POWER";
      2: return "PEAK_POSITION";
      3: return "TIMING_ERROR";
      4: return "FREQ_WORD";
      5: return "STEP_PHASE";
      6: return "COARSE_RESULT";
      default: return "ERRORS";
    endcase
  endfunction

  // Read every status register once the core has settled, and compare it with the model
  // The input rests from the check's sample on, so the snapshot holds the
  // results of every sample before it and nothing after.
  task automatic status_check(int check, output logic [31:0] status);
    logic [31:0] value;
    logic [31:0] want;
    logic [5:0] hop;
    int mismatches;
    string flags;

    quiet_input();
    wait (!ring_reset_running);
    wait (early_apply_done);
    ring_lock();
    if (apply_unconfirmed) begin
      apply_confirm();
    end

    // Wait for the core to finish, then for a snapshot taken after that
    if (cycle < last_sample_cycle + SETTLE_CYCLES) begin
      repeat (int'(last_sample_cycle + SETTLE_CYCLES - cycle)) @(negedge clk);
    end
    wait_ring_cycles(24);

    // Read the status registers in address order
    mismatches = 0;
    status = '0;
    for (int register = 0; register < 8; register++) begin
      ring_read(REG_STATUS + 8'(register), value, hop);
      want = status_file[check * CHECK_WORDS + 1 + register][31:0];
      if (hop != 6'd0) begin
        fail($sformatf("ring: read of %s gave hop flags %b", status_name(register), hop));
      end
      if (value !== want) begin
        mismatches++;
        fail($sformatf("status check %0d before sample %0d: %s reads %h, expected %h (bits %h differ)", check,
                       check_sample(check), status_name(register), value, want, value ^ want));
      end
      if (register == 0) begin
        status = value;
      end
    end
    ring_unlock();
    flags = "";
    if (status[STATUS_ESTIMATED]) begin
      flags = {flags, ", estimate done"};
    end
    if (status[STATUS_CHECK_FRAME]) begin
      flags = {flags, ", repeat check frame"};
    end
    $display("status check %0d before sample %0d: STATUS %h%s, %0d of 8 registers differ", check,
             check_sample(check), status, flags, mismatches);
  endtask

  task automatic run_vectors();
    int next;
    int check;
    int stop;
    logic [31:0] status;

    load_case();
    arm_watchdog(case_budget_ns());
    poller_on = 1'b1;
    fork
      status_poller();
    join_none

    // Drive the samples with their events and the status checks between them
    next = 0;
    check = 0;
    forever begin
      while (next < n_events && int'(events[next][63:40]) == engine_next) begin
        do_event(next, next);
      end
      while (check < n_checks - 1 && check_sample(check) == engine_next) begin
        status_check(check, status);
        check++;
      end
      if (next < n_events && int'(events[next][63:40]) < engine_next) begin
        fail($sformatf("event %0d names sample %0d, which has passed", next, events[next][63:40]));
        next++;
      end else if (engine_next >= n_samples) begin
        break;
      end else begin
        stop = n_samples;
        if (next < n_events && int'(events[next][63:40]) < stop) begin
          stop = int'(events[next][63:40]);
        end
        if (check < n_checks - 1 && check_sample(check) < stop) begin
          stop = check_sample(check);
        end
        run_engine(stop);
      end
    end
    if (next < n_events) begin
      fail($sformatf("events from %0d on name samples past the end", next));
    end

    // Let the last symbols leave, and watch for extra ones
    wait (!ring_reset_running);
    drain_east();
    repeat (200) @(negedge clk);
    if (exp_index != n_expected) begin
      fail($sformatf("east port: %0d of %0d expected symbols arrived", exp_index, n_expected));
    end
    $display("east port: %0d symbols checked, distance %0d cycles", exp_index, ref_distance);
    end_frame_check();

    // Stop the poller and check the final status
    poller_on = 1'b0;
    wait (poller_done);
    if (n_checks > 0) begin
      status_check(n_checks - 1, status);
      if (int'(status[31:16]) != frames_started) begin
        fail($sformatf("ring: STATUS frames sent %0d, east port started %0d frames since the last core reset",
                       status[31:16], frames_started));
      end
    end
    $display("final STATUS %h, %0d frames started at the east port", status, frames_started);

    // Report the sustained sample interval
    if (n_samples > 1) begin
      $display("mean interval between accepted samples: %0.3f cycles",
               real'(drive_cycle[n_samples - 1] - drive_cycle[0]) / real'(n_samples - 1));
    end
    if (case_name == "workload" && errors == 0 && exp_index == n_expected && n_samples > 1) begin
      $display("FIGURE cycles_per_sample %0.3f",
               real'(drive_cycle[n_samples - 1] - drive_cycle[0]) / real'(n_samples - 1));
    end
  endtask

  // Reset order tests

  // Apply a configuration of pn_mode 2 and the fine search, and see the core take it
  task automatic apply_known(logic [31:0] freq);
    logic [31:0] value;
    int polls;

    write_ok(REG_CONTROL, control_word(2'd2, 2'd1, 1'b1));
    write_ok(REG_FREQ_INIT, freq);
    apply_once();
    apply_confirm();
    polls = 0;
    read_value(REG_FREQ_WORD, value);
    while (value != freq && polls < 20) begin
      read_value(REG_FREQ_WORD, value);
      polls++;
    end
    if (value != freq) begin
      fail($sformatf("ring: FREQ_WORD %h after an apply of FREQ_INIT %h", value, freq));
    end
  endtask

  function automatic string order_text(int applies, int k);
    return k < 4 ? $sformatf("%0d core cycles after apply %0d of %0d", k, applies, applies)
                 : $sformatf("after apply %0d of %0d ended", applies, applies);
  endfunction

  // Reset one domain after one or two applies, k core cycles after the last
  // k = 4 waits for the apply to end first. The configuration in effect is read
  // through FREQ_WORD and the state, since a restart outside tracking loads them at once.
  task automatic reset_matrix(bit ring_domain);
    logic [31:0] held_freq;
    logic [2:0] held_status;
    logic [31:0] new_freq;
    logic [31:0] status;
    logic [31:0] value;
    int serial;

    ring_lock();
    $display("reset order tests for the %s reset", ring_domain ? "ring" : "core");

    // Start from an idle core on its reset configuration
    @(negedge clk);
    assert_core_reset();
    core_reset_ring_checks();
    release_core_reset();
    wait_ring_cycles(40);
    held_freq = 32'd0;
    held_status = 3'd0;
    serial = 0;

    for (int applies = 1; applies <= 2; applies++) begin
      for (int k = 0; k <= 4; k++) begin
        for (int apply = 1; apply <= applies; apply++) begin
          serial++;
          new_freq = {8'hC0 + 8'(serial), 8'h5A, 8'(serial), 8'hA5};
          if (apply < applies || k == 4) begin
            apply_known(new_freq);
            held_freq = new_freq;
            held_status = 3'b101;
          end else begin
            write_ok(REG_CONTROL, control_word(2'd2, 2'd1, 1'b1));
            write_ok(REG_FREQ_INIT, new_freq);
            // Reset k core cycles after the edge at which the node acts on APPLY
            reply_queue.delete();
            ring_slot(1'b1, ring_frame(OP_WRITE, 6'd0, REG_APPLY, 32'd1));
            @(posedge ring_clk);
            ring_slot(1'b0, '0);
            @(posedge ring_clk);
            repeat (k) @(posedge clk);
            #1.0;
          end
        end
        if (k == 4) begin
          wait_ring_cycles(3);
        end

        // Reset the domain
        if (ring_domain) begin
          ring_rst_n = 1'b0;
          apply_unconfirmed = 1'b0;
          wait_ring_cycles(4);
          @(negedge ring_clk);
          #5.0;
          ring_rst_n = 1'b1;

          // Access the ring at the first edge that may take a frame
          reply_queue.delete();
          ring_slot(1'b1, ring_frame(OP_WRITE, 6'd0, REG_FREQ_INIT, 32'hBAD0_0001));
          ring_slot(1'b1, ring_frame(OP_READ, 6'd0, REG_FREQ_INIT, 32'd0));
          ring_slot(1'b0, '0);
          ring_collect(1);
          wait_ring_cycles(2);
          if (reply_queue.size() != 1) begin
            fail($sformatf("ring: %0d responses after the ring reset, expected 1", reply_queue.size()));
          end
          reply_queue.delete();

          // See that the core holds one whole configuration that the ring applied
          wait_ring_cycles(40);
          read_value(REG_STATUS, status);
          read_value(REG_FREQ_WORD, value);
          if (status[STATUS_APPLY_BUSY]) begin
            fail($sformatf("ring reset %s: STATUS %h shows an apply in flight", order_text(applies, k),
                           status));
          end
          if ({status[2:0], value} != {3'b101, new_freq}
              && !({status[2:0], value} == {held_status, held_freq} && k < 4)) begin
            fail($sformatf("ring reset %s: STATUS %h FREQ_WORD %h, expected %h %h%s", order_text(applies, k),
                           status, value, {29'd0, 3'b101}, new_freq,
                           k < 4 ? $sformatf(" or %h %h", {29'd0, held_status}, held_freq) : ""));
          end
          held_freq = value;
          held_status = status[2:0];
          $display("ring reset %s: core holds FREQ_INIT %h", order_text(applies, k), value);
        end else begin
          assert_core_reset();
          if (k < 4) begin
            ring_collect(1);
            if (next_reply() & (48'h1 << (40 + HOP_REFUSED))) begin
              fail("ring: APPLY refused before the core reset");
            end
          end
          core_reset_ring_checks();
          release_core_reset();

          // See that the core forgot its configuration and the ring kept its own
          wait_ring_cycles(40);
          read_value(REG_STATUS, status);
          read_value(REG_FREQ_WORD, value);
          if (status[STATUS_CONFIGURED] || status[STATUS_CORE_RESET] || status[STATUS_APPLY_BUSY]
              || status[1:0] != 2'd0 || value != 32'd0) begin
            fail($sformatf("core reset %s: STATUS %h FREQ_WORD %h", order_text(applies, k), status, value));
          end
          read_value(REG_FREQ_INIT, value);
          read_value(REG_CONTROL, value);
          wait_ring_cycles(15);
          read_value(REG_STATUS, status);
          if (status[STATUS_CONFIGURED]) begin
            fail($sformatf("core reset %s: configured again without an apply", order_text(applies, k)));
          end
          held_freq = 32'd0;
          held_status = 3'd0;
          $display("core reset %s: core unconfigured", order_text(applies, k));
        end
        apply_unconfirmed = 1'b0;
      end
    end
    ring_unlock();
  endtask

  // Ring run

  task automatic ring_reset_values();
    logic [31:0] value;
    logic [5:0] hop;

    $display("ring: reset values");
    read_value(REG_ID, value);
    for (int address = REG_CONTROL; address <= REG_LOSS_LIMIT; address++) begin
      read_value(8'(address), value);
    end

    // Status registers hold zero, or the idle core's snapshot, whose step is 0x8000
    for (int address = REG_STATUS; address <= REG_ERRORS; address++) begin
      ring_read(8'(address), value, hop);
      if (address == REG_STEP_PHASE ? (value != 32'd0 && value != 32'h8000) : value != 32'd0) begin
        fail($sformatf("ring: status register %h reads %h after reset", address, value));
      end
      if (hop != 6'd0) begin
        fail($sformatf("ring: read of %h gave hop flags %b", address, hop));
      end
    end
  endtask

  task automatic ring_read_back();
    logic [31:0] pattern;
    logic [31:0] value;

    $display("ring: configuration registers read back");
    for (int round = 0; round < 3; round++) begin
      for (int address = REG_CONTROL; address <= REG_LOSS_LIMIT; address++) begin
        pattern = round == 0 ? 32'hA5C3_5A3C : round == 1 ? 32'h5A3C_A5C3 : random_word();
        write_ok(8'(address), pattern);
        read_value(8'(address), value);
      end
    end
    for (int address = REG_CONTROL; address <= REG_LOSS_LIMIT; address++) begin
      write_ok(8'(address), reset_value(8'(address)));
    end
  endtask

  task automatic ring_refusals();
    logic [7:0] unmapped [12] = '{8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h18, 8'h1F, 8'h20, 8'h55, 8'h80, 8'hFE,
                                  8'hFF};
    logic [31:0] value;
    logic [5:0] hop;

    $display("ring: refusals");
    foreach (unmapped[index]) begin
      ring_write(unmapped[index], random_word(), hop);
      ring_read(unmapped[index], value, hop);
    end
    ring_write(REG_ID, 32'h0, hop);
    for (int address = REG_STATUS; address <= REG_ERRORS; address++) begin
      ring_write(8'(address), 32'hFFFF_FFFF, hop);
    end
    ring_read(REG_APPLY, value, hop);

    // See that nothing changed
    read_value(REG_ID, value);
    for (int address = REG_CONTROL; address <= REG_LOSS_LIMIT; address++) begin
      read_value(8'(address), value);
    end
    ring_read(REG_STATUS, value, hop);
    if (value[STATUS_APPLY_BUSY] || value[STATUS_CONFIGURED]) begin
      fail($sformatf("ring: STATUS %h after refused accesses", value));
    end
  endtask

  // Stream random frames; the monitor checks every slot
  task automatic ring_forwarding();
    logic [1:0] op;
    logic [5:0] hop;
    logic [7:0] address;
    logic [31:0] word;
    logic [31:0] value;

    $display("ring: forwarding and responses in a random stream");
    reply_queue.delete();
    for (int slot = 0; slot < 400; slot++) begin
      word = random_word();
      op = word[1:0];
      hop = word[4:2] == 3'd0 ? 6'd0 : word[4:2] == 3'd1 ? 6'd1 : word[4:2] == 3'd2 ? 6'd63 : word[10:5];
      address = word[13:11] == 3'd0 ? word[21:14] : 8'(word[17:14] % 10);
      if (hop == 6'd0 && op == OP_WRITE && address == REG_APPLY) begin
        op = OP_READ;
      end
      ring_slot(word[31:29] != 3'd0, ring_frame(op, hop, address, random_word()));
    end
    ring_slot(1'b0, '0);
    wait_ring_cycles(3);
    $display("ring: %0d responses in the stream", reply_queue.size());
    reply_queue.delete();
    for (int address = REG_CONTROL; address <= REG_LOSS_LIMIT; address++) begin
      read_value(8'(address), value);
    end
    for (int address = REG_CONTROL; address <= REG_LOSS_LIMIT; address++) begin
      write_ok(8'(address), reset_value(8'(address)));
    end
  endtask

  // Read FREQ_WORD in every ring cycle until it settles on want
  // Every read must give the whole old or the whole new word, and never go back.
  task automatic watch_snapshot(logic [31:0] old_word, logic [31:0] want);
    logic [47:0] response;
    bit seen_new;
    int settled;
    int slots;

    seen_new = 1'b0;
    settled = 0;
    slots = 0;
    reply_queue.delete();
    while (settled < 30 && slots < 200) begin
      ring_slot(1'b1, ring_frame(OP_READ, 6'd0, REG_FREQ_WORD, 32'd0));
      slots++;
      @(posedge ring_clk);
      while (reply_queue.size() != 0) begin
        response = next_reply();
        if (response[31:0] == want) begin
          seen_new = 1'b1;
          settled++;
        end else if (response[31:0] != old_word || seen_new) begin
          fail($sformatf("ring: FREQ_WORD reads %h between snapshots %h and %h", response[31:0], old_word, want));
        end
      end
    end
    ring_slot(1'b0, '0);
    wait_ring_cycles(3);
    reply_queue.delete();
    if (!seen_new) begin
      fail($sformatf("ring: FREQ_WORD never showed the applied %h", want));
    end
  endtask

  task automatic ring_apply();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] status;
    logic [31:0] value;
    logic [47:0] response;

    $display("ring: apply, apply in flight, write during an apply, snapshots");
    first = 32'h5A3C_C3A5;
    second = ~first;
    write_ok(REG_CONTROL, control_word(2'd2, 2'd1, 1'b1));
    write_ok(REG_FREQ_INIT, first);

    // Send APPLY twice, a write and a status read back to back
    reply_queue.delete();
    ring_slot(1'b1, ring_frame(OP_WRITE, 6'd0, REG_APPLY, 32'd1));
    ring_slot(1'b1, ring_frame(OP_WRITE, 6'd0, REG_APPLY, 32'd1));
    ring_slot(1'b1, ring_frame(OP_WRITE, 6'd0, REG_FREQ_INIT, second));
    ring_slot(1'b1, ring_frame(OP_READ, 6'd0, REG_STATUS, 32'd0));
    ring_slot(1'b0, '0);
    ring_collect(4);
    response = next_reply();
    if (response[40 + HOP_REFUSED]) begin
      fail("ring: APPLY refused on an idle ring");
    end
    response = next_reply();
    if (!response[40 + HOP_REFUSED] || response[40 + HOP_CORE_RESET]) begin
      fail($sformatf("ring: APPLY while an apply is in flight gave %h, expected a refusal", response));
    end
    void'(next_reply());
    response = next_reply();
    if (!response[STATUS_APPLY_BUSY]) begin
      fail($sformatf("ring: STATUS %h right after an apply does not show it in flight", response[31:0]));
    end

    // The core took the first word, the register holds the second
    watch_snapshot(32'd0, first);
    apply_unconfirmed = 1'b1;
    apply_confirm();
    read_value(REG_STATUS, status);
    if (status[1:0] != 2'd1) begin
      fail($sformatf("ring: STATUS %h after a restart into the fine search", status));
    end
    read_value(REG_FREQ_INIT, value);

    // Apply the complement and watch the snapshot change
    apply_once();
    watch_snapshot(first, second);
    apply_confirm();
  endtask

  task automatic ring_core_reset();
    logic [31:0] status;
    logic [31:0] value;
    logic [5:0] hop;
    int attempts;

    $display("ring: core reset, status bit 3, refusal of APPLY");
    @(negedge clk);
    assert_core_reset();
    core_reset_ring_checks();

    // Reads return the last snapshot
    ring_read(REG_FREQ_WORD, value, hop);
    if (value != 32'hA5C3_3C5A) begin
      fail($sformatf("ring: FREQ_WORD reads %h during a core reset, expected the last snapshot", value));
    end
    write_ok(REG_FREQ_INIT, 32'h0123_4567);
    release_core_reset();

    // The core runs unconfigured on reset values; the ring keeps its registers
    wait_ring_cycles(40);
    read_value(REG_STATUS, status);
    read_value(REG_FREQ_WORD, value);
    if (status[STATUS_CONFIGURED] || status[STATUS_CORE_RESET] || status[1:0] != 2'd0 || value != 32'd0) begin
      fail($sformatf("ring: after a core reset STATUS %h FREQ_WORD %h", status, value));
    end
    read_value(REG_FREQ_INIT, value);
    read_value(REG_CONTROL, value);

    // Reset again and apply from the first ring cycle after the release
    @(negedge clk);
    assert_core_reset();
    core_reset_ring_checks();
    release_core_reset();
    apply_stream(attempts);
    $display("ring: APPLY accepted at attempt %0d after the core reset", attempts);
    apply_confirm();
    wait_ring_cycles(30);
    read_value(REG_FREQ_WORD, value);
    if (value != 32'h0123_4567) begin
      fail($sformatf("ring: FREQ_WORD %h after the apply that followed a core reset", value));
    end
  endtask

  task automatic run_ring();
    arm_watchdog(2.0e6);
    ring_lock();
    ring_reset_values();
    ring_read_back();
    ring_refusals();
    ring_forwarding();
    ring_apply();
    ring_core_reset();
    ring_unlock();
    ring_reset_traffic(3, 1'b1);
    ring_lock();
    ring_reset_values_kept();
    ring_test_mode();
    ring_unlock();
  endtask

  // Test mode

  // Send one frame on scan_clk and return the first frame that leaves
  task automatic scan_ring_access(logic [47:0] frame, output logic [47:0] leaving);
    bit seen;

    @(negedge scan_clk);
    ring_in_valid = 1'b1;
    ring_in_data = frame;
    @(negedge scan_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    seen = 1'b0;
    leaving = '0;
    for (int edge_count = 0; edge_count < 4 && !seen; edge_count++) begin
      if (ring_out_valid) begin
        seen = 1'b1;
        leaving = ring_out_data;
        if (edge_count != 1) begin
          fail($sformatf("test mode: frame %h left after %0d scan_clk edges, expected 2", frame, edge_count + 1));
        end
      end
      @(negedge scan_clk);
    end
    if (!seen) begin
      fail($sformatf("test mode: frame %h never left the ring node", frame));
    end
  endtask

  // Access a register on scan_clk and check the response's form
  task automatic scan_register(logic [1:0] op, logic [7:0] address, logic [31:0] data, output logic [31:0] value,
                               output logic [5:0] hop);
    logic [47:0] response;

    scan_ring_access(ring_frame(op, 6'd0, address, data), response);
    value = response[31:0];
    hop = response[45:40];
    if (response[47:46] != OP_RESPONSE || response[39:32] != address || hop[3:0] != 4'd0) begin
      fail($sformatf("test mode: response %h to an access of register %h", response, address));
    end
    if (op == OP_WRITE && address != REG_APPLY && !hop[HOP_REFUSED]) begin
      config_model[address] = data;
    end
  endtask

  // Stop clk and ring_clk, run both clock roots from scan_clk and see the ring and the core work
  // The ring answers only on ring root edges, and an apply ends and shows in
  // a snapshot only on core root edges, so either root that ignored scan_clk fails.
  task automatic ring_test_mode();
    logic [47:0] response;
    logic [31:0] value;
    logic [31:0] word;
    logic [5:0] hop;
    int polls;

    $display("ring: test mode with clk and ring_clk stopped");
    word = 32'h6B3D_94C2;
    ring_checking = 1'b0;
    clocks_running = 1'b0;
    #(RING_PERIOD_NS);
    scan_running = 1'b1;
    @(negedge scan_clk);
    test_mode = 1'b1;

    // Read ID and forward a frame
    scan_register(OP_READ, REG_ID, 32'd0, value, hop);
    if (value != ID_VALUE || hop != 6'd0) begin
      fail($sformatf("test mode: ID reads %h with hop %b", value, hop));
    end
    scan_ring_access(ring_frame(OP_READ, 6'd1, REG_ID, 32'h1234_5678), response);
    if (response != ring_frame(OP_READ, 6'd0, REG_ID, 32'h1234_5678)) begin
      fail($sformatf("test mode: frame with hop 1 left as %h", response));
    end

    // Reset the core, which the ring sees at once
    assert_core_reset();
    repeat (6) @(negedge scan_clk);
    scan_register(OP_READ, REG_STATUS, 32'd0, value, hop);
    if (!value[STATUS_CORE_RESET] || !hop[HOP_CORE_RESET]) begin
      fail($sformatf("test mode: STATUS %h hop %b during a core reset", value, hop));
    end
    rst_n = 1'b1;
    core_reset_changed_ns = $realtime;
    repeat (6) @(negedge scan_clk);

    // Apply a configuration; the core loads it and reports it on scan_clk
    scan_register(OP_WRITE, REG_CONTROL, control_word(2'd2, 2'd1, 1'b1), value, hop);
    scan_register(OP_WRITE, REG_FREQ_INIT, word, value, hop);
    scan_register(OP_WRITE, REG_APPLY, 32'd1, value, hop);
    if (hop != 6'd0) begin
      fail($sformatf("test mode: APPLY after the core reset gave hop %b", hop));
    end
    polls = 0;
    value = 32'h1 << STATUS_APPLY_BUSY;
    while ((value & 32'h1F) != 32'h5 && polls < 60) begin
      scan_register(OP_READ, REG_STATUS, 32'd0, value, hop);
      polls++;
    end
    if ((value & 32'h1F) != 32'h5) begin
      fail($sformatf("test mode: STATUS %h after %0d reads, expected the fine search, configured", value, polls));
    end
    polls = 0;
    scan_register(OP_READ, REG_FREQ_WORD, 32'd0, value, hop);
    while (value != word && polls < 60) begin
      scan_register(OP_READ, REG_FREQ_WORD, 32'd0, value, hop);
      polls++;
    end
    if (value != word) begin
      fail($sformatf("test mode: FREQ_WORD %h, expected the applied %h", value, word));
    end
    $display("test mode: apply ended and FREQ_WORD %h after %0d reads", value, polls + 1);

    // Return to the functional clocks and read the word there
    @(negedge scan_clk);
    test_mode = 1'b0;
    scan_running = 1'b0;
    clocks_running = 1'b1;
    wait_ring_cycles(4);
    ring_checking = 1'b1;
    read_value(REG_FREQ_WORD, value);
    if (value != word) begin
      fail($sformatf("ring: FREQ_WORD %h after test mode, expected %h", value, word));
    end
  endtask

  // After a ring reset the core keeps the configuration of the last apply
  task automatic ring_reset_values_kept();
    logic [31:0] value;

    read_value(REG_FREQ_WORD, value);
    if (value != 32'h0123_4567) begin
      fail($sformatf("ring: FREQ_WORD %h after a ring reset, expected the applied 01234567", value));
    end
  endtask

  // Core reset pulses

  // Longest run of consecutive responses that show the core in reset, both in STATUS bit 3 and hop bit 4
  function automatic int reset_shown(int from);
    int run;
    int longest;
    logic [95:0] pair;

    run = 0;
    longest = 0;
    for (int index = from; index < reply_queue.size(); index++) begin
      pair = reply_queue[index];
      if (pair[47:46] == OP_RESPONSE && pair[39:32] == REG_STATUS && pair[STATUS_CORE_RESET]
          && pair[40 + HOP_CORE_RESET]) begin
        run++;
        longest = run > longest ? run : longest;
      end else begin
        run = 0;
      end
    end
    return longest;
  endfunction

  // Pulse rst_n low for a number of clk periods, delay_ns after the call
  task automatic core_reset_pulse(real delay_ns, int width);
    #(delay_ns);
    assert_core_reset();
    #(real'(width) * period_ns);
    rst_n = 1'b1;
    core_reset_changed_ns = $realtime;
  endtask

  // Read STATUS in every ring cycle across one core reset pulse
  task automatic pulse_against_reads(int width, real phase_ns, output int shown);
    reply_queue.delete();
    @(posedge ring_clk);
    fork
      core_reset_pulse(4.0 * RING_PERIOD_NS + phase_ns, width);
    join_none
    for (int slot = 0; slot < 24; slot++) begin
      ring_slot(1'b1, ring_frame(OP_READ, 6'd0, REG_STATUS, 32'd0));
    end
    ring_slot(1'b0, '0);
    wait_ring_cycles(3);
    shown = reset_shown(0);
    reply_queue.delete();
    wait_ring_cycles(16);
  endtask

  // Send APPLY with a one-cycle core reset offset_ns from the ring edge that takes it
  // An APPLY that the node accepts without flags must be loaded, or the ring
  // must show the reset that lost it, since the host has no other sign.
  task automatic apply_against_pulse(real offset_ns, logic [31:0] word, inout int lost);
    logic [47:0] response;
    logic [31:0] status;
    logic [31:0] value;
    bit refused;
    bit flagged;
    bit loaded;
    int shown;
    string outcome;

    write_ok(REG_CONTROL, control_word(2'd2, 2'd1, 1'b1));
    write_ok(REG_FREQ_INIT, word);

    // Drive APPLY for the next edge, then STATUS reads in every cycle
    reply_queue.delete();
    @(posedge ring_clk);
    fork
      core_reset_pulse(RING_PERIOD_NS + offset_ns, 1);
    join_none
    ring_slot(1'b1, ring_frame(OP_WRITE, 6'd0, REG_APPLY, 32'd1));
    for (int slot = 0; slot < 24; slot++) begin
      ring_slot(1'b1, ring_frame(OP_READ, 6'd0, REG_STATUS, 32'd0));
    end
    ring_slot(1'b0, '0);
    wait_ring_cycles(3);
    response = reply_queue.size() > 0 ? reply_queue[0][47:0] : '0;
    if (response[47:46] != OP_RESPONSE || response[39:32] != REG_APPLY) begin
      fail($sformatf("ring: no response to the APPLY met by a core reset, first response %h", response));
    end
    refused = response[40 + HOP_REFUSED];
    flagged = response[40 + HOP_CORE_RESET];
    shown = reset_shown(1);
    reply_queue.delete();

    // Wait for the handshake to end and a snapshot after it
    poll_status(32'h1 << STATUS_APPLY_BUSY, 32'h0, 40, "the apply to end after a core reset pulse", status);
    wait_ring_cycles(30);
    read_value(REG_STATUS, status);
    read_value(REG_FREQ_WORD, value);
    loaded = status[STATUS_CONFIGURED] && value == word;
    outcome = "accepted";
    if (refused) begin
      outcome = "refused";
    end
    if (flagged) begin
      outcome = {outcome, " with the core-in-reset flag"};
    end
    outcome = {outcome, $sformatf(", reset shown in %0d consecutive reads, ", shown)};
    if (!loaded) begin
      outcome = {outcome, "not "};
    end
    outcome = {outcome, "loaded"};
    if (!refused && !flagged && !loaded && shown < 2) begin
      outcome = {outcome, ", lost without a sign"};
    end
    $display("reset pulse %0.1f ns from the ring edge that takes APPLY: %s (STATUS %h FREQ_WORD %h)", offset_ns,
             outcome, status, value);
    if (refused && !flagged) begin
      fail($sformatf("ring: APPLY met by a core reset %0.1f ns from its edge refused without the core-in-reset flag",
                     offset_ns));
    end
    if (refused && loaded) begin
      fail($sformatf("ring: a refused APPLY was loaded (core reset %0.1f ns from its edge)", offset_ns));
    end
    if (!refused && !flagged && !loaded && shown < 2) begin
      lost++;
    end
    if (!loaded && status[STATUS_CONFIGURED]) begin
      fail($sformatf("ring: STATUS %h shows the core configured after a lost APPLY", status));
    end
  endtask

  task automatic run_reset_pulse();
    real phase_ns;
    int shown;
    int missed;
    int lost;

    arm_watchdog(2.0e6);
    ring_lock();

    // One- and two-cycle pulses at twelve phases of the ring clock
    missed = 0;
    for (int width = 1; width <= 2; width++) begin
      for (int phase = 0; phase < 12; phase++) begin
        phase_ns = (real'(phase) + real'(random_word() % 1000) / 1000.0) * RING_PERIOD_NS / 12.0;
        pulse_against_reads(width, phase_ns, shown);
        $display("reset pulse of %0d clk cycles %0.2f ns after a ring edge: shown in %0d consecutive reads", width,
                 phase_ns, shown);
        missed += shown < 2;
      end
    end
    if (missed > 0) begin
      fail($sformatf("ring: %0d of 24 core resets shown in fewer than two consecutive STATUS reads", missed));
    end

    // APPLY met by one-cycle pulses from 40 ns before to 70 ns after the edge that takes it
    lost = 0;
    for (int trial = 0; trial < 12; trial++) begin
      apply_against_pulse(-40.0 + 10.0 * real'(trial), {8'hA0 + 8'(trial), 24'h5A_C35A}, lost);
    end
    if (lost > 0) begin
      fail($sformatf("ring: %0d of 12 APPLYs met by a core reset accepted without flags, never loaded or shown",
                     lost));
    end
    ring_unlock();
  endtask

  // Watchdog

  // Give the running case budget_ns from now
  function automatic void arm_watchdog(real budget_ns);
    watchdog_end_ns = $realtime + budget_ns;
  endfunction

  initial begin
    wait (watchdog_end_ns > 0.0);
    while ($realtime < watchdog_end_ns) begin
      #(watchdog_end_ns - $realtime);
    end
    $display("ERROR: watchdog expired after %0.1f ns in case %s", $realtime, case_name);
    $display("BENCH FAIL (%s)", case_name);
    $finish;
  end

  // Bench state between cases of one run

  task automatic clear_run_state();
    east_checking = 1'b0;
    ring_checking = 1'b0;
    frame_checking = 1'b0;
    frame_open = 1'b0;
    frame_number = 0;
    n_samples = 0;
    n_expected = 0;
    n_events = 0;
    n_checks = 0;
    pacing = MIN_PACING;
    samples_sent = 0;
    last_sample_cycle = -1000;
    engine_next = 0;
    engine_stop = 0;
    engine_gap = 0;
    exp_index = 0;
    ref_distance = -1;
    last_beat_cycle = -1000;
    frames_started = 0;
    core_resets = 0;
    core_configured = 1'b0;
    apply_unconfirmed = 1'b0;
    apply_after_reset = 1'b0;
    early_apply_done = 1'b1;
    apply_stream_pending = 1'b0;
    reply_queue.delete();
  endtask

  // Reset both domains twice
  // The first reset comes before any clock edge, so a four-state simulation
  // starts clean. The second follows a release, so that the reset synchronizers'
  // outputs fall once more: registers on clocks that are gated off during reset
  // need that edge in a simulation that starts from zeros.
  task automatic reset_both_twice();
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring_cycles(3);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    release_core_reset();
    wait_ring_cycles(5);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_changed_ns = $realtime;
    ring_rst_n = 1'b0;
    #1.0;
    east_checking = 1'b1;
    ring_checking = 1'b1;
    repeat (20) @(negedge clk);
    @(negedge ring_clk);
    #5.0;
    ring_rst_n = 1'b1;
    release_core_reset();
    wait_ring_cycles(4);
  endtask

  task automatic run_case();
    if (case_name == "ring") begin
      run_ring();
    end else if (case_name == "reset_pulse") begin
      run_reset_pulse();
    end else begin
      run_vectors();
      if (case_name == "reset_core") begin
        reset_matrix(1'b0);
      end else if (case_name == "reset_ring") begin
        reset_matrix(1'b1);
      end
    end

    // Watch the east port a little longer for extra symbols
    repeat (100) @(negedge clk);
    $display("case %s done at %0.1f ns, %0d errors", case_name, $realtime, errors);
  endtask

  // Main

  // A run takes one case, or several separated by commas, each from its own resets
  initial begin
    string cases;
    int from;

    if (!$value$plusargs("case=%s", cases)) begin
      $display("ERROR: no +case=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("case_dir=%s", case_root));
    for (int address = 0; address < 16; address++) begin
      config_model[address] = reset_value(8'(address));
    end
    from = 0;
    for (int index = 0; index <= cases.len(); index++) begin
      if (index == cases.len() || cases[index] == ",") begin
        case_name = cases.substr(from, index - 1);
        case_folder = {case_root, "/", case_name};
        from = index + 1;
        $display("case %s, clk period %0.3f ns", case_name, period_ns);
        clear_run_state();
        reset_both_twice();
        run_case();
      end
    end
    case_name = cases;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%s, %0d errors)", case_name, errors);
    end
    $finish;
  end

endmodule
