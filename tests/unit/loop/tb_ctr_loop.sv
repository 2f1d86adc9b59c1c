// Loop control testbench with a behavioural correlator
`timescale 1ns/1ps
module tb_ctr_loop;

  parameter int LANES = 32;

  localparam int SCRIPT_DEPTH = 256;
  localparam int FIELDS = 17;
  localparam int MAX_WINDOWS = 64;
  localparam int MAX_EVENTS = 64;
  localparam int MAX_REPLAY = 4096;

  // Script kinds
  localparam int KIND_APPLY = 1;
  localparam int KIND_CHANNEL = 2;
  localparam int KIND_SIGNAL = 3;
  localparam int KIND_IDLE = 4;
  localparam int KIND_RESET = 5;
  localparam int KIND_PACING = 6;
  localparam int KIND_ACC = 7;
  localparam int KIND_HALVES = 8;
  localparam int KIND_ECHO = 9;

  // Result kinds
  localparam int RESULT_GEN = 1;
  localparam int RESULT_AVG = 2;
  localparam int RESULT_SCAN = 3;
  localparam int RESULT_PEAK = 4;
  localparam int RESULT_GIVEN = 5;
  localparam int RESULT_CHECK = 6;

  // Extra cycles of a tracking unload that squares the half sums
  localparam int HALF_CYCLES = 7;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        in_valid = 1'b0;
  logic        cfg_load = 1'b0;
  logic [1:0]  cfg_pn_mode = '0;
  logic [1:0]  cfg_start_state = '0;
  logic        cfg_restart = 1'b0;
  logic [31:0] cfg_freq_init = '0;
  logic [15:0] cfg_step_init = 16'h8000;
  logic [15:0] cfg_acc_init = '0;
  logic [12:0] cfg_symbol_init = '0;
  logic [7:0]  cfg_timing_kp = 8'h1F;
  logic [7:0]  cfg_timing_ki = 8'h03;
  logic [7:0]  cfg_carrier_kp = 8'h10;
  logic [7:0]  cfg_carrier_ki = 8'h20;
  logic [31:0] cfg_coarse_threshold = 32'h0040_0000;
  logic [31:0] cfg_track_threshold = 32'h0040_0000;
  logic [3:0]  cfg_loss_limit = 4'd4;

  logic [31:0] freq_word;
  logic        nco_restart;
  logic        smp_strobe;
  logic [15:0] smp_mu;
  logic [12:0] sym_index;
  logic        sym_header;
  logic        sym_frame_start;
  logic        frame_tracking;
  logic [1:0]  frame_pn;
  logic [15:0] smp_count;
  logic        win_start;
  logic [2:0]  win_mode;
  logic        win_halves;
  logic [1:0]  win_pn;
  logic [13:0] win_pos;
  logic [15:0] win_origin;
  logic [1:0]  win_delta;
  logic [15:0] frame_ref;
  logic        corr_clear;
  logic        scan_start;
  logic        lanes_abort;
  logic        gen_valid = 1'b0;
  logic [31:0] gen_power = '0;
  logic [13:0] gen_pos = '0;
  logic        avg_valid = 1'b0;
  logic        scan_valid = 1'b0;
  logic [8:0]  scan_pos = '0;
  logic [31:0] scan_power = '0;
  logic        peak_valid = 1'b0;
  logic [9:0]  peak_rel = '0;
  logic        peak_central = 1'b0;
  logic [31:0] peak_power = '0;
  logic [31:0] peak_raw = '0;
  logic [31:0] peak_prev = '0;
  logic [31:0] peak_next = '0;
  logic        peak_edge = 1'b0;
  logic [19:0] peak_ai = '0;
  logic [19:0] peak_aq = '0;
  logic [19:0] half_ai = '0;
  logic [19:0] half_aq = '0;
  logic [19:0] second_ai = '0;
  logic [19:0] second_aq = '0;
  logic        balance_late = 1'b0;
  logic        balance_early = 1'b0;
  logic        check_valid = 1'b0;
  logic [32:0] check_sum = '0;
  logic [15:0] check_pos = '0;
  int          halves [7] = '{0, 0, 0, 0, 0, 0, 0};
  logic        clear_busy = 1'b0;
  logic        hdr_valid;
  logic [15:0] hdr_phase;
  logic [20:0] hdr_slope;
  logic        hdr_send;
  logic        track_restart;
  logic [15:0] frames_sent = '0;
  logic        marker_error = 1'b0;
  logic [1:0]  st_state;
  logic        st_configured;
  logic        st_estimated;
  logic        st_checking;
  logic [3:0]  st_missed;
  logic [15:0] st_frames_sent;
  logic [31:0] st_peak_power;
  logic [15:0] st_peak_position;
  logic [15:0] st_origin;
  logic [31:0] st_timing_error;
  logic [31:0] st_freq_word;
  logic [15:0] st_step;
  logic [15:0] st_header_phase;
  logic [15:0] st_coarse_position;
  logic [15:0] st_sweeps;
  logic [7:0]  st_errors;

  always #4.1665 clk = ~clk;

  ctr_loop #(
    .LANES (LANES)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .in_valid             (in_valid),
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
    .freq_word            (freq_word),
    .nco_restart          (nco_restart),
    .smp_strobe           (smp_strobe),
    .smp_mu               (smp_mu),
    .sym_index            (sym_index),
    .sym_header           (sym_header),
    .sym_frame_start      (sym_frame_start),
    .frame_tracking       (frame_tracking),
    .frame_pn             (frame_pn),
    .smp_count            (smp_count),
    .win_start            (win_start),
    .win_mode             (win_mode),
    .win_halves           (win_halves),
    .win_pn               (win_pn),
    .win_pos              (win_pos),
    .win_origin           (win_origin),
    .win_delta            (win_delta),
    .frame_ref            (frame_ref),
    .corr_clear           (corr_clear),
    .scan_start           (scan_start),
    .lanes_abort          (lanes_abort),
    .gen_valid            (gen_valid),
    .gen_power            (gen_power),
    .gen_pos              (gen_pos),
    .avg_valid            (avg_valid),
    .scan_valid           (scan_valid),
    .scan_pos             (scan_pos),
    .scan_power           (scan_power),
    .peak_valid           (peak_valid),
    .peak_rel             (peak_rel),
    .peak_central         (peak_central),
    .peak_power           (peak_power),
    .peak_raw             (peak_raw),
    .peak_prev            (peak_prev),
    .peak_next            (peak_next),
    .peak_edge            (peak_edge),
    .peak_ai              (peak_ai),
    .peak_aq              (peak_aq),
    .half_ai              (half_ai),
    .half_aq              (half_aq),
    .second_ai            (second_ai),
    .second_aq            (second_aq),
    .balance_late         (balance_late),
    .balance_early        (balance_early),
    .check_valid          (check_valid),
    .check_sum            (check_sum),
    .check_pos            (check_pos),
    .clear_busy           (clear_busy),
    .hdr_valid            (hdr_valid),
    .hdr_phase            (hdr_phase),
    .hdr_slope            (hdr_slope),
    .hdr_send             (hdr_send),
    .track_restart        (track_restart),
    .frames_sent          (frames_sent),
    .marker_error         (marker_error),
    .st_state             (st_state),
    .st_configured        (st_configured),
    .st_estimated         (st_estimated),
    .st_checking          (st_checking),
    .st_missed            (st_missed),
    .st_frames_sent       (st_frames_sent),
    .st_peak_power        (st_peak_power),
    .st_peak_position     (st_peak_position),
    .st_origin            (st_origin),
    .st_timing_error      (st_timing_error),
    .st_freq_word         (st_freq_word),
    .st_step              (st_step),
    .st_header_phase      (st_header_phase),
    .st_coarse_position   (st_coarse_position),
    .st_sweeps            (st_sweeps),
    .st_errors            (st_errors)
  );

  // Script and trace
  int     script [SCRIPT_DEPTH][FIELDS];
  int     script_length = 0;
  int     script_next = 0;
  int     trace;
  int     total_samples = 1000;
  int     seed = 1;
  int     errors = 0;

  // Driver state
  longint cycle = 0;
  int     sample = 0;
  int     wait_cycles = 0;
  int     spacing = 6;
  int     jitter = 0;
  int     reset_cycles = 0;
  bit     running = 1'b0;
  bit     previous_valid = 1'b0;
  int     apply_line = -1;
  int     apply_offset = 0;
  bit     finished = 1'b0;
  bit     acc_armed = 1'b0;
  logic [23:0] acc_value = '0;

  // Channel
  int     channel_pn = 0;
  real    channel_start = 0.0;
  real    channel_period = 8400.0;
  real    channel_carrier = 0.0;
  real    channel_phase = 0.1;
  real    first_weight = 0.5;
  real    second_weight = 0.5;
  real    echo_offset = 0.0;
  real    echo_level = 0.0;
  bit     signal_on = 1'b1;
  real    peak_level = 268435456.0;
  real    noise_level = 4.0;
  real    nco_phase = 0.0;
  bit     restart_seen = 1'b0;
  bit     restart_before = 1'b0;
  real    sample_phase [];

  // Windows and results in flight
  int     window_count = 0;
  int     window_first [MAX_WINDOWS];
  int     window_count_at [MAX_WINDOWS];
  int     window_mode [MAX_WINDOWS];
  int     window_pn [MAX_WINDOWS];
  int     window_pos [MAX_WINDOWS];
  int     window_origin [MAX_WINDOWS];
  int     window_delta [MAX_WINDOWS];
  int     window_halves [MAX_WINDOWS];
  int     event_count = 0;
  longint event_due [MAX_EVENTS];
  int     event_kind [MAX_EVENTS];
  int     event_window [MAX_EVENTS];
  longint clear_end = 0;
  longint fine_average [512];
  longint track_average [1024];

  // Results replayed from the reference model
  bit     replaying = 1'b0;
  int     given_count = 0;
  int     given_next = 0;
  longint given [MAX_REPLAY][3];
  int     scan_count = 0;
  int     scan_next = 0;
  longint scans [MAX_REPLAY][2];
  int     peak_count = 0;
  int     peak_next_index = 0;
  longint peaks [MAX_REPLAY][15];
  int     check_count = 0;
  int     check_next = 0;
  longint checks [MAX_REPLAY][2];

  // Frame geometry of a header mode
  function automatic int header_of(input int pn);
    return (pn == 1) ? 595 : (pn == 2) ? 945 : 420;
  endfunction

  function automatic int frame_of(input int pn);
    return header_of(pn) + 3780;
  endfunction

  // Round to nearest with ties away from zero
  function automatic longint round_shift(input longint value, input int shift);
    longint half;
    half = longint'(1) <<< (shift - 1);
    if (value >= 0) begin
      return (value + half) >>> shift;
    end
    return -((-value + half) >>> shift);
  endfunction

  // Add both halves of one header source as a lane that starts at an absolute sample sees it
  // The true header sits at delay 0 and the echo at echo_offset. Each half is
  // vectored at its own middle, a quarter of the window from either end.
  task automatic add_source(input int first, input int pn, input real delay, input real level, input real weight_first,
                            input real weight_second, inout real part_i [2], inout real part_q [2]);
    real    offset;
    real    shape;
    real    amplitude;
    real    phase;
    real    middle;
    longint frame;
    int     index;
    frame = longint'(((real'(first) - channel_start - delay) / channel_period) + 0.5);
    if (real'(first) - channel_start - delay < -0.5 * channel_period) begin
      frame = -1;
    end
    offset = real'(first) - (channel_start + delay + real'(frame) * channel_period);
    shape = 1.0 - ((offset < 0.0) ? -offset : offset) / 2.0;
    if (shape < 0.0 || !signal_on || pn != channel_pn || frame < 0) begin
      shape = 0.0;
    end
    amplitude = 16.0 * $sqrt(peak_level) * shape * level;
    for (int h = 0; h < 2; h++) begin
      middle = channel_start + delay + real'(frame) * channel_period + real'(header_of(pn)) * (0.5 + real'(h));
      phase = channel_phase + channel_carrier * middle;
      index = int'($floor(middle));
      if (index >= 0 && index < total_samples) begin
        phase = phase - sample_phase[index];
      end
      phase = 2.0 * 3.14159265358979 * (phase - $floor(phase));
      part_i[h] += amplitude * ((h == 0) ? weight_first : weight_second) * $cos(phase);
      part_q[h] += amplitude * ((h == 0) ? weight_first : weight_second) * $sin(phase);
    end
  endtask

  // Correlate one lane that starts at an absolute sample, with the sum over its first half
  task automatic lane_result(input int first, input int pn, output longint power, output int ai, output int aq,
                             output int half_i, output int half_q);
    real    part_i [2];
    real    part_q [2];
    longint round_i;
    longint round_q;
    part_i = '{0.0, 0.0};
    part_q = '{0.0, 0.0};
    add_source(first, pn, 0.0, 1.0, first_weight, second_weight, part_i, part_q);
    if (echo_level > 0.0) begin
      add_source(first, pn, echo_offset, echo_level, 0.5, 0.5, part_i, part_q);
    end
    half_i = int'(part_i[0]) + int'($urandom_range(0, 32)) - 16;
    half_q = int'(part_q[0]) + int'($urandom_range(0, 32)) - 16;
    ai = half_i + int'(part_i[1]) + int'($urandom_range(0, 32)) - 16;
    aq = half_q + int'(part_q[1]) + int'($urandom_range(0, 32)) - 16;
    if (ai > 524287) ai = 524287;
    if (ai < -524288) ai = -524288;
    if (aq > 524287) aq = 524287;
    if (aq < -524288) aq = -524288;
    round_i = round_shift(longint'(ai), 4);
    round_q = round_shift(longint'(aq), 4);
    power = round_i * round_i + round_q * round_q + longint'($urandom_range(0, int'(noise_level)));
  endtask

  // Power of a vector as the squarer forms it
  function automatic longint vector_power(input int value_i, input int value_q);
    longint round_i;
    longint round_q;
    round_i = round_shift(longint'(value_i), 4);
    round_q = round_shift(longint'(value_q), 4);
    return round_i * round_i + round_q * round_q;
  endfunction

  // Give the peak lane's halves and their balance, or noise where the loop must not look
  task automatic half_results(input bit valid, input bit central, input int half_i, input int half_q, input int ai,
                              input int aq);
    longint first_power;
    longint second_power;
    if (valid && central) begin
      first_power = vector_power(half_i, half_q);
      second_power = vector_power(ai - half_i, aq - half_q);
      halves[0] = half_i;
      halves[1] = half_q;
      halves[2] = ai - half_i;
      halves[3] = aq - half_q;
      halves[4] = first_power > 4 * second_power;
      halves[5] = second_power > 4 * first_power;
    end else begin
      halves[0] = int'($urandom_range(0, 2000)) - 1000;
      halves[1] = int'($urandom_range(0, 2000)) - 1000;
      halves[2] = int'($urandom_range(0, 2000)) - 1000;
      halves[3] = int'($urandom_range(0, 2000)) - 1000;
      halves[4] = $urandom_range(0, 1);
      halves[5] = halves[4] ? 0 : $urandom_range(0, 1);
    end
    halves[6] = central;
    peak_central <= central;
    half_ai <= 20'(halves[0]);
    half_aq <= 20'(halves[1]);
    second_ai <= 20'(halves[2]);
    second_aq <= 20'(halves[3]);
    balance_late <= 1'(halves[4]);
    balance_early <= 1'(halves[5]);
  endtask

  // Produce the result of a finished window generation
  task automatic window_result(input int w, input int kind);
    longint power;
    longint best;
    longint old_average;
    longint averages [];
    longint powers [];
    int     ai;
    int     aq;
    int     best_lane;
    int     averaged_lane;
    int     lane_ai [];
    int     lane_aq [];
    int     lane_bi [];
    int     lane_bq [];
    int     half_i;
    int     half_q;
    int     best_ai;
    int     best_aq;
    int     position;
    int     relative;
    int     frame2;
    frame2 = 2 * frame_of(window_pn[w]);
    if (replaying) begin
      replay_result(kind);
      return;
    end
    averages = new[LANES];
    powers = new[LANES];
    lane_ai = new[LANES];
    lane_aq = new[LANES];
    lane_bi = new[LANES];
    lane_bq = new[LANES];
    best = -1;
    best_lane = 0;
    best_ai = 0;
    best_aq = 0;
    for (int k = 0; k < LANES; k++) begin
      lane_result(window_first[w] + k, window_pn[w], power, ai, aq, half_i, half_q);
      powers[k] = power;
      lane_ai[k] = ai;
      lane_aq[k] = aq;
      lane_bi[k] = half_i;
      lane_bq[k] = half_q;
      position = int'(16'(window_count_at[w] + k - int'(frame_ref) + 258));
      if (position >= 32768) begin
        position = position - 65536;
      end
      if (kind == RESULT_GEN) begin
        if (power > best) begin
          best = power;
          best_lane = k;
        end
      end else if (kind == RESULT_AVG) begin
        if (position >= 0 && position < 512) begin
          old_average = fine_average[position];
          fine_average[position] = old_average + round_shift(power - old_average, 2);
        end
      end else if (kind == RESULT_CHECK) begin
        // Keep the largest pair of adjacent lanes and its stronger lane, the first on a tie
        if (k > 0 && (k == 1 || powers[k - 1] + power > best)) begin
          best = powers[k - 1] + power;
          best_lane = (powers[k - 1] >= power) ? position - 1 : position;
        end
      end else begin
        relative = position - window_origin[w];
        if (window_mode[w] == 3) begin
          averages[k] = power;
        end else begin
          old_average = track_average[(relative + window_delta[w]) & 1023];
          averages[k] = old_average + round_shift(power - old_average, 2);
        end
        if (averages[k] > best) begin
          best = averages[k];
          best_lane = k;
          best_ai = ai;
          best_aq = aq;
        end
      end
    end
    if (kind == RESULT_GEN) begin
      gen_valid <= 1'b1;
      gen_power <= 32'(best);
      gen_pos <= 14'((window_pos[w] + best_lane) % frame2);
      $fwrite(trace, "G %0d %0d %0d\n", cycle, best, (window_pos[w] + best_lane) % frame2);
    end else if (kind == RESULT_AVG) begin
      avg_valid <= 1'b1;
      $fwrite(trace, "A %0d\n", cycle);
    end else if (kind == RESULT_CHECK) begin
      check_valid <= 1'b1;
      check_sum <= 33'(best);
      check_pos <= 16'(best_lane);
      $fwrite(trace, "X %0d %0d %0d\n", cycle, best, best_lane);
    end else begin
      for (int k = 0; k < LANES; k++) begin
        position = int'(16'(window_count_at[w] + k - int'(frame_ref) + 258));
        if (position >= 32768) begin
          position = position - 65536;
        end
        track_average[(position - window_origin[w]) & 1023] = averages[k];
      end
      // Take the peak lane by this frame's power beside or on the averaged peak
      averaged_lane = best_lane;
      best_lane = (averaged_lane > 0) ? averaged_lane - 1 : 0;
      for (int k = best_lane + 1; k <= averaged_lane + 1 && k < LANES; k++) begin
        if (powers[k] > powers[best_lane]) begin
          best_lane = k;
        end
      end
      best_ai = lane_ai[best_lane];
      best_aq = lane_aq[best_lane];
      position = int'(16'(window_count_at[w] + best_lane - int'(frame_ref) + 258));
      if (position >= 32768) begin
        position = position - 65536;
      end
      peak_valid <= 1'b1;
      peak_rel <= 10'(position - window_origin[w]);
      peak_power <= 32'(averages[averaged_lane]);
      peak_raw <= 32'(powers[best_lane]);
      peak_prev <= (best_lane > 0) ? 32'(powers[best_lane - 1]) : 32'd0;
      peak_next <= (best_lane < LANES - 1) ? 32'(powers[best_lane + 1]) : 32'd0;
      peak_edge <= (best_lane == 0) || (best_lane == LANES - 1);
      peak_ai <= 20'(best_ai);
      peak_aq <= 20'(best_aq);
      half_results(window_halves[w] != 0, best_lane >= LANES / 2 - 1 && best_lane <= LANES / 2 + 1,
                   lane_bi[best_lane], lane_bq[best_lane], best_ai, best_aq);
      $fwrite(trace, "P %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle,
              (position - window_origin[w]) & 1023, averages[averaged_lane], powers[best_lane],
              (best_lane > 0) ? powers[best_lane - 1] : 0, (best_lane < LANES - 1) ? powers[best_lane + 1] : 0,
              (best_lane == 0) || (best_lane == LANES - 1), best_ai, best_aq, halves[6], halves[0], halves[1],
              halves[2], halves[3], halves[4], halves[5]);
    end
  endtask

  // Give the model's result for a window
  task automatic replay_result(input int kind);
    if (kind == RESULT_AVG) begin
      avg_valid <= 1'b1;
      $fwrite(trace, "A %0d\n", cycle);
    end else if (kind == RESULT_PEAK) begin
      if (peak_next_index == peak_count) begin
        $error("no model result left for a tracking window");
        errors++;
        return;
      end
      peak_valid <= 1'b1;
      peak_rel <= 10'(peaks[peak_next_index][0]);
      peak_power <= 32'(peaks[peak_next_index][1]);
      peak_raw <= 32'(peaks[peak_next_index][2]);
      peak_prev <= 32'(peaks[peak_next_index][3]);
      peak_next <= 32'(peaks[peak_next_index][4]);
      peak_edge <= 1'(peaks[peak_next_index][5]);
      peak_ai <= 20'(peaks[peak_next_index][6]);
      peak_aq <= 20'(peaks[peak_next_index][7]);
      peak_central <= 1'(peaks[peak_next_index][8]);
      half_ai <= 20'(peaks[peak_next_index][9]);
      half_aq <= 20'(peaks[peak_next_index][10]);
      second_ai <= 20'(peaks[peak_next_index][11]);
      second_aq <= 20'(peaks[peak_next_index][12]);
      balance_late <= 1'(peaks[peak_next_index][13]);
      balance_early <= 1'(peaks[peak_next_index][14]);
      $fwrite(trace, "P %0d", cycle);
      for (int f = 0; f < 15; f++) begin
        $fwrite(trace, " %0d", peaks[peak_next_index][f]);
      end
      $fwrite(trace, "\n");
      peak_next_index++;
    end else if (kind == RESULT_CHECK) begin
      if (check_next == check_count) begin
        $error("no model result left for a check window");
        errors++;
        return;
      end
      check_valid <= 1'b1;
      check_sum <= 33'(checks[check_next][0]);
      check_pos <= 16'(checks[check_next][1]);
      $fwrite(trace, "X %0d %0d %0d\n", cycle, checks[check_next][0], checks[check_next][1]);
      check_next++;
    end else if (kind == RESULT_GIVEN) begin
      gen_valid <= 1'b1;
      gen_power <= 32'(given[given_next][1]);
      gen_pos <= 14'(given[given_next][2]);
      $fwrite(trace, "G %0d %0d %0d\n", cycle, given[given_next][1], given[given_next][2]);
      given_next++;
    end
  endtask

  // Scan the fine averages for the largest
  task automatic scan_result();
    longint best;
    int     best_position;
    if (replaying) begin
      if (scan_next == scan_count) begin
        $error("no model result left for a fine scan");
        errors++;
        return;
      end
      scan_valid <= 1'b1;
      scan_pos <= 9'(scans[scan_next][0]);
      scan_power <= 32'(scans[scan_next][1]);
      $fwrite(trace, "C %0d %0d %0d\n", cycle, scans[scan_next][0], scans[scan_next][1]);
      scan_next++;
      return;
    end
    best = -1;
    best_position = 0;
    for (int u = 0; u < 512; u++) begin
      if (fine_average[u] > best) begin
        best = fine_average[u];
        best_position = u;
      end
    end
    scan_valid <= 1'b1;
    scan_pos <= 9'(best_position);
    scan_power <= 32'(best);
    $fwrite(trace, "C %0d %0d %0d\n", cycle, best_position, best);
  endtask

  // Queue a result for a later cycle
  task automatic push_event(input longint due, input int kind, input int w);
    if (event_count == MAX_EVENTS) begin
      $error("result queue full");
      errors++;
      return;
    end
    event_due[event_count] = due;
    event_kind[event_count] = kind;
    event_window[event_count] = w;
    event_count++;
  endtask

  // Apply one script line of kind apply
  task automatic take_apply(input int line);
    cfg_load <= 1'b1;
    cfg_pn_mode <= 2'(script[line][3]);
    cfg_start_state <= 2'(script[line][4]);
    cfg_restart <= 1'(script[line][5]);
    cfg_freq_init <= 32'(script[line][6]);
    cfg_step_init <= 16'(script[line][7]);
    cfg_acc_init <= 16'(script[line][8]);
    cfg_symbol_init <= 13'(script[line][9]);
    cfg_timing_kp <= 8'(script[line][10]);
    cfg_timing_ki <= 8'(script[line][11]);
    cfg_carrier_kp <= 8'(script[line][12]);
    cfg_carrier_ki <= 8'(script[line][13]);
    cfg_coarse_threshold <= 32'(script[line][14]);
    cfg_track_threshold <= 32'(script[line][15]);
    cfg_loss_limit <= 4'(script[line][16]);
    $fwrite(trace, "L %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle,
            script[line][3], script[line][4], script[line][5], 32'(script[line][6]), script[line][7],
            script[line][8], script[line][9], script[line][10], script[line][11], script[line][12],
            script[line][13], 32'(script[line][14]), 32'(script[line][15]), script[line][16]);
  endtask

  // Set the interval accumulator before the next sample
  // This reaches into the design, so the trace tells the checker.
  task automatic set_acc();
    dut.acc = acc_value;
    acc_armed = 1'b0;
    $fwrite(trace, "D %0d %0d\n", cycle, acc_value);
    $display("loop bench: acc set to %06h before sample %0d", acc_value, sample);
  endtask

  // Take the script lines that come before a sample
  task automatic take_script();
    while (script_next < script_length && script[script_next][0] <= sample) begin
      case (script[script_next][1])
        KIND_APPLY: begin
          apply_line = script_next;
          apply_offset = script[script_next][2];
        end
        KIND_CHANNEL: begin
          channel_pn = script[script_next][2];
          channel_start = real'(script[script_next][3]) / 1000.0;
          channel_period = 2.0 * real'(frame_of(channel_pn)) * (1.0 + real'(script[script_next][4]) * 1.0e-9);
          channel_carrier = real'(script[script_next][5]) / 4294967296.0;
          $fwrite(trace, "# channel pn %0d start %f period %f\n", channel_pn, channel_start, channel_period);
        end
        KIND_SIGNAL: begin
          signal_on = script[script_next][2] != 0;
          $fwrite(trace, "# signal %0d at sample %0d\n", signal_on, sample);
        end
        KIND_IDLE: begin
          wait_cycles = wait_cycles + script[script_next][2];
        end
        KIND_RESET: begin
          reset_cycles = script[script_next][2];
        end
        KIND_PACING: begin
          spacing = script[script_next][2];
          jitter = script[script_next][3];
        end
        KIND_HALVES: begin
          first_weight = real'(script[script_next][2]) / 1000.0;
          second_weight = real'(script[script_next][3]) / 1000.0;
          $fwrite(trace, "# halves %f %f at sample %0d\n", first_weight, second_weight, sample);
        end
        KIND_ECHO: begin
          echo_offset = real'(script[script_next][2]);
          echo_level = real'(script[script_next][3]) / 1000.0;
          $fwrite(trace, "# echo %f at %f at sample %0d\n", echo_level, echo_offset, sample);
        end
        KIND_ACC: begin
          acc_value = 24'(script[script_next][2]);
          acc_armed = 1'b1;
          if (script[script_next][3] == 0) begin
            set_acc();
          end
        end
        default: begin
          $error("unknown script kind %0d", script[script_next][1]);
          errors++;
        end
      endcase
      script_next++;
    end
  endtask

  // Read the model's results
  task automatic read_replay(input string path);
    int     file;
    string  kind;
    longint word;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "G") begin
        for (int f = 0; f < 3; f++) begin
          void'($fscanf(file, "%d", word));
          given[given_count][f] = word;
        end
        given_count++;
      end else if (kind == "C") begin
        void'($fscanf(file, "%d", word));
        for (int f = 0; f < 2; f++) begin
          void'($fscanf(file, "%d", word));
          scans[scan_count][f] = word;
        end
        scan_count++;
      end else if (kind == "P") begin
        void'($fscanf(file, "%d", word));
        for (int f = 0; f < 15; f++) begin
          void'($fscanf(file, "%d", word));
          peaks[peak_count][f] = word;
        end
        peak_count++;
      end else if (kind == "X") begin
        void'($fscanf(file, "%d", word));
        for (int f = 0; f < 2; f++) begin
          void'($fscanf(file, "%d", word));
          checks[check_count][f] = word;
        end
        check_count++;
      end else begin
        $fatal(1, "unknown replay line %s", kind);
      end
    end
    $fclose(file);
    $display("loop bench: replaying %0d sweep, %0d scan, %0d peak and %0d check results", given_count, scan_count,
             peak_count, check_count);
  endtask

  // Load the script
  initial begin
    string path;
    string trace_path;
    int    file;
    int    count;
    if (!$value$plusargs("script=%s", path)) begin
      $fatal(1, "no +script given");
    end
    if (!$value$plusargs("trace=%s", trace_path)) begin
      $fatal(1, "no +trace given");
    end
    void'($value$plusargs("samples=%d", total_samples));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file) && script_length < SCRIPT_DEPTH) begin
      count = 0;
      for (int f = 0; f < FIELDS; f++) begin
        if ($fscanf(file, "%d", script[script_length][f]) == 1) begin
          count++;
        end
      end
      if (count == FIELDS) begin
        script_length++;
      end else if (count != 0) begin
        $fatal(1, "script line %0d has %0d fields", script_length + 1, count);
      end
    end
    $fclose(file);
    if ($value$plusargs("replay=%s", path)) begin
      replaying = 1'b1;
      read_replay(path);
    end
    trace = $fopen(trace_path, "w");
    sample_phase = new[total_samples + 16];
    $display("loop bench: %0d script lines, %0d samples, %0d lanes", script_length, total_samples, LANES);
    $fwrite(trace, "# lanes %0d\n", LANES);
    for (int f = 0; f < 512; f++) begin
      fine_average[f] = 0;
    end
    for (int f = 0; f < 1024; f++) begin
      track_average[f] = 0;
    end
    reset_cycles = 4;
  end

  // Run every bench step on the falling edge, in one process
  always @(negedge clk) begin
    cycle++;

    // Clear the one-cycle inputs
    cfg_load <= 1'b0;
    gen_valid <= 1'b0;
    avg_valid <= 1'b0;
    scan_valid <= 1'b0;
    peak_valid <= 1'b0;
    check_valid <= 1'b0;
    in_valid <= 1'b0;
    clear_busy <= cycle < clear_end;

    // Watch the pulses of this cycle
    if (rst_n) begin
      if (nco_restart) begin
        if (restart_before) begin
          $error("cycle %0d: nco_restart high for more than one cycle", cycle);
        end
        restart_seen = 1'b1;
      end
      restart_before = nco_restart;
      if (lanes_abort) begin
        $fwrite(trace, "K %0d abort\n", cycle);
        window_count = 0;
        event_count = 0;
      end
      if (corr_clear) begin
        $fwrite(trace, "K %0d clear\n", cycle);
        for (int f = 0; f < 512; f++) begin
          fine_average[f] = 0;
        end
        clear_end = cycle + 514;
      end
      if (scan_start) begin
        $fwrite(trace, "K %0d scan\n", cycle);
        push_event(cycle + 520, RESULT_SCAN, 0);
      end
      if (track_restart) begin
        $fwrite(trace, "K %0d restart\n", cycle);
      end
      if (hdr_valid) begin
        $fwrite(trace, "H %0d %0d %0d %0d\n", cycle, hdr_phase, $signed(hdr_slope), hdr_send);
        frames_sent <= frames_sent + 16'd1;
      end
    end

    // Record the previous sample and start its windows
    if (previous_valid) begin
      $fwrite(trace, "S %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
              cycle - 1, smp_strobe, smp_mu, sym_index, sym_header, sym_frame_start, frame_tracking, frame_pn,
              smp_count, win_start, win_mode, win_pn, win_pos, $signed(win_origin), $signed(win_delta), frame_ref,
              st_state, win_halves, st_estimated, st_checking);
      if (win_start) begin
        if (window_count == MAX_WINDOWS) begin
          $error("too many windows in flight");
          errors++;
        end else begin
          window_first[window_count] = sample - 1;
          window_count_at[window_count] = smp_count;
          window_mode[window_count] = win_mode;
          window_pn[window_count] = win_pn;
          window_pos[window_count] = win_pos;
          window_origin[window_count] = $signed(win_origin);
          window_delta[window_count] = $signed(win_delta);
          window_halves[window_count] = win_halves;
          window_count++;
        end
      end
    end
    previous_valid = 1'b0;

    // Give the results that are due
    for (int e = 0; e < event_count; e++) begin
      if (event_due[e] <= cycle) begin
        if (event_kind[e] == RESULT_SCAN) begin
          scan_result();
        end else if (event_kind[e] == RESULT_GIVEN) begin
          replay_result(RESULT_GIVEN);
        end else begin
          window_result(event_window[e], event_kind[e]);
        end
        for (int m = e; m < event_count - 1; m++) begin
          event_due[m] = event_due[m + 1];
          event_kind[m] = event_kind[m + 1];
          event_window[m] = event_window[m + 1];
        end
        event_count--;
        break;
      end
    end

    // Drive resets, samples and applies
    if (reset_cycles > 0) begin
      rst_n <= 1'b0;
      reset_cycles--;
      window_count = 0;
      event_count = 0;
      restart_seen = 1'b0;
      restart_before = 1'b0;
      if (reset_cycles == 0) begin
        wait_cycles = 3;
        $fwrite(trace, "Z %0d\n", cycle);
        nco_phase = 0.0;
      end
    end else if (!finished) begin
      rst_n <= 1'b1;
      if (apply_line >= 0 && apply_offset <= 1) begin
        take_apply(apply_line);
        apply_line = -1;
      end else if (apply_line >= 0) begin
        apply_offset--;
      end
      if (wait_cycles > 0) begin
        wait_cycles--;
      end else if (sample == total_samples) begin
        finished = 1'b1;
      end else begin
        take_script();
        if (reset_cycles > 0) begin
          rst_n <= 1'b0;
        end else if (wait_cycles == 0) begin
          // Set the accumulator for the sample at the alignment target
          if (acc_armed && dut.aligning && dut.sweep_q == dut.align_target && !dut.align_armed) begin
            set_acc();
          end

          // Drive the sample and keep the phase the NCO gives it
          in_valid <= 1'b1;
          previous_valid = 1'b1;
          // Take a restart pulse since the last sample, or in this cycle
          if (restart_seen) begin
            nco_phase = 0.0;
          end
          sample_phase[sample] = nco_phase;
          nco_phase = nco_phase + real'(freq_word) / 4294967296.0;
          nco_phase = nco_phase - $floor(nco_phase);
          $fwrite(trace, "V %0d %0d %0d %0d\n", cycle, sample, freq_word, restart_seen);
          restart_seen = 1'b0;
          if (replaying && given_next < given_count && given[given_next][0] == sample) begin
            push_event(cycle + 1, RESULT_GIVEN, 0);
          end
          for (int w = 0; w < window_count; w++) begin
            if (replaying && window_mode[w] == 0) begin
              continue;
            end
            if (window_first[w] + LANES - 1 + 2 * header_of(window_pn[w]) - 1 == sample) begin
              push_event(cycle + 4 + 2 * LANES + 6 + ((window_halves[w] != 0) ? HALF_CYCLES : 0),
                         (window_mode[w] == 0) ? RESULT_GEN : (window_mode[w] == 1) ? RESULT_AVG
                         : (window_mode[w] == 4) ? RESULT_CHECK : RESULT_PEAK, w);
            end
          end
          sample++;
          wait_cycles = spacing - 1 + ((jitter > 0) ? int'($urandom_range(0, jitter)) : 0);
          if (apply_line >= 0 && apply_offset == 0) begin
            take_apply(apply_line);
            apply_line = -1;
          end
        end
      end
    end

    // Retire windows whose results were given
    for (int w = window_count - 1; w >= 0; w--) begin
      if (window_first[w] + LANES + 2 * header_of(window_pn[w]) + 400 < sample) begin
        for (int m = w; m < window_count - 1; m++) begin
          window_first[m] = window_first[m + 1];
          window_count_at[m] = window_count_at[m + 1];
          window_mode[m] = window_mode[m + 1];
          window_pn[m] = window_pn[m + 1];
          window_pos[m] = window_pos[m + 1];
          window_origin[m] = window_origin[m + 1];
          window_delta[m] = window_delta[m + 1];
          window_halves[m] = window_halves[m + 1];
        end
        for (int e = 0; e < event_count; e++) begin
          if (event_window[e] > w) begin
            event_window[e]--;
          end
        end
        window_count--;
      end
    end

    // End with the status
    if (finished && event_count == 0) begin
      $fwrite(trace, "T %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle, st_state,
              st_configured, st_missed, st_frames_sent, st_peak_power, st_peak_position, $signed(st_origin),
              $signed(st_timing_error), st_freq_word, st_step, st_header_phase, st_coarse_position, st_sweeps,
              st_errors, st_estimated, st_checking);
      $fclose(trace);
      $display("loop bench: %0d samples in %0d cycles, %0d bench errors", sample, cycle, errors);
      if (errors != 0) begin
        $error("loop bench FAIL");
      end
      $finish;
    end
  end

endmodule
