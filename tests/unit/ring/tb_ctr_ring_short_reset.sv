// Short core reset testbench
`timescale 1ps/1ps
module tb_ctr_ring_short_reset;

  // Clock periods in ps
  localparam longint CLK_START = 3100;
  localparam longint CLK_HIGH = 4167;
  localparam longint CLK_LOW = 4166;
  localparam longint CLK_PERIOD = 8333;
  localparam longint RING_HALF = 25000;
  localparam longint RING_PERIOD = 50000;

  // Ring operations and addresses
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_FREQ_INIT = 8'h02;
  localparam logic [7:0] ADDR_APPLY = 8'h0F;
  localparam logic [7:0] ADDR_STATUS = 8'h10;

  // Apply outcomes
  localparam int REFUSED = 0;
  localparam int LOADED = 1;
  localparam int NOT_LOADED = 2;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint ring_pause = 0;
  bit ring_stopped = 1'b0;
  logic core_reset_raw_n = 1'b1;
  logic ring_reset_raw_n = 1'b1;
  logic rst_n;
  logic ring_rst_n;

  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;

  logic        cfg_load;
  logic [1:0]  cfg_pn_mode;
  logic [1:0]  cfg_start_state;
  logic        cfg_restart;
  logic [31:0] cfg_freq_init;
  logic [15:0] cfg_step_init;
  logic [15:0] cfg_acc_init;
  logic [12:0] cfg_symbol_init;
  logic [7:0]  cfg_timing_kp;
  logic [7:0]  cfg_timing_ki;
  logic [7:0]  cfg_carrier_kp;
  logic [7:0]  cfg_carrier_ki;
  logic [31:0] cfg_coarse_threshold;
  logic [31:0] cfg_track_threshold;
  logic [3:0]  cfg_loss_limit;
  logic [31:0] stamp = '0;

  // Bench state
  int          checks = 0;
  int          failures = 0;
  int          edge_count = 0;
  longint      edge_time [int];
  logic [47:0] response [int];
  bit          down_at_edge [int];
  logic [47:0] frame_queue [$];
  longint      clk_edges [$];
  int          loads = 0;
  longint      load_time = 0;
  longint      down_fall_time = 0;
  logic [31:0] load_freq_init = '0;

  // Figures
  int          pulse_shown_min [1:2];
  int          pulse_shown_max [1:2];
  int          pulse_after_min [1:2];
  int          pulse_after_max [1:2];
  int          pulse_unseen [1:2];
  int          long_after_min = 1000;
  int          long_after_max = 0;
  int          double_after_min = 1000;
  int          double_after_max = 0;
  int          double_merged = 0;
  int          outcome_count [0:2];
  int          rule_misses = 0;

  // Clocks
  initial begin
    #CLK_START;
    forever begin
      clk = 1'b1;
      #CLK_HIGH;
      clk = 1'b0;
      #CLK_LOW;
    end
  end

  initial begin
    #11700;
    forever begin
      ring_clk = 1'b1;
      #RING_HALF;
      ring_clk = 1'b0;
      #RING_HALF;
      if (ring_pause > 0) begin
        #(ring_pause);
        ring_pause = 0;
      end
      while (ring_stopped) begin
        #1000;
      end
    end
  end

  // Reset synchronizers as the top has them
  ctr_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_reset_raw_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  ctr_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_reset_raw_n),
    .test_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  always @(posedge clk) begin
    stamp <= stamp + 32'd1;
  end

  ctr_ring dut (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .cfg_load             (cfg_load),
    .cfg_pn_mode          (cfg_pn_mode),
    .cfg_start_state      (cfg_start_state),
    .cfg_restart          (cfg_restart),
    .cfg_freq_init        (cfg_freq_init),
    .cfg_step_init        (cfg_step_init),
    .cfg_acc_init         (cfg_acc_init),
    .cfg_symbol_init      (cfg_symbol_init),
    .cfg_timing_kp        (cfg_timing_kp),
    .cfg_timing_ki        (cfg_timing_ki),
    .cfg_carrier_kp       (cfg_carrier_kp),
    .cfg_carrier_ki       (cfg_carrier_ki),
    .cfg_coarse_threshold (cfg_coarse_threshold),
    .cfg_track_threshold  (cfg_track_threshold),
    .cfg_loss_limit       (cfg_loss_limit),
    .st_state             (stamp[1:0]),
    .st_configured        (1'b0),
    .st_estimated         (1'b0),
    .st_checking          (1'b0),
    .st_missed            (4'd0),
    .st_frames_sent       (stamp[15:0]),
    .st_peak_power        (stamp),
    .st_peak_position     (16'd0),
    .st_origin            (16'd0),
    .st_timing_error      (32'd0),
    .st_freq_word         (32'd0),
    .st_step              (16'd0),
    .st_header_phase      (16'd0),
    .st_coarse_position   (16'd0),
    .st_sweeps            (16'd0),
    .st_errors            (8'd0)
  );

  // Count checks and report failures
  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 40) begin
        $display("FAIL at %0t ps: %s", $time, message);
      end
    end
  endfunction

  // Present one frame a ring cycle, a STATUS read when none is queued
  // The frame presented at edge n stands for the frame that the top's input
  // register takes at that edge, and its response leaves at edge n + 1.
  always @(posedge ring_clk) begin
    edge_count++;
    edge_time[edge_count] = $time;
    down_at_edge[edge_count] = dut.u_core.core_down;
    ring_in_valid <= 1'b1;
    if (frame_queue.size() > 0) begin
      ring_in_data <= frame_queue.pop_front();
    end else begin
      ring_in_data <= {OP_READ, 6'd0, ADDR_STATUS, 32'd0};
    end
  end

  always @(negedge ring_clk) begin
    if (edge_count > 1) begin
      response[edge_count - 1] = ring_out_data;
    end
  end

  always @(posedge clk) begin
    clk_edges.push_back($time);
    if (clk_edges.size() > 1024) begin
      void'(clk_edges.pop_front());
    end
  end

  always @(negedge dut.u_core.core_down) begin
    down_fall_time = $time;
  end

  // Note every load, even one that a reset clears within its cycle
  always @(posedge cfg_load) begin
    loads++;
    load_time = $time;
    #1;
    load_freq_init = cfg_freq_init;
  end

  // Find the nth rising clk edge after a time
  function automatic longint clk_edge_after(input longint t, input int n);
    int seen;
    seen = 0;
    foreach (clk_edges[i]) begin
      if (clk_edges[i] > t) begin
        seen++;
        if (seen == n) begin
          return clk_edges[i];
        end
      end
    end
    return -1;
  endfunction

  // Drop the raw core reset for a time
  task automatic core_pulse(input longint width);
    core_reset_raw_n = 1'b0;
    #(width);
    core_reset_raw_n = 1'b1;
  endtask

  // Check when core_down fell after a lone reset
  // It falls at the fifth rising clk edge after rst_n rises, or at the third
  // after the ring's second sample of it, whichever is later.
  task automatic check_down_fall(input longint fall, input longint rise);
    longint second_sample;
    longint expected;
    second_sample = -1;
    foreach (edge_time[n]) begin
      if ((second_sample < 0) && (edge_time[n] > fall) && edge_time.exists(n + 1)) begin
        second_sample = edge_time[n + 1];
      end
    end
    expected = clk_edge_after(rise, 5);
    if (clk_edge_after(second_sample, 3) > expected) begin
      expected = clk_edge_after(second_sample, 3);
    end
    check(down_fall_time == expected, $sformatf("core_down fell at %0d ps, expected at %0d ps", down_fall_time, expected));
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Count the responses that show the core reset between two port edges
  // A response counts when hop bit 4 is set, and STATUS bit 3 must agree.
  // Runs counts the separate stretches of such responses.
  task automatic count_shown(input int first, input int last, input longint after_time, output int shown,
                             output int after, output int runs);
    bit previous;
    bit bit3;
    bit hop4;
    shown = 0;
    after = 0;
    runs = 0;
    previous = 1'b0;
    for (int n = first; n <= last; n++) begin
      bit3 = response[n][3];
      hop4 = response[n][44];
      check(bit3 == hop4, $sformatf("STATUS bit 3 %0d and hop bit 4 %0d differ for the frame at edge %0d", bit3, hop4, n));
      if (hop4) begin
        shown++;
        if (edge_time[n + 1] > after_time) begin
          after++;
        end
        if (!previous) begin
          runs++;
        end
      end
      previous = hop4;
    end
  endtask

  // One short pulse at an offset from a ring edge
  task automatic single_pulse(input int cycles, input longint offset, input bit record);
    int first;
    int shown;
    int after;
    int runs;
    longint fall;
    longint rise;
    @(posedge ring_clk);
    first = edge_count;
    #(offset);
    fall = $time;
    core_pulse(longint'(cycles) * CLK_PERIOD);
    rise = $time;
    wait_ring(39);
    check_down_fall(fall, rise);
    count_shown(first, edge_count - 2, rise, shown, after, runs);
    check(runs == 1, $sformatf("%0d-cycle reset at %0d ps after a ring edge shows in %0d stretches", cycles, offset, runs));
    check(after >= 2, $sformatf("%0d-cycle reset at %0d ps after a ring edge shows in %0d responses after it ends",
                                cycles, offset, after));
    check(dut.u_core.core_down === 1'b0, "core_down still set 39 ring cycles after a short reset");
    if (record) begin
      pulse_unseen[cycles] += int'(shown == 0);
      pulse_shown_min[cycles] = (shown < pulse_shown_min[cycles]) ? shown : pulse_shown_min[cycles];
      pulse_shown_max[cycles] = (shown > pulse_shown_max[cycles]) ? shown : pulse_shown_max[cycles];
      pulse_after_min[cycles] = (after < pulse_after_min[cycles]) ? after : pulse_after_min[cycles];
      pulse_after_max[cycles] = (after > pulse_after_max[cycles]) ? after : pulse_after_max[cycles];
    end
  endtask

  // A long reset, for the tail after it ends
  task automatic long_pulse(input int cycles, input longint offset);
    int first;
    int shown;
    int after;
    int runs;
    longint fall;
    longint rise;
    @(posedge ring_clk);
    first = edge_count;
    #(offset);
    fall = $time;
    core_pulse(longint'(cycles) * CLK_PERIOD);
    rise = $time;
    wait_ring(30);
    check_down_fall(fall, rise);
    count_shown(first, edge_count - 2, rise, shown, after, runs);
    check(runs == 1, "long reset shows in more than one stretch");
    check(after >= 2, $sformatf("long reset shows in %0d responses after it ends", after));
    long_after_min = (after < long_after_min) ? after : long_after_min;
    long_after_max = (after > long_after_max) ? after : long_after_max;
  endtask

  // Two short resets, the second starting a gap after the first ends
  task automatic double_pulse(input longint offset, input longint gap);
    int first;
    int shown;
    int after;
    int runs;
    longint rise;
    @(posedge ring_clk);
    first = edge_count;
    #(offset);
    core_pulse(CLK_PERIOD);
    #(gap);
    core_pulse(CLK_PERIOD);
    rise = $time;
    wait_ring(40);
    count_shown(first, edge_count - 2, rise, shown, after, runs);
    check(after >= 2, $sformatf("second reset %0d ps after the first shows in %0d responses after it ends", gap, after));
    check(dut.u_core.core_down === 1'b0, "core_down still set 40 ring cycles after two short resets");
    double_after_min = (after < double_after_min) ? after : double_after_min;
    double_after_max = (after > double_after_max) ? after : double_after_max;
    double_merged += int'(after < 2);
  endtask

  // Write a register and wait for the response
  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, output logic [47:0] frame);
    int port_edge;
    frame_queue.push_back({OP_WRITE, 6'd0, address, data});
    do begin
      @(posedge ring_clk);
      #1;
    end while (frame_queue.size() > 0);
    port_edge = edge_count;
    wait_ring(2);
    frame = response[port_edge];
  endtask

  // Apply, then check that the core loads it
  task automatic apply_and_check(input string when);
    logic [47:0] frame;
    int loads_before;
    loads_before = loads;
    ring_write(ADDR_APPLY, 32'd0, frame);
    check(frame[45:40] == 6'd0, $sformatf("APPLY refused %s", when));
    wait_ring(3);
    check(loads == loads_before + 1, $sformatf("APPLY not loaded %s", when));
    wait_ring(10);
  endtask

  // An APPLY taken at port edge T with a core reset at an offset from T
  // A load counts when cfg_load comes with FREQ_INIT 0x12345678 after edge T.
  task automatic apply_against_reset(input int cycles, input longint offset, output int outcome, output bit as_rule);
    logic [47:0] frame;
    int port_edge;
    int loads_before;
    longint reset_time;
    longint edge_before;
    longint third_clk;
    bit expect_load;
    ring_write(ADDR_CONTROL, 32'h0000_0010, frame);
    ring_write(ADDR_FREQ_INIT, 32'h1234_5678, frame);
    wait_ring(2);

    // Queue the APPLY six frames ahead, so that the reset can come before it
    @(posedge ring_clk);
    #1;
    for (int i = 0; i < 5; i++) begin
      frame_queue.push_back({OP_READ, 6'd0, ADDR_STATUS, 32'd0});
    end
    frame_queue.push_back({OP_WRITE, 6'd0, ADDR_APPLY, 32'd0});
    port_edge = edge_count + 6;
    loads_before = loads;
    reset_time = $time + 6 * RING_PERIOD + offset;
    #(6 * RING_PERIOD + offset);
    core_pulse(longint'(cycles) * CLK_PERIOD);
    wait_ring(40);

    frame = response[port_edge];
    edge_before = edge_time[port_edge - 1];
    third_clk = clk_edge_after(edge_time[port_edge + 1], 3);
    check(frame[45] == (down_at_edge[port_edge - 1] || down_at_edge[port_edge - 2]),
          "APPLY refusal differs from core_down at ring edges T - 2 and T - 1");
    if (frame[45]) begin
      outcome = REFUSED;
      check(frame[44] == 1'b1, "APPLY refused with no apply in flight and no core reset seen");
    end else if ((loads > loads_before) && (load_time > edge_time[port_edge]) && (load_freq_init == 32'h1234_5678)) begin
      outcome = LOADED;
    end else begin
      outcome = NOT_LOADED;
      check((response[port_edge + 1][44] || response[port_edge + 2][44] || response[port_edge + 3][44])
            && !response[port_edge][44],
            "a cut APPLY is not followed by the reset in one of the next three responses");
    end

    // Hold the outcome to the rule
    // The APPLY is refused when core_down is set at ring edge T - 2 or T - 1. An
    // accepted one loads unless rst_n falls after ring edge T - 1 and before
    // the third rising clk edge after T + 1.
    expect_load = !((reset_time >= edge_before) && (reset_time < third_clk));
    as_rule = (outcome == REFUSED) || ((outcome == LOADED) == expect_load);

    // Settle and apply once more, so that the core is configured again
    wait_ring(20);
    apply_and_check("after a trial");
  endtask

  // Stop a bench that hangs
  initial begin
    #(longint'(40000) * 1000000);
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $fatal(1, "short reset bench timed out");
  end

  // Scenario list
  initial begin
    logic [47:0] frame;
    int outcome;
    bit as_rule;
    int shown;
    int after;
    int runs;
    int first;
    longint rise;
    $display("short reset bench");
    for (int w = 1; w <= 2; w++) begin
      pulse_shown_min[w] = 1000;
      pulse_shown_max[w] = 0;
      pulse_after_min[w] = 1000;
      pulse_after_max[w] = 0;
      pulse_unseen[w] = 0;
    end
    for (int o = 0; o <= 2; o++) begin
      outcome_count[o] = 0;
    end

    // Power up with both resets
    #150000;
    core_reset_raw_n = 1'b0;
    ring_reset_raw_n = 1'b0;
    #1000000;
    ring_reset_raw_n = 1'b1;
    core_reset_raw_n = 1'b1;
    wait_ring(20);
    apply_and_check("after power-up");

    // Sweep short resets across the ring period
    for (int round = 0; round < 3; round++) begin
      ring_pause = longint'(1000 + round * 2777);
      wait_ring(4);
      $display("[%0t ps] round %0d: one- and two-cycle resets at 50 offsets, ring clock shifted by %0d ps", $time, round,
               1000 + round * 2777);
      for (int w = 1; w <= 2; w++) begin
        for (int step = 0; step < 50; step++) begin
          single_pulse(w, longint'(step) * 1000 + 137, 1'b1);
        end
      end
      for (int step = 0; step < 10; step++) begin
        long_pulse(7 + 5 * step, longint'(step) * 5000 + 411);
      end
    end

    // Second reset during the first one's handshake
    $display("[%0t ps] second reset 0 to 250 ns after the first", $time);
    for (int round = 0; round < 2; round++) begin
      for (int step = 0; step <= 100; step++) begin
        double_pulse(longint'(round) * 23000 + 700, longint'(step) * 2500);
      end
    end

    // Core reset with the ring clock stopped
    $display("[%0t ps] core reset with ring_clk stopped", $time);
    wait_ring(2);
    first = edge_count;
    ring_stopped = 1'b1;
    #(3 * RING_PERIOD);
    core_pulse(CLK_PERIOD);
    rise = $time;
    #(20 * RING_PERIOD);
    check(dut.u_core.core_down === 1'b1, "core_down fell while ring_clk was stopped");
    ring_stopped = 1'b0;
    wait_ring(30);
    count_shown(first, edge_count - 2, rise, shown, after, runs);
    check((runs == 1) && (after >= 2), $sformatf("reset with ring_clk stopped shows in %0d responses", after));
    $display("[%0t ps] ring_clk restarted: the reset shows in %0d responses", $time, shown);
    apply_and_check("after ring_clk restarted");

    // Core reset during a ring reset
    $display("[%0t ps] core reset during a ring reset", $time);
    ring_reset_raw_n = 1'b0;
    #200000;
    core_pulse(CLK_PERIOD);
    #(10 * RING_PERIOD);
    check(dut.u_core.core_down === 1'b0, "core_down still set after a core reset within a ring reset");
    ring_reset_raw_n = 1'b1;
    @(posedge ring_rst_n);
    wait_ring(1);
    apply_and_check("after a core reset within a ring reset");

    // APPLY against a core reset
    $display("[%0t ps] APPLY at port edge T against one- and five-cycle resets from 200 ns before T to 100 ns after", $time);
    for (int round = 0; round < 2; round++) begin
      ring_pause = longint'(1500 + round * 4100);
      wait_ring(4);
      for (int w = 1; w <= 5; w += 4) begin
        for (int step = 0; step <= 150; step++) begin
          apply_against_reset(w, longint'(step) * 2000 - 200000 + 311, outcome, as_rule);
          outcome_count[outcome]++;
          rule_misses += int'(!as_rule);
          check(as_rule, $sformatf("%0d-cycle reset at %0d ps from T: outcome %0d against the rule", w,
                                   longint'(step) * 2000 - 200000 + 311, outcome));
        end
      end
    end

    // rst_n low from four cycles before T to one after
    apply_against_reset(5, -4 * CLK_PERIOD, outcome, as_rule);
    $display("APPLY with rst_n low from 4 clk cycles before T to 1 after: %s",
             (outcome == REFUSED) ? "refused" : (outcome == LOADED) ? "accepted and loaded" : "accepted and never loaded");
    check(outcome == NOT_LOADED, "APPLY with rst_n low from 4 clk cycles before T to 1 after is not accepted and left unloaded");

    $display("one-cycle resets: shown in %0d to %0d responses, %0d to %0d after the reset ends, %0d of 150 in none",
             pulse_shown_min[1], pulse_shown_max[1], pulse_after_min[1], pulse_after_max[1], pulse_unseen[1]);
    $display("two-cycle resets: shown in %0d to %0d responses, %0d to %0d after the reset ends, %0d of 150 in none",
             pulse_shown_min[2], pulse_shown_max[2], pulse_after_min[2], pulse_after_max[2], pulse_unseen[2]);
    $display("long resets: shown in %0d to %0d responses after the reset ends", long_after_min, long_after_max);
    $display("second reset: shown in %0d to %0d responses after it ends, fewer than two in %0d of 202",
             double_after_min, double_after_max, double_merged);
    $display("APPLY against a reset: %0d refused, %0d loaded, %0d never loaded, %0d against the rule",
             outcome_count[REFUSED], outcome_count[LOADED], outcome_count[NOT_LOADED], rule_misses);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures > 0) begin
      $display("FAIL");
      $fatal(1, "short reset bench failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
