// Badlands-CTR top level
module ctr_top #(
  parameter int LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  output logic        sym_valid,
  output logic [9:0]  sym_i,
  output logic [9:0]  sym_q,
  output logic        sym_frame_start,
  output logic        sym_header,
  output logic [1:0]  sym_pn,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_clk;
  logic port_clk;
  logic ring_root_clk;
  logic core_rst_n;
  logic ring_domain_rst_n;

  // Clock roots
  ctr_clock_mux u_clk_mux (
    .func_clk  (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  ctr_clock_mux u_ring_clk_mux (
    .func_clk  (ring_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_root_clk)
  );

  // Reset synchronizers
  ctr_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  ctr_reset_sync u_ring_reset (
    .clk       (ring_root_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // West input registers
  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;

  always_ff @(posedge port_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid;
    end
  end

  // Load sample data only with a valid sample, so the datapath holds still
  always_ff @(posedge port_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_i <= '0;
      in_q <= '0;
    end else if (smp_valid) begin
      in_i <= smp_i;
      in_q <= smp_q;
    end
  end

  // North input registers
  logic        ring_rx_valid;
  logic [47:0] ring_rx_data;

  always_ff @(posedge ring_root_clk or negedge ring_domain_rst_n) begin
    if (!ring_domain_rst_n) begin
      ring_rx_valid <= 1'b0;
      ring_rx_data <= '0;
    end else begin
      ring_rx_valid <= ring_in_valid;
      ring_rx_data <= ring_in_data;
    end
  end

  // Configuration and status between the ring and the core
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

  ctr_ring u_ring (
    .ring_clk             (ring_root_clk),
    .ring_rst_n           (ring_domain_rst_n),
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .ring_in_valid        (ring_rx_valid),
    .ring_in_data         (ring_rx_data),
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

  // Loop control
  logic [31:0] freq_word;
  logic        nco_restart;
  logic        smp_strobe;
  logic [15:0] smp_mu;
  logic [12:0] sym_index;
  logic        sym_is_header;
  logic        sym_is_frame_start;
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
  logic        gen_valid;
  logic [31:0] gen_power;
  logic [13:0] gen_pos;
  logic        avg_valid;
  logic        scan_valid;
  logic [8:0]  scan_pos;
  logic [31:0] scan_power;
  logic        peak_valid;
  logic [9:0]  peak_rel;
  logic        peak_central;
  logic [31:0] peak_power;
  logic [31:0] peak_raw;
  logic [31:0] peak_prev;
  logic [31:0] peak_next;
  logic        peak_edge;
  logic [19:0] peak_ai;
  logic [19:0] peak_aq;
  logic [19:0] half_ai;
  logic [19:0] half_aq;
  logic [19:0] second_ai;
  logic [19:0] second_aq;
  logic        balance_late;
  logic        balance_early;
  logic        check_valid;
  logic [32:0] check_sum;
  logic [15:0] check_pos;
  logic        clear_busy;
  logic        hdr_valid;
  logic [15:0] hdr_phase;
  logic [20:0] hdr_slope;
  logic        hdr_send;
  logic        track_restart;
  logic [15:0] frames_sent;
  logic        marker_error;

  ctr_loop #(
    .LANES (LANES)
  ) u_loop (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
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
    .sym_header           (sym_is_header),
    .sym_frame_start      (sym_is_frame_start),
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

  // Carrier NCO and derotator
  logic        nco_valid;
  logic [11:0] nco_i;
  logic [11:0] nco_q;

  ctr_nco u_nco (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .freq_word   (freq_word),
    .nco_restart (nco_restart),
    .nco_valid   (nco_valid),
    .nco_i       (nco_i),
    .nco_q       (nco_q)
  );

  // Farrow interpolator
  logic        fsym_valid;
  logic [9:0]  fsym_i;
  logic [9:0]  fsym_q;
  logic [12:0] fsym_index;
  logic        fsym_header;
  logic        fsym_frame_start;
  logic        fsym_tracking;
  logic [1:0]  fsym_pn;

  ctr_farrow u_farrow (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .nco_valid        (nco_valid),
    .nco_i            (nco_i),
    .nco_q            (nco_q),
    .smp_strobe       (smp_strobe),
    .smp_mu           (smp_mu),
    .sym_index        (sym_index),
    .sym_header       (sym_is_header),
    .sym_frame_start  (sym_is_frame_start),
    .frame_tracking   (frame_tracking),
    .frame_pn         (frame_pn),
    .fsym_valid       (fsym_valid),
    .fsym_i           (fsym_i),
    .fsym_q           (fsym_q),
    .fsym_index       (fsym_index),
    .fsym_header      (fsym_header),
    .fsym_frame_start (fsym_frame_start),
    .fsym_tracking    (fsym_tracking),
    .fsym_pn          (fsym_pn)
  );

  // Header correlator
  ctr_corr #(
    .LANES (LANES)
  ) u_corr (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .nco_valid     (nco_valid),
    .nco_i         (nco_i),
    .nco_q         (nco_q),
    .smp_count     (smp_count),
    .win_start     (win_start),
    .win_mode      (win_mode),
    .win_halves    (win_halves),
    .win_pn        (win_pn),
    .win_pos       (win_pos),
    .win_origin    (win_origin),
    .win_delta     (win_delta),
    .frame_ref     (frame_ref),
    .corr_clear    (corr_clear),
    .scan_start    (scan_start),
    .lanes_abort   (lanes_abort),
    .gen_valid     (gen_valid),
    .gen_power     (gen_power),
    .gen_pos       (gen_pos),
    .avg_valid     (avg_valid),
    .scan_valid    (scan_valid),
    .scan_pos      (scan_pos),
    .scan_power    (scan_power),
    .peak_valid    (peak_valid),
    .peak_rel      (peak_rel),
    .peak_central  (peak_central),
    .peak_power    (peak_power),
    .peak_raw      (peak_raw),
    .peak_prev     (peak_prev),
    .peak_next     (peak_next),
    .peak_edge     (peak_edge),
    .peak_ai       (peak_ai),
    .peak_aq       (peak_aq),
    .half_ai       (half_ai),
    .half_aq       (half_aq),
    .second_ai     (second_ai),
    .second_aq     (second_aq),
    .balance_late  (balance_late),
    .balance_early (balance_early),
    .check_valid   (check_valid),
    .check_sum     (check_sum),
    .check_pos     (check_pos),
    .clear_busy    (clear_busy)
  );

  // Phase tracker and frame buffer
  logic       east_valid;
  logic [9:0] east_i;
  logic [9:0] east_q;
  logic       east_frame_start;
  logic       east_header;
  logic [1:0] east_pn;

  ctr_track u_track (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .fsym_valid       (fsym_valid),
    .fsym_i           (fsym_i),
    .fsym_q           (fsym_q),
    .fsym_index       (fsym_index),
    .fsym_header      (fsym_header),
    .fsym_frame_start (fsym_frame_start),
    .fsym_tracking    (fsym_tracking),
    .fsym_pn          (fsym_pn),
    .hdr_valid        (hdr_valid),
    .hdr_phase        (hdr_phase),
    .hdr_slope        (hdr_slope),
    .hdr_send         (hdr_send),
    .track_restart    (track_restart),
    .frames_sent      (frames_sent),
    .marker_error     (marker_error),
    .east_valid       (east_valid),
    .east_i           (east_i),
    .east_q           (east_q),
    .east_frame_start (east_frame_start),
    .east_header      (east_header),
    .east_pn          (east_pn)
  );

  // Gate every core port register on one clock
  // The gate opens for a sample or a symbol and for the cycle after, when the
  // valid registers fall. Both port groups stay on one clock level, so their
  // clock arrivals match.
  ctr_clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (smp_valid | in_valid | east_valid | sym_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // East output registers
  always_ff @(posedge port_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= east_valid;
    end
  end

  // Change the symbol outputs only with a symbol, so they hold between beats
  always_ff @(posedge port_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sym_i <= '0;
      sym_q <= '0;
      sym_frame_start <= 1'b0;
      sym_header <= 1'b0;
      sym_pn <= '0;
    end else if (east_valid) begin
      sym_i <= east_i;
      sym_q <= east_q;
      sym_frame_start <= east_frame_start;
      sym_header <= east_header;
      sym_pn <= east_pn;
    end
  end

  // Scan chains are stitched after the first global placement
  assign scan_out = '0;

endmodule
