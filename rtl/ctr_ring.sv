// Register ring
module ctr_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Ring ports
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // Configuration in effect
  output logic        cfg_load,
  output logic [1:0]  cfg_pn_mode,
  output logic [1:0]  cfg_start_state,
  output logic        cfg_restart,
  output logic [31:0] cfg_freq_init,
  output logic [15:0] cfg_step_init,
  output logic [15:0] cfg_acc_init,
  output logic [12:0] cfg_symbol_init,
  output logic [7:0]  cfg_timing_kp,
  output logic [7:0]  cfg_timing_ki,
  output logic [7:0]  cfg_carrier_kp,
  output logic [7:0]  cfg_carrier_ki,
  output logic [31:0] cfg_coarse_threshold,
  output logic [31:0] cfg_track_threshold,
  output logic [3:0]  cfg_loss_limit,

  // Status from loop control
  input  logic [1:0]  st_state,
  input  logic        st_configured,
  input  logic        st_estimated,
  input  logic        st_checking,
  input  logic [3:0]  st_missed,
  input  logic [15:0] st_frames_sent,
  input  logic [31:0] st_peak_power,
  input  logic [15:0] st_peak_position,
  input  logic [15:0] st_origin,
  input  logic [31:0] st_timing_error,
  input  logic [31:0] st_freq_word,
  input  logic [15:0] st_step,
  input  logic [15:0] st_header_phase,
  input  logic [15:0] st_coarse_position,
  input  logic [15:0] st_sweeps,
  input  logic [7:0]  st_errors
);

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] read_data;
  logic        access_refused;
  logic        core_in_reset;
  logic        core_reset_shown;
  logic        apply_request;
  logic        ring_up;
  logic [4:0]  shadow_control;
  logic [31:0] shadow_freq_init;
  logic [31:0] shadow_step_init;
  logic [12:0] shadow_symbol_init;
  logic [15:0] shadow_timing_gains;
  logic [15:0] shadow_carrier_gains;
  logic [31:0] shadow_coarse_threshold;
  logic [31:0] shadow_track_threshold;
  logic [3:0]  shadow_loss_limit;
  logic        cfg_ack;
  logic        core_down;
  logic        snapshot_request;
  logic [24:0] snapshot_status;
  logic [31:0] snapshot_peak_power;
  logic [31:0] snapshot_peak_position;
  logic [31:0] snapshot_timing_error;
  logic [31:0] snapshot_freq_word;
  logic [31:0] snapshot_step_phase;
  logic [31:0] snapshot_coarse_result;
  logic [7:0]  snapshot_errors;
  logic        status_ack;

  // Pass frames and take requests
  ctr_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data),
    .access_refused (access_refused),
    .core_in_reset  (core_reset_shown)
  );

  // Hold the registers on the ring clock
  ctr_ring_regs u_regs (
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_rst_n),
    .scan_en                 (scan_en),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_data             (access_data),
    .read_data               (read_data),
    .access_refused          (access_refused),
    .core_in_reset           (core_in_reset),
    .core_reset_shown        (core_reset_shown),
    .apply_request           (apply_request),
    .ring_up                 (ring_up),
    .shadow_control          (shadow_control),
    .shadow_freq_init        (shadow_freq_init),
    .shadow_step_init        (shadow_step_init),
    .shadow_symbol_init      (shadow_symbol_init),
    .shadow_timing_gains     (shadow_timing_gains),
    .shadow_carrier_gains    (shadow_carrier_gains),
    .shadow_coarse_threshold (shadow_coarse_threshold),
    .shadow_track_threshold  (shadow_track_threshold),
    .shadow_loss_limit       (shadow_loss_limit),
    .cfg_ack                 (cfg_ack),
    .core_down               (core_down),
    .snapshot_request        (snapshot_request),
    .snapshot_status         (snapshot_status),
    .snapshot_peak_power     (snapshot_peak_power),
    .snapshot_peak_position  (snapshot_peak_position),
    .snapshot_timing_error   (snapshot_timing_error),
    .snapshot_freq_word      (snapshot_freq_word),
    .snapshot_step_phase     (snapshot_step_phase),
    .snapshot_coarse_result  (snapshot_coarse_result),
    .snapshot_errors         (snapshot_errors),
    .status_ack              (status_ack)
  );

  // Meet the core on its own clock
  ctr_ring_core u_core (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .apply_request           (apply_request),
    .ring_up                 (ring_up),
    .shadow_control          (shadow_control),
    .shadow_freq_init        (shadow_freq_init),
    .shadow_step_init        (shadow_step_init),
    .shadow_symbol_init      (shadow_symbol_init),
    .shadow_timing_gains     (shadow_timing_gains),
    .shadow_carrier_gains    (shadow_carrier_gains),
    .shadow_coarse_threshold (shadow_coarse_threshold),
    .shadow_track_threshold  (shadow_track_threshold),
    .shadow_loss_limit       (shadow_loss_limit),
    .cfg_ack                 (cfg_ack),
    .core_down               (core_down),
    .core_down_ack           (core_in_reset),
    .cfg_load                (cfg_load),
    .cfg_pn_mode             (cfg_pn_mode),
    .cfg_start_state         (cfg_start_state),
    .cfg_restart             (cfg_restart),
    .cfg_freq_init           (cfg_freq_init),
    .cfg_step_init           (cfg_step_init),
    .cfg_acc_init            (cfg_acc_init),
    .cfg_symbol_init         (cfg_symbol_init),
    .cfg_timing_kp           (cfg_timing_kp),
    .cfg_timing_ki           (cfg_timing_ki),
    .cfg_carrier_kp          (cfg_carrier_kp),
    .cfg_carrier_ki          (cfg_carrier_ki),
    .cfg_coarse_threshold    (cfg_coarse_threshold),
    .cfg_track_threshold     (cfg_track_threshold),
    .cfg_loss_limit          (cfg_loss_limit),
    .st_state                (st_state),
    .st_configured           (st_configured),
    .st_estimated            (st_estimated),
    .st_checking             (st_checking),
    .st_missed               (st_missed),
    .st_frames_sent          (st_frames_sent),
    .st_peak_power           (st_peak_power),
    .st_peak_position        (st_peak_position),
    .st_origin               (st_origin),
    .st_timing_error         (st_timing_error),
    .st_freq_word            (st_freq_word),
    .st_step                 (st_step),
    .st_header_phase         (st_header_phase),
    .st_coarse_position      (st_coarse_position),
    .st_sweeps               (st_sweeps),
    .st_errors               (st_errors),
    .snapshot_request        (snapshot_request),
    .snapshot_status         (snapshot_status),
    .snapshot_peak_power     (snapshot_peak_power),
    .snapshot_peak_position  (snapshot_peak_position),
    .snapshot_timing_error   (snapshot_timing_error),
    .snapshot_freq_word      (snapshot_freq_word),
    .snapshot_step_phase     (snapshot_step_phase),
    .snapshot_coarse_result  (snapshot_coarse_result),
    .snapshot_errors         (snapshot_errors),
    .status_ack              (status_ack)
  );

endmodule
