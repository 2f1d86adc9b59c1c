// Loop control
module ctr_loop #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,

  input  logic        cfg_load,
  input  logic [1:0]  cfg_pn_mode,
  input  logic [1:0]  cfg_start_state,
  input  logic        cfg_restart,
  input  logic [31:0] cfg_freq_init,
  input  logic [15:0] cfg_step_init,
  input  logic [15:0] cfg_acc_init,
  input  logic [12:0] cfg_symbol_init,
  input  logic [7:0]  cfg_timing_kp,
  input  logic [7:0]  cfg_timing_ki,
  input  logic [7:0]  cfg_carrier_kp,
  input  logic [7:0]  cfg_carrier_ki,
  input  logic [31:0] cfg_coarse_threshold,
  input  logic [31:0] cfg_track_threshold,
  input  logic [3:0]  cfg_loss_limit,

  output logic [31:0] freq_word,
  output logic        nco_restart,

  output logic        smp_strobe,
  output logic [15:0] smp_mu,
  output logic [12:0] sym_index,
  output logic        sym_header,
  output logic        sym_frame_start,
  output logic        frame_tracking,
  output logic [1:0]  frame_pn,

  output logic [15:0] smp_count,
  output logic        win_start,
  output logic [2:0]  win_mode,
  output logic        win_halves,
  output logic [1:0]  win_pn,
  output logic [13:0] win_pos,
  output logic [15:0] win_origin,
  output logic [1:0]  win_delta,
  output logic [15:0] frame_ref,
  output logic        corr_clear,
  output logic        scan_start,
  output logic        lanes_abort,
  input  logic        gen_valid,
  input  logic [31:0] gen_power,
  input  logic [13:0] gen_pos,
  input  logic        avg_valid,
  input  logic        scan_valid,
  input  logic [8:0]  scan_pos,
  input  logic [31:0] scan_power,
  input  logic        peak_valid,
  input  logic [9:0]  peak_rel,
  input  logic        peak_central,
  input  logic [31:0] peak_power,
  input  logic [31:0] peak_raw,
  input  logic [31:0] peak_prev,
  input  logic [31:0] peak_next,
  input  logic        peak_edge,
  input  logic [19:0] peak_ai,
  input  logic [19:0] peak_aq,
  input  logic [19:0] half_ai,
  input  logic [19:0] half_aq,
  input  logic [19:0] second_ai,
  input  logic [19:0] second_aq,
  input  logic        balance_late,
  input  logic        balance_early,
  input  logic        check_valid,
  input  logic [32:0] check_sum,
  input  logic [15:0] check_pos,
  input  logic        clear_busy,

  output logic        hdr_valid,
  output logic [15:0] hdr_phase,
  output logic [20:0] hdr_slope,
  output logic        hdr_send,
  output logic        track_restart,
  input  logic [15:0] frames_sent,
  input  logic        marker_error,

  output logic [1:0]  st_state,
  output logic        st_configured,
  output logic        st_estimated,
  output logic        st_checking,
  output logic [3:0]  st_missed,
  output logic [15:0] st_frames_sent,
  output logic [31:0] st_peak_power,
  output logic [15:0] st_peak_position,
  output logic [15:0] st_origin,
  output logic [31:0] st_timing_error,
  output logic [31:0] st_freq_word,
  output logic [15:0] st_step,
  output logic [15:0] st_header_phase,
  output logic [15:0] st_coarse_position,
  output logic [15:0] st_sweeps,
  output logic [7:0]  st_errors
);

  // States and window modes
  localparam logic [1:0] COARSE = 2'd0;
  localparam logic [1:0] FINE = 2'd1;
  localparam logic [1:0] TRACKING = 2'd2;

  localparam logic [2:0] WINDOW_COARSE = 3'd0;
  localparam logic [2:0] WINDOW_FINE = 3'd1;
  localparam logic [2:0] WINDOW_TRACKING = 3'd2;
  localparam logic [2:0] WINDOW_FIRST = 3'd3;
  localparam logic [2:0] WINDOW_CHECK = 3'd4;

  localparam logic [1:0] PN945 = 2'd2;

  // Distance of the repeat check windows from the tracking window
  localparam logic [15:0] CHECK_OFFSET = 16'd1022;

  // Found headers within a quarter sample before frames leave
  localparam int SETTLED_HEADERS = 10;
  localparam int FADE_HEADERS = 4;

  // Vectors of one header, in the order the CORDIC takes them
  localparam logic [1:0] VECTOR_PEAK = 2'd0;
  localparam logic [1:0] VECTOR_FIRST_HALF = 2'd1;
  localparam logic [1:0] VECTOR_SECOND_HALF = 2'd2;

  // Search sizes from the lane count
  localparam int FINE_FRAMES = (512 + LANES - 1) / LANES;
  localparam int LAST_FINE_BASE = 512 - LANES;
  localparam int TRACK_BASE = 256 - LANES / 2;
  localparam int SWEEPS_PN420 = (840 + LANES - 1) / LANES;
  localparam int SWEEPS_PN595 = (1610 + LANES - 1) / LANES;
  localparam int SWEEPS_PN945 = (1890 + LANES - 1) / LANES;
  localparam int DONE_PN420 = SWEEPS_PN420 * LANES + 64;
  localparam int DONE_PN595 = 8330 - 8750 + SWEEPS_PN595 * LANES + 64;
  localparam int DONE_PN945 = SWEEPS_PN945 * LANES + 64;

  // Frame geometry of each header mode
  function automatic logic [12:0] frame_last(input logic [1:0] pn);
    case (pn)
      2'd1: return 13'd4374;
      2'd2: return 13'd4724;
      default: return 13'd4199;
    endcase
  endfunction

  function automatic logic [12:0] header_symbols(input logic [1:0] pn);
    case (pn)
      2'd1: return 13'd595;
      2'd2: return 13'd945;
      default: return 13'd420;
    endcase
  endfunction

  function automatic logic [15:0] frame_samples(input logic [1:0] pn);
    case (pn)
      2'd1: return 16'd8750;
      2'd2: return 16'd9450;
      default: return 16'd8400;
    endcase
  endfunction

  function automatic logic [13:0] window_samples(input logic [1:0] pn);
    case (pn)
      2'd1: return 14'd1190;
      2'd2: return 14'd1890;
      default: return 14'd840;
    endcase
  endfunction

  function automatic logic [3:0] sweep_windows(input logic [1:0] pn);
    case (pn)
      2'd1: return 4'd7;
      2'd2: return 4'd5;
      default: return 4'd10;
    endcase
  endfunction

  function automatic logic [6:0] sweep_frames(input logic [1:0] pn);
    case (pn)
      2'd1: return 7'(SWEEPS_PN595);
      2'd2: return 7'(SWEEPS_PN945);
      default: return 7'(SWEEPS_PN420);
    endcase
  endfunction

  function automatic logic [13:0] sweep_done(input logic [1:0] pn);
    case (pn)
      2'd1: return 14'(DONE_PN595);
      2'd2: return 14'(DONE_PN945);
      default: return 14'(DONE_PN420);
    endcase
  endfunction

  function automatic logic [15:0] slope_factor(input logic [1:0] pn);
    case (pn)
      2'd1: return 16'd61356;
      2'd2: return 16'd56811;
      default: return 16'd63913;
    endcase
  endfunction

  function automatic logic [19:0] estimate_factor(input logic [1:0] pn);
    case (pn)
      2'd1: return 20'd451152;
      2'd2: return 20'd284059;
      default: return 20'd639132;
    endcase
  endfunction

  // Clocks
  logic unit_clk;
  logic unit_enable;
  logic sample_clk;
  logic symbol_clk;
  logic tag_clk;
  logic window_clk;
  logic reference_clk;
  logic word_clk;
  logic mode_clk;
  logic sweep_clk;
  logic best_clk;
  logic schedule_clk;
  logic track_clk;
  logic capture_clk;
  logic entry_clk;
  logic result_clk;
  logic coarse_clk;
  logic vector_clk;
  logic estimate_clk;
  logic run_clk;
  logic pair_clk;
  logic move_clk;

  // Sample path
  logic [23:0] acc;
  logic [23:0] step;
  logic        sample_first;
  logic        symbol_first;
  logic [12:0] symbol_init;
  logic [12:0] symbol_wrapped;
  logic [1:0]  pn;
  logic [24:0] acc_sum;
  logic        strobe;
  logic [22:0] acc_negative;
  logic [15:0] mu;
  logic [15:0] count_now;
  logic [12:0] wrap_index;
  logic [12:0] index_next;
  logic [12:0] index_now;
  logic        frame_start;
  logic        frame_last_seen;
  logic        index_zero;

  // Acquisition and tracking state
  logic [1:0]  state;
  logic [1:0]  state_new;
  logic        aligning;
  logic        pending_coarse;
  logic        restart_pending;
  logic        restart_request;
  logic        restart_now;
  logic        restart_at_frame;
  logic [1:0]  start_state;
  logic [1:0]  pn_request;
  logic        abort_due;
  logic        clear_due;
  logic        clear_after_reset;
  logic        results_open;
  logic        coarse_entry;

  // Coarse sweep
  logic [13:0] sweep_q;
  logic [6:0]  sweep_frame;
  logic [13:0] sweep_base;
  logic [13:0] window_next;
  logic [3:0]  window_count;
  logic [31:0] best_power;
  logic [13:0] best_position;
  logic [13:0] align_target;
  logic        align_armed;
  logic        sweeping;
  logic        sweep_wrap;
  logic        coarse_window;
  logic        coarse_done;
  logic        coarse_found;
  logic        align_hit;
  logic        align_early;
  logic        gen_better;
  logic        sweep_reset;
  logic [13:0] align_sum;

  // Fine search
  logic [4:0]  fine_count;
  logic [9:0]  fine_base;
  logic [4:0]  average_count;
  logic        frame_seen;
  logic        schedule_due;
  logic        scan_expected;
  logic        fine_first;
  logic        fine_after_window;
  logic        fine_schedule;
  logic        average_accept;
  logic        scan_accept;
  logic        scan_found;
  logic        entry_pending;
  logic [12:0] entry_index;
  logic        entry_wrap;
  logic [12:0] entry_index_new;
  logic        entry_hit;

  // Window schedule
  logic        schedule_armed;
  logic [15:0] schedule_target;
  logic [2:0]  schedule_mode;
  logic [9:0]  schedule_position;
  logic [1:0]  schedule_delta;
  logic        schedule_hit;
  logic        window_now;
  logic        schedule_load;
  logic [15:0] schedule_reference;
  logic [15:0] schedule_offset;
  logic [15:0] schedule_constant;
  logic [15:0] schedule_target_new;
  logic [2:0]  schedule_mode_new;
  logic [9:0]  schedule_position_new;
  logic [1:0]  schedule_delta_new;
  logic        tracking_first;
  logic        check_next;
  logic        check_resume;

  // Tracking
  logic [15:0] origin;
  logic [3:0]  missed;
  logic        run_first;
  logic        first_pending;
  logic        peak_expected;
  logic [9:0]  peak_position;
  logic        peak_below;
  logic        peak_accept;
  logic        header_busy;
  logic        slope_pending;
  logic [17:0] error_clamped;
  logic        refine_done;
  logic        phase_done;
  logic        divider_busy;
  logic        cordic_busy;
  logic        filter_busy;
  logic signed [8:0]  delta;
  logic        [15:0] cordic_phase;
  logic               cordic_start;
  logic               cordic_done;
  logic signed [19:0] cordic_i;
  logic signed [19:0] cordic_q;
  logic        [1:0]  vector_step;
  logic        [1:0]  vector_next;
  logic               estimate_start;
  logic               estimate_enable;
  logic               half_done;
  logic               second_done;
  logic        [15:0] estimate_phase;
  logic signed [17:0] position_offset;
  logic signed [17:0] error_fraction;
  logic signed [17:0] error_high;
  logic signed [33:0] error_full;
  logic signed [17:0] error_next;
  logic signed [19:0] refined;
  logic               origin_up;
  logic               origin_down;
  logic        [15:0] origin_next;
  logic        [15:0] absolute_peak;
  logic        [3:0]  missed_next;
  logic               lock_lost;
  logic        [15:0] frame_muref;
  logic        [23:0] step_next;
  logic        [16:0] step_rounded;
  logic        [31:0] freq_next;
  logic signed [20:0] slope;

  // Carrier estimate and repeat check
  logic               header_go;
  logic               header_found;
  logic               central;
  logic               candidate;
  logic               balance_test;
  logic               balanced;
  logic               check_start;
  logic               frame_send;
  logic               est_first;
  logic               est_done;
  logic               check_done;
  logic               check_armed;
  logic               check_frame;
  logic               check_go;
  logic               check_after;
  logic               check_seen;
  logic               check_late;
  logic               check_result;
  logic               check_take;
  logic               check_decide;
  logic               outranks;
  logic               side_next;
  logic               sum_due;
  logic               sum_high;
  logic               pair_carry;
  logic        [31:0] pair_side;
  logic        [32:0] pair_power;
  logic signed [13:0] move_back;
  logic               move_origin;
  logic signed [13:0] move_wrapped;
  logic        [12:0] move_index;
  logic               move;
  logic               run_clear;
  logic               pair_break;
  logic               timing_close;
  logic        [3:0]  close_count;
  logic               timing_settled;

  // Status
  logic [31:0] peak_power_status;
  logic [15:0] peak_position_status;
  logic [13:0] coarse_position;
  logic [15:0] sweeps;
  logic        marker_seen;

  // Gate the whole unit when it has no work
  assign header_busy = divider_busy | cordic_busy | filter_busy;
  assign unit_enable = in_valid | cfg_load | restart_pending | gen_valid | avg_valid | scan_valid | peak_valid
                     | header_busy | corr_clear | scan_start | lanes_abort | track_restart | clear_after_reset
                     | header_go | sum_due | sum_high | check_valid | check_decide | (marker_error & ~marker_seen);

  ctr_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Step the interval accumulator
  // mu is floored rather than rounded, because it is the accumulator's own top
  // bits. The floor moves the interval by less than 2^-16 of a sample.
  assign acc_sum = {1'b0, acc} + {1'b0, step};
  assign strobe = acc_sum[24];
  assign acc_negative = 23'(-acc);
  assign mu = (acc > 24'h800000) ? acc_negative[22:7] : 16'hFFFF;

  // Number the sample and the symbol
  assign count_now = sample_first ? 16'd0 : smp_count + 16'd1;
  assign wrap_index = entry_pending ? entry_index : 13'd0;
  assign index_next = (sym_index >= frame_last(pn)) ? wrap_index : sym_index + 13'd1;
  assign index_now = align_hit ? 13'd0 : symbol_first ? symbol_init : index_next;

  // Find symbol 0 without the increment
  // The index stays below the frame length, so sym_index + 1 is never 0, and
  // symbol 0 comes only from the alignment, the restart's index or a wrap.
  assign frame_last_seen = sym_index >= frame_last(pn);
  assign index_zero = align_hit | (symbol_first ? (symbol_init == 13'd0)
                                                : frame_last_seen & (~entry_pending | (entry_index == 13'd0)));
  assign frame_start = in_valid & strobe & index_zero;

  // Decide restarts
  // A restart asked for in tracking waits for the next frame start, so the
  // frame in flight is cut at a frame boundary; elsewhere it applies at once.
  assign pn_request = (cfg_pn_mode == 2'd3) ? 2'd0 : cfg_pn_mode;
  assign start_state = (cfg_start_state == 2'd3) ? COARSE : cfg_start_state;
  assign restart_request = cfg_load & (cfg_restart | (pn_request != pn));
  assign restart_at_frame = restart_pending & frame_start;
  assign restart_now = (restart_request & (state != TRACKING)) | restart_at_frame | (restart_pending & (state != TRACKING));
  assign results_open = ~abort_due & ~lanes_abort;

  // Pick the state of the frame that starts here
  always_comb begin
    state_new = state;
    if (align_hit) begin
      state_new = FINE;
    end else if (pending_coarse) begin
      state_new = COARSE;
    end else if (entry_hit) begin
      state_new = TRACKING;
    end
  end

  assign coarse_entry = frame_start & pending_coarse & ~restart_at_frame;

  // Sweep windows back to back
  assign sweeping = (state == COARSE) & ~aligning;
  assign sweep_wrap = sweep_q == 14'(frame_samples(pn) - 16'd1);
  assign coarse_window = in_valid & sweeping & (sweep_frame < sweep_frames(pn)) & (window_count < sweep_windows(pn))
                       & (sweep_q == window_next);
  assign coarse_done = in_valid & sweeping & (sweep_frame == sweep_frames(pn)) & (sweep_q == sweep_done(pn));
  assign coarse_found = coarse_done & (best_power >= cfg_coarse_threshold);
  assign gen_better = gen_valid & results_open & sweeping & (gen_power > best_power);
  assign sweep_reset = restart_now | coarse_entry | (coarse_done & ~coarse_found);

  // Align on the strobe nearest the header
  // The strobe at the target sample counts only when its mu is 0x8000 or more,
  // which holds exactly when acc is at most 0xC00000.
  assign align_sum = best_position + 14'd1;
  assign align_early = (sweep_q == align_target) & (acc <= 24'hC00000);
  assign align_hit = in_valid & strobe & aligning & (align_armed | align_early);

  // Schedule fine windows from the reference of the frame before
  // A fine window with a base above 258 starts after its own frame start, so
  // the next one is scheduled when both that window and the frame start are seen.
  assign fine_first = frame_start & ~restart_at_frame & (state_new == FINE) & (fine_count == 5'd0);
  assign fine_after_window = schedule_hit & (schedule_mode == WINDOW_FINE) & (fine_count < 5'(FINE_FRAMES))
                           & (frame_seen | frame_start);
  assign fine_schedule = (fine_first | fine_after_window | (frame_start & schedule_due & (state == FINE)))
                       & ~restart_now;
  assign average_accept = avg_valid & results_open & (state == FINE) & (fine_count != 5'd0);
  assign scan_accept = scan_valid & results_open & scan_expected;
  assign scan_found = scan_accept & (scan_power >= {2'd0, cfg_track_threshold[31:2]});

  // Find the tracking entry
  // The strobe that would start the frame after the last fine frame takes index
  // (-k) mod F, with k = floor((p - 256) / 2). The frame start then moves by k
  // strobes, and the fine peak p lands at origin 0 or 1.
  assign entry_wrap = scan_pos[8:1] > 8'd128;
  assign entry_index_new = (entry_wrap ? frame_last(pn) + 13'd129 : 13'd128) - 13'(scan_pos[8:1]);
  assign entry_hit = in_valid & strobe & entry_pending & (sym_index >= frame_last(pn));

  // Schedule tracking windows around the peak
  assign tracking_first = frame_start & ~restart_at_frame & (state_new == TRACKING) & first_pending;
  assign schedule_hit = in_valid & schedule_armed & (count_now == schedule_target);
  assign window_now = coarse_window | schedule_hit;

  // Form every window target on one adder
  // A fine target counts from the frame start that is latest at its window's
  // start, a tracking target from the latest frame reference. The repeat
  // check's second window counts from the sample that starts the first.
  assign check_next = schedule_hit & (schedule_mode == WINDOW_CHECK) & ~check_after;
  assign check_resume = check_decide & ~outranks;
  assign schedule_reference = (((fine_schedule | tracking_first) & frame_start) | check_next) ? count_now : frame_ref;
  assign schedule_offset = fine_schedule ? 16'(fine_base) : (tracking_first | check_resume) ? origin
                         : check_next ? 16'd0 : origin_next;

  always_comb begin
    if (fine_schedule) begin
      schedule_constant = frame_samples(pn) - 16'd258;
    end else if (check_next) begin
      schedule_constant = 16'd2 * CHECK_OFFSET;
    end else if (check_go & refine_done) begin
      schedule_constant = frame_samples(pn) - 16'd258 + 16'(TRACK_BASE) - CHECK_OFFSET;
    end else begin
      schedule_constant = frame_samples(pn) - 16'd258 + 16'(TRACK_BASE);
    end
  end

  assign schedule_target_new = schedule_reference + schedule_offset + schedule_constant;

  // The averages after a repeat check frame are read across the move of the
  // frame before it, so the check windows and the frame after them keep the
  // move in schedule_delta.
  always_comb begin
    schedule_load = 1'b0;
    schedule_mode_new = WINDOW_TRACKING;
    schedule_position_new = 10'(TRACK_BASE);
    schedule_delta_new = origin_next[1:0] - origin[1:0];
    if (fine_schedule) begin
      schedule_load = 1'b1;
      schedule_mode_new = WINDOW_FINE;
      schedule_position_new = fine_base;
      schedule_delta_new = 2'd0;
    end else if (tracking_first) begin
      schedule_load = 1'b1;
      schedule_mode_new = WINDOW_FIRST;
      schedule_delta_new = 2'd0;
    end else if (check_next | check_resume) begin
      schedule_load = 1'b1;
      schedule_mode_new = check_next ? WINDOW_CHECK : WINDOW_TRACKING;
      schedule_delta_new = schedule_delta;
    end else if (refine_done & ~lock_lost) begin
      schedule_load = 1'b1;
      schedule_mode_new = check_go ? WINDOW_CHECK : WINDOW_TRACKING;
    end
  end

  // Refine the peak and form the timing error
  assign position_offset = 18'($signed({1'b0, peak_position})) + 18'($signed(origin)) - 18'sd256;
  assign error_fraction = 18'($signed({delta, 8'd0})) + 18'sd32768 - $signed({2'b0, frame_muref});
  assign error_high = position_offset + 18'(error_fraction >>> 16);
  assign error_full = {error_high, error_fraction[15:0]};
  assign error_next = (error_full > 34'sd131071) ? 18'sd131071 : (error_full < -34'sd131071) ? -18'sd131071 : error_full[17:0];
  assign refined = $signed({2'b0, peak_position, 8'd0}) + 20'(delta);
  assign origin_up = refined >= 20'sd65792;
  assign origin_down = refined <= 20'sd65280;
  assign origin_next = peak_below ? origin : origin_up ? origin + 16'd1 : origin_down ? origin - 16'd1 : origin;
  assign absolute_peak = 16'(peak_position) + origin;
  assign missed_next = peak_below ? ((missed == 4'hF) ? missed : missed + 4'd1) : 4'd0;
  assign lock_lost = peak_below & (cfg_loss_limit != 4'd0) & (missed_next >= cfg_loss_limit);
  assign peak_accept = peak_valid & results_open & peak_expected;

  // Registers that follow every sample
  ctr_clock_gate u_sample_gate (
    .clk         (unit_clk),
    .enable      (in_valid | restart_now),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
      sample_first <= 1'b1;
      symbol_first <= 1'b1;
      smp_count <= '0;
      smp_strobe <= 1'b0;
      sym_frame_start <= 1'b0;
      win_start <= 1'b0;
      abort_due <= 1'b0;
    end else begin
      if (restart_now) begin
        acc <= {cfg_acc_init, 8'h00};
        sample_first <= 1'b1;
        symbol_first <= 1'b1;
        abort_due <= 1'b1;
      end else if (in_valid) begin
        acc <= acc_sum[23:0];
        sample_first <= 1'b0;
        symbol_first <= symbol_first & ~strobe;
        abort_due <= 1'b0;
      end
      if (in_valid) begin
        smp_count <= count_now;
        smp_strobe <= strobe;
        sym_frame_start <= frame_start;
        win_start <= window_now;
      end
    end
  end

  // Clear the NCO phase in the cycle after a restart
  // The pulse comes after the sample that carries a deferred restart, so that
  // sample keeps its phase, and it lets the NCO's clocks stop before the next
  // sample. An immediate restart can meet a sample in the pulse's cycle, and
  // the NCO then rotates that sample by phase 0 already.
  assign nco_restart = track_restart;

  // Tag each symbol
  ctr_clock_gate u_symbol_gate (
    .clk         (unit_clk),
    .enable      (in_valid & strobe),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_mu <= '0;
      sym_index <= '0;
      sym_header <= 1'b0;
    end else begin
      smp_mu <= mu;
      sym_index <= index_now;
      sym_header <= index_now < header_symbols(pn);
    end
  end

  // Tag each frame with its state and header mode
  // The frame cut by a restart and the part frame after it are never tracking.
  ctr_clock_gate u_tag_gate (
    .clk         (unit_clk),
    .enable      (in_valid & (frame_start | sample_first)),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tracking <= 1'b0;
      frame_pn <= '0;
    end else begin
      frame_tracking <= frame_start & ~restart_at_frame & (state_new == TRACKING);
      frame_pn <= pn;
    end
  end

  // Describe each window generation
  // The origin, its move and the header mode change only when no window is in
  // flight, so the record takes them straight from their registers.
  ctr_clock_gate u_window_gate (
    .clk         (unit_clk),
    .enable      (window_now),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_mode <= '0;
      win_halves <= 1'b0;
      win_pos <= '0;
    end else if (coarse_window) begin
      win_mode <= WINDOW_COARSE;
      win_halves <= 1'b0;
      win_pos <= sweep_q;
    end else begin
      win_mode <= schedule_mode;
      win_halves <= schedule_mode[1] & ~est_done;
      win_pos <= 14'(schedule_position);
    end
  end

  assign win_pn = pn;
  assign win_origin = origin;
  assign win_delta = schedule_delta;

  // Latch the frame reference
  ctr_clock_gate u_reference_gate (
    .clk         (unit_clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ref <= '0;
      frame_muref <= '0;
    end else begin
      frame_ref <= count_now;
      frame_muref <= mu;
    end
  end

  // Put new loop words in effect after a frame start
  ctr_clock_gate u_word_gate (
    .clk         (unit_clk),
    .enable      (frame_start | restart_now),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 24'h800000;
      freq_word <= '0;
    end else if (restart_now) begin
      step <= {cfg_step_init, 8'h00};
      freq_word <= cfg_freq_init;
    end else begin
      step <= step_next;
      freq_word <= freq_next;
    end
  end

  // Take the restart's mode and first symbol index
  // An index of F or more wraps once, since 8191 is less than 2F in every mode.
  ctr_clock_gate u_mode_gate (
    .clk         (unit_clk),
    .enable      (restart_now),
    .test_enable (scan_en),
    .gated_clk   (mode_clk)
  );

  assign symbol_wrapped = cfg_symbol_init - (frame_last(pn_request) + 13'd1);

  always_ff @(posedge mode_clk or negedge rst_n) begin
    if (!rst_n) begin
      pn <= '0;
      symbol_init <= '0;
    end else begin
      pn <= pn_request;
      symbol_init <= (cfg_symbol_init > frame_last(pn_request)) ? symbol_wrapped : cfg_symbol_init;
    end
  end

  // Count the sweep and wait for the aligned position
  ctr_clock_gate u_sweep_gate (
    .clk         (unit_clk),
    .enable      (sweep_reset | (in_valid & (state == COARSE))),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_q <= '0;
      sweep_frame <= '0;
      sweep_base <= '0;
      window_next <= '0;
      window_count <= '0;
      align_target <= '0;
      align_armed <= 1'b0;
    end else if (sweep_reset) begin
      sweep_q <= '0;
      sweep_frame <= '0;
      sweep_base <= '0;
      window_next <= '0;
      window_count <= '0;
      align_armed <= 1'b0;
    end else begin
      sweep_q <= sweep_wrap ? 14'd0 : sweep_q + 14'd1;
      if (sweeping & sweep_wrap) begin
        if (sweep_frame != sweep_frames(pn)) begin
          sweep_frame <= sweep_frame + 7'd1;
        end
        sweep_base <= sweep_base + 14'(LANES);
        window_next <= sweep_base + 14'(LANES);
        window_count <= '0;
      end else if (coarse_window) begin
        window_next <= window_next + window_samples(pn);
        window_count <= window_count + 4'd1;
      end
      if (coarse_found) begin
        align_target <= (align_sum >= 14'(frame_samples(pn))) ? align_sum - 14'(frame_samples(pn)) : align_sum;
        align_armed <= 1'b0;
      end else if (aligning & (sweep_q == align_target)) begin
        align_armed <= 1'b1;
      end
    end
  end

  // Keep the best coarse window
  ctr_clock_gate u_best_gate (
    .clk         (unit_clk),
    .enable      (sweep_reset | gen_better),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_power <= '0;
      best_position <= '0;
    end else if (sweep_reset) begin
      best_power <= '0;
      best_position <= '0;
    end else begin
      best_power <= gen_power;
      best_position <= gen_pos;
    end
  end

  // Hold the next scheduled window
  ctr_clock_gate u_schedule_gate (
    .clk         (unit_clk),
    .enable      (schedule_load),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_target <= '0;
      schedule_mode <= WINDOW_FINE;
      schedule_position <= '0;
      schedule_delta <= '0;
    end else begin
      schedule_target <= schedule_target_new;
      schedule_mode <= schedule_mode_new;
      schedule_position <= schedule_position_new;
      schedule_delta <= schedule_delta_new;
    end
  end

  // Sequence acquisition and tracking
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= COARSE;
      aligning <= 1'b0;
      pending_coarse <= 1'b0;
      restart_pending <= 1'b0;
      clear_due <= 1'b0;
      clear_after_reset <= 1'b1;
      entry_pending <= 1'b0;
      fine_count <= '0;
      fine_base <= '0;
      average_count <= '0;
      frame_seen <= 1'b0;
      schedule_due <= 1'b0;
      scan_expected <= 1'b0;
      schedule_armed <= 1'b0;
      first_pending <= 1'b0;
      peak_expected <= 1'b0;
      run_first <= 1'b0;
      corr_clear <= 1'b0;
      scan_start <= 1'b0;
      lanes_abort <= 1'b0;
      track_restart <= 1'b0;
      st_configured <= 1'b0;
      marker_seen <= 1'b0;
      header_go <= 1'b0;
      sum_due <= 1'b0;
      sum_high <= 1'b0;
      check_decide <= 1'b0;
    end else begin
      clear_after_reset <= 1'b0;
      scan_start <= 1'b0;
      header_go <= peak_accept & ~restart_now;
      sum_due <= peak_accept & check_start & ~restart_now;
      sum_high <= sum_due & ~restart_now;
      check_decide <= check_result & check_seen & ~restart_now;
      track_restart <= restart_now;
      lanes_abort <= abort_due & in_valid;
      corr_clear <= clear_after_reset | (clear_due & in_valid) | align_hit;
      if (cfg_load) begin
        st_configured <= 1'b1;
      end
      if (marker_error) begin
        marker_seen <= 1'b1;
      end

      if (restart_now) begin
        state <= start_state;
        aligning <= 1'b0;
        pending_coarse <= 1'b0;
        restart_pending <= 1'b0;
        entry_pending <= 1'b0;
        clear_due <= start_state == FINE;
        fine_count <= '0;
        fine_base <= '0;
        average_count <= '0;
        frame_seen <= 1'b0;
        schedule_due <= 1'b0;
        scan_expected <= 1'b0;
        schedule_armed <= 1'b0;
        first_pending <= start_state == TRACKING;
        peak_expected <= 1'b0;
        run_first <= 1'b0;
      end else begin
        // Let a later apply replace a waiting restart, or cancel it without one
        if (cfg_load) begin
          restart_pending <= restart_request;
        end
        if (in_valid) begin
          clear_due <= 1'b0;
        end

        // Change state at a frame start or at the tracking entry
        if (frame_start | entry_hit) begin
          state <= state_new;
          pending_coarse <= 1'b0;
        end
        if (coarse_found) begin
          aligning <= 1'b1;
          fine_count <= '0;
          fine_base <= '0;
          average_count <= '0;
        end else if (align_hit) begin
          aligning <= 1'b0;
        end

        // Step the fine search
        if (fine_schedule) begin
          fine_count <= fine_count + 5'd1;
          fine_base <= (fine_base >= 10'(LAST_FINE_BASE - LANES)) ? 10'(LAST_FINE_BASE) : fine_base + 10'(LANES);
          frame_seen <= 1'b0;
          schedule_due <= 1'b0;
        end else begin
          if (frame_start) begin
            frame_seen <= 1'b1;
          end
          if (schedule_hit & (schedule_mode == WINDOW_FINE) & (fine_count < 5'(FINE_FRAMES))) begin
            schedule_due <= 1'b1;
          end
        end
        if (average_accept) begin
          average_count <= average_count + 5'd1;
          if (average_count == 5'(FINE_FRAMES - 1)) begin
            scan_start <= 1'b1;
            scan_expected <= 1'b1;
          end
        end
        if (scan_accept) begin
          scan_expected <= 1'b0;
          entry_pending <= scan_found;
          pending_coarse <= ~scan_found;
        end else if (move) begin
          entry_pending <= 1'b1;
        end else if (entry_hit) begin
          entry_pending <= 1'b0;
        end

        // Arm and fire scheduled windows
        if (schedule_load) begin
          schedule_armed <= 1'b1;
        end else if (schedule_hit) begin
          schedule_armed <= 1'b0;
        end
        if (scan_found | move) begin
          first_pending <= 1'b1;
          run_first <= 1'b0;
        end else if (tracking_first) begin
          first_pending <= 1'b0;
          run_first <= 1'b1;
        end else if (phase_done) begin
          run_first <= 1'b0;
        end
        if (schedule_hit & schedule_mode[1]) begin
          peak_expected <= 1'b1;
        end else if (peak_accept) begin
          peak_expected <= 1'b0;
        end

        // Leave tracking after the frame start when lock is lost
        if (refine_done & lock_lost) begin
          pending_coarse <= 1'b1;
        end
      end
    end
  end

  // Take the tracking result of the frame
  ctr_clock_gate u_capture_gate (
    .clk         (unit_clk),
    .enable      (peak_accept),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Decide the carrier estimate and the repeat check
  // The estimate runs on the first two found headers of the run whose peak
  // lane is one of the three that keep half sums, the second measuring what
  // the first left. In PN945 the balance of the two halves comes first, and
  // a header whose power lies mostly in one half is taken for the repeat, so
  // the first estimate waits for the check frame after it.
  assign header_found = peak_raw >= cfg_track_threshold;
  assign central = peak_central;
  assign candidate = ~est_done & header_found & central;
  assign balance_test = candidate & (pn == PN945) & ~check_done;
  assign balanced = ~balance_late & ~balance_early;
  assign estimate_start = candidate & (~balance_test | balanced);
  assign check_start = balance_test & ~balanced;

  // Decide found or missed on the peak lane's own power, so that a fade is missed at once
  // A frame is sent only when both estimates ran in earlier frames of the run
  // and the run's timing has settled.
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_position <= '0;
      peak_below <= 1'b0;
      estimate_enable <= 1'b0;
      check_go <= 1'b0;
      frame_send <= 1'b0;
      side_next <= 1'b0;
    end else begin
      peak_position <= peak_rel;
      peak_below <= ~header_found;
      estimate_enable <= estimate_start;
      check_go <= check_start;
      frame_send <= header_found & est_done;
      side_next <= peak_next > peak_prev;
    end
  end

  // Keep the run's estimate and repeat check state
  // A new tracking run, a restart, the sweep after a loss of lock and a move
  // onto the repeat's candidate arm both again. The candidate on the
  // remembered side is weighed as its window ends, and the decision waits
  // for the end of the second window.
  assign run_clear = restart_now | tracking_first | coarse_entry | move;
  assign check_result = check_valid & results_open & check_frame;
  assign check_take = check_result & (check_seen ^ check_late);
  assign move = check_decide & outranks;
  assign pair_break = frame_start & check_armed;

  ctr_clock_gate u_run_gate (
    .clk         (unit_clk),
    .enable      (run_clear | peak_accept | refine_done | frame_start | entry_hit | check_next | check_valid
                  | check_decide),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_first <= 1'b0;
      est_done <= 1'b0;
      check_done <= 1'b0;
      check_armed <= 1'b0;
      check_after <= 1'b0;
      check_seen <= 1'b0;
      check_late <= 1'b0;
    end else if (run_clear) begin
      est_first <= 1'b0;
      est_done <= 1'b0;
      check_done <= 1'b0;
      check_armed <= 1'b0;
      check_after <= 1'b0;
      check_seen <= 1'b0;
    end else if (peak_accept) begin
      est_first <= est_first | estimate_start;
      est_done <= est_done | (est_first & estimate_start);
      check_done <= check_done | (balance_test & balanced);
      check_armed <= check_start;
      if (check_start) begin
        check_late <= balance_late;
      end
    end else begin
      if (frame_start) begin
        check_armed <= 1'b0;
      end
      if (check_next) begin
        check_after <= 1'b1;
      end
      if (check_result) begin
        check_seen <= 1'b1;
      end
      if (check_decide) begin
        check_done <= 1'b1;
      end
    end
  end

  // Settle the run's timing before any frame leaves
  // Ten found headers must lie within a quarter sample. The averaged peak lags
  // the header by about three frames, so the error reads short during the
  // pull-in, and the integrator can carry the timing back out after a few
  // small errors. A found header beyond the quarter sample unsettles the
  // run, and so does the fourth missed header in a row, after which the
  // coasting timing may have left the quarter sample. A shorter fade counts
  // neither way.
  assign timing_close = (error_next[17:14] == 4'b0000) | (error_next[17:14] == 4'b1111);

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_count <= '0;
      timing_settled <= 1'b0;
    end else if (run_clear) begin
      close_count <= '0;
      timing_settled <= 1'b0;
    end else if (refine_done & ~peak_below) begin
      close_count <= ~timing_close ? 4'd0 : (close_count == 4'(SETTLED_HEADERS - 1)) ? close_count
                                                                                     : close_count + 4'd1;
      timing_settled <= timing_close & (timing_settled | (close_count == 4'(SETTLED_HEADERS - 1)));
    end else if (refine_done & (missed_next >= 4'(FADE_HEADERS))) begin
      close_count <= '0;
      timing_settled <= 1'b0;
    end
  end

  // Mark the repeat check frame from its start to the strobe that ends it
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_frame <= 1'b0;
    end else if (restart_now) begin
      check_frame <= 1'b0;
    end else if (frame_start) begin
      check_frame <= check_armed;
    end else if (entry_hit) begin
      check_frame <= 1'b0;
    end
  end

  // Add the tracked header's stronger neighbour to its power
  // The sum takes two cycles, low half first, so that no 33-bit carry chain
  // lies in one cycle; the powers hold until the next unload.
  assign pair_side = side_next ? peak_next : peak_prev;

  ctr_clock_gate u_pair_gate (
    .clk         (unit_clk),
    .enable      (sum_due | sum_high),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_power <= '0;
      pair_carry <= 1'b0;
    end else if (sum_due) begin
      {pair_carry, pair_power[15:0]} <= {1'b0, peak_raw[15:0]} + {1'b0, pair_side[15:0]};
    end else begin
      pair_power[32:16] <= {1'b0, peak_raw[31:16]} + {1'b0, pair_side[31:16]} + {16'd0, pair_carry};
    end
  end

  // Weigh the candidate on the remembered side against the tracked header
  // The candidate outranks it when twice its pair power reaches the tracked
  // pair power. The move's symbol index starts as 128 - floor(pc / 2), which
  // is -k, and wraps into the frame a cycle later. Only PN945 has a check,
  // so the index wraps by its frame length alone.
  ctr_clock_gate u_move_gate (
    .clk         (unit_clk),
    .enable      (check_take),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  always_ff @(posedge move_clk or negedge rst_n) begin
    if (!rst_n) begin
      outranks <= 1'b0;
      move_back <= '0;
      move_origin <= 1'b0;
    end else begin
      outranks <= {check_sum, 1'b0} >= {1'b0, pair_power};
      move_back <= 14'sd128 - 14'($signed(check_pos) >>> 1);
      move_origin <= check_pos[0];
    end
  end

  assign move_wrapped = move_back + 14'(frame_last(PN945)) + 14'sd1;
  assign move_index = move_back[13] ? move_wrapped[12:0] : move_back[12:0];

  // Keep the first index of the tracking entry
  ctr_clock_gate u_entry_gate (
    .clk         (unit_clk),
    .enable      (scan_found | move),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_index <= '0;
    end else if (move) begin
      entry_index <= move_index;
    end else begin
      entry_index <= entry_index_new;
    end
  end

  ctr_divider u_divider (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .abort      (restart_now),
    .start      (peak_accept),
    .power_peak (peak_raw),
    .power_prev (peak_prev),
    .power_next (peak_next),
    .at_edge    (peak_edge),
    .busy       (divider_busy),
    .done       (refine_done),
    .delta      (delta)
  );

  // Vector both window halves ahead of the peak lane when estimating
  // The peak lane goes last, so that its phase is the one the filters take.
  // The first vector waits a cycle after the peak, for the decision above.
  assign half_done = cordic_done & (vector_step == VECTOR_FIRST_HALF);
  assign second_done = cordic_done & (vector_step == VECTOR_SECOND_HALF);
  assign phase_done = cordic_done & (vector_step == VECTOR_PEAK);
  assign cordic_start = header_go | half_done | second_done;

  always_comb begin
    if (header_go) begin
      vector_next = estimate_enable ? VECTOR_FIRST_HALF : VECTOR_PEAK;
    end else if (half_done) begin
      vector_next = VECTOR_SECOND_HALF;
    end else begin
      vector_next = VECTOR_PEAK;
    end
  end

  always_comb begin
    case (vector_next)
      VECTOR_FIRST_HALF: begin
        cordic_i = half_ai;
        cordic_q = half_aq;
      end
      VECTOR_SECOND_HALF: begin
        cordic_i = second_ai;
        cordic_q = second_aq;
      end
      default: begin
        cordic_i = peak_ai;
        cordic_q = peak_aq;
      end
    endcase
  end

  ctr_clock_gate u_vector_gate (
    .clk         (unit_clk),
    .enable      (cordic_start),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_step <= VECTOR_PEAK;
    end else begin
      vector_step <= vector_next;
    end
  end

  ctr_cordic u_cordic (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .abort   (restart_now),
    .start   (cordic_start),
    .in_i    (cordic_i),
    .in_q    (cordic_q),
    .busy    (cordic_busy),
    .done    (cordic_done),
    .phase   (cordic_phase)
  );

  // Form e_f from the two half phases
  ctr_clock_gate u_estimate_gate (
    .clk         (unit_clk),
    .enable      (half_done | second_done),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_phase <= '0;
    end else if (half_done) begin
      estimate_phase <= cordic_phase;
    end else begin
      estimate_phase <= cordic_phase - estimate_phase;
    end
  end

  // Move the origin, count misses and keep the timing error
  ctr_clock_gate u_track_gate (
    .clk         (unit_clk),
    .enable      (restart_now | refine_done | scan_found | move),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      origin <= '0;
      missed <= '0;
      error_clamped <= '0;
    end else if (restart_now) begin
      origin <= '0;
      missed <= '0;
    end else if (scan_found) begin
      origin <= {15'd0, scan_pos[0]};
      missed <= '0;
    end else if (move) begin
      origin <= {15'd0, move_origin};
      missed <= '0;
    end else begin
      origin <= origin_next;
      missed <= missed_next;
      error_clamped <= error_next;
    end
  end

  // Run both filters once the header phase is known
  // The timing error was kept at the refinement, some cycles earlier.
  ctr_loop_filter u_filter (
    .clk             (unit_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .restart         (restart_now),
    .step_init       (cfg_step_init),
    .freq_init       (cfg_freq_init),
    .start           (phase_done),
    .run_start       (tracking_first),
    .pair_break      (pair_break),
    .header_found    (~peak_below),
    .coast_enable    (close_count != 4'd0),
    .header_first    (run_first),
    .timing_error    (error_clamped),
    .timing_kp       (cfg_timing_kp),
    .timing_ki       (cfg_timing_ki),
    .header_phase    (cordic_phase),
    .carrier_kp      (cfg_carrier_kp),
    .carrier_ki      (cfg_carrier_ki),
    .freq_in_effect  (freq_word),
    .slope_factor    (slope_factor(pn)),
    .estimate_enable (estimate_enable),
    .estimate_error  (estimate_phase),
    .estimate_factor (estimate_factor(pn)),
    .busy            (filter_busy),
    .slope_pending   (slope_pending),
    .step_next       (step_next),
    .freq_next       (freq_next),
    .phase_last      (hdr_phase),
    .slope           (slope),
    .slope_valid     (hdr_valid)
  );

  assign hdr_slope = slope;
  assign hdr_send = frame_send & timing_settled;

  // Record results for the status snapshot
  ctr_clock_gate u_result_gate (
    .clk         (unit_clk),
    .enable      (peak_accept | refine_done | scan_accept | coarse_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_power_status <= '0;
      peak_position_status <= '0;
    end else if (peak_accept) begin
      peak_power_status <= peak_power;
    end else if (refine_done) begin
      peak_position_status <= absolute_peak;
    end else if (scan_accept) begin
      peak_power_status <= scan_power;
      peak_position_status <= 16'(scan_pos);
    end else begin
      peak_power_status <= best_power;
    end
  end

  ctr_clock_gate u_coarse_gate (
    .clk         (unit_clk),
    .enable      (coarse_done),
    .test_enable (scan_en),
    .gated_clk   (coarse_clk)
  );

  always_ff @(posedge coarse_clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_position <= '0;
      sweeps <= '0;
    end else begin
      coarse_position <= best_position;
      sweeps <= sweeps + 16'd1;
    end
  end

  assign st_state = state;
  assign st_estimated = est_done;
  assign st_checking = check_frame;
  assign st_missed = missed;
  assign st_frames_sent = frames_sent;
  assign st_peak_power = peak_power_status;
  assign st_peak_position = peak_position_status;
  assign st_origin = origin;
  assign st_timing_error = 32'($signed(error_clamped));
  assign st_freq_word = freq_word;
  // Report the step rounded to 16 bits
  assign step_rounded = 17'((25'(step) + 25'd128) >> 8);
  assign st_step = step_rounded[16] ? 16'hFFFF : step_rounded[15:0];
  assign st_header_phase = hdr_phase;
  assign st_coarse_position = 16'(coarse_position);
  assign st_sweeps = sweeps;
  assign st_errors = {7'd0, marker_seen};

  // Symbol 0 is found without the increment only while the index stays in the frame
  a_index_in_frame : assert property (@(posedge clk) disable iff (!rst_n)
    (in_valid && strobe && !symbol_first) |-> sym_index <= frame_last(pn));

  // Samples come at least six cycles apart
  a_sample_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    in_valid |-> !($past(in_valid, 1) || $past(in_valid, 2) || $past(in_valid, 3) || $past(in_valid, 4) || $past(in_valid, 5)));

  // The header path ends before the first body symbol of the frame before is read
  a_header_budget : assert property (@(posedge clk) disable iff (!rst_n)
    (in_valid && strobe && state == TRACKING && index_now == header_symbols(pn) + 13'd32)
    |-> !(peak_expected || divider_busy || cordic_busy || slope_pending));

  // The halves are vectored only for an estimate, twice in a tracking run
  a_estimate_twice : assert property (@(posedge clk) disable iff (!rst_n)
    (cordic_start && vector_next != VECTOR_PEAK) |-> estimate_enable && est_first);

  // A check result comes only in the check frame, before and after window in turn
  a_check_frame : assert property (@(posedge clk) disable iff (!rst_n)
    (check_valid && results_open) |-> check_frame);

  // The timing is settled on the refinement before the tracker takes the send flag
  a_settled_before_send : assert property (@(posedge clk) disable iff (!rst_n)
    hdr_valid |-> !divider_busy);

  // Both loop words are ready before the frame start that puts them in effect
  a_words_ready : assert property (@(posedge clk) disable iff (!rst_n)
    (frame_start && state == TRACKING) |-> !header_busy);

  // A fine window never meets a clear in progress
  a_clear_before_window : assert property (@(posedge clk) disable iff (!rst_n)
    (schedule_hit && schedule_mode == WINDOW_FINE) |-> !clear_busy);

  // A scheduled window lies ahead of the sample that schedules it
  a_schedule_ahead : assert property (@(posedge clk) disable iff (!rst_n)
    (schedule_load && in_valid) |-> $signed(schedule_target_new - count_now) > 0);

endmodule
