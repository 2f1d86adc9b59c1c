// Ring crossings, core side
module ctr_ring_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration from the ring
  input  logic        apply_request,
  input  logic        ring_up,
  input  logic [4:0]  shadow_control,
  input  logic [31:0] shadow_freq_init,
  input  logic [31:0] shadow_step_init,
  input  logic [12:0] shadow_symbol_init,
  input  logic [15:0] shadow_timing_gains,
  input  logic [15:0] shadow_carrier_gains,
  input  logic [31:0] shadow_coarse_threshold,
  input  logic [31:0] shadow_track_threshold,
  input  logic [3:0]  shadow_loss_limit,
  output logic        cfg_ack,
  output logic        core_down,
  input  logic        core_down_ack,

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
  input  logic [7:0]  st_errors,

  // Status towards the ring
  output logic        snapshot_request,
  output logic [24:0] snapshot_status,
  output logic [31:0] snapshot_peak_power,
  output logic [31:0] snapshot_peak_position,
  output logic [31:0] snapshot_timing_error,
  output logic [31:0] snapshot_freq_word,
  output logic [31:0] snapshot_step_phase,
  output logic [31:0] snapshot_coarse_result,
  output logic [7:0]  snapshot_errors,
  input  logic        status_ack
);

  // A snapshot every 72 core cycles, 12 ring cycles
  localparam int SNAPSHOT_INTERVAL = 72;

  logic       apply_request_seen;
  logic       ring_running;
  logic       status_ack_seen;
  logic       core_down_ack_seen;
  logic       request_live;
  logic       armed;
  logic       load;
  logic       gclk_config;
  logic [6:0] interval_count;
  logic       interval_done;
  logic       take_snapshot;
  logic       gclk_snapshot;
  logic       handshake_enable;
  logic       gclk_handshake;
  logic       gclk_interval;

  // Sample the other domain
  ctr_sync u_apply_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apply_request),
    .q     (apply_request_seen)
  );

  ctr_sync u_ring_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_up),
    .q     (ring_running)
  );

  ctr_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  ctr_sync u_core_down_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_down_ack),
    .q     (core_down_ack_seen)
  );

  // Clock the handshake registers only when one of them changes
  // The synchronizers stay on the ungated clock, so they sample every cycle.
  assign handshake_enable = core_down | ~armed | (request_live ^ cfg_ack) | cfg_load | take_snapshot
                          | (snapshot_request & status_ack_seen);

  ctr_clock_gate u_gate_handshake (
    .clk         (clk),
    .enable      (handshake_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk_handshake)
  );

  // Show the ring that the core is in reset
  // A reset can be far shorter than a ring cycle, so core_down is held until
  // the ring's view of it comes back through u_core_down_ack_sync, which the
  // reset clears. It falls three cycles after the reset at the earliest, when
  // the other synchronizers above hold real samples. With ring_clk stopped it
  // waits for the ring.
  always_ff @(posedge gclk_handshake or negedge rst_n) begin
    if (!rst_n) begin
      core_down <= 1'b1;
    end else if (core_down_ack_seen) begin
      core_down <= 1'b0;
    end
  end

  // Ignore the request while the ring is in reset
  assign request_live = apply_request_seen && ring_running;

  // Arm once the request has been seen low
  // A request that is already high when the core leaves reset was raised
  // before the reset ended, so it is acknowledged without a load and the core
  // stays unconfigured until the next apply.
  always_ff @(posedge gclk_handshake or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!core_down && !apply_request_seen) begin
      armed <= 1'b1;
    end
  end

  // Acknowledge by following the request
  always_ff @(posedge gclk_handshake or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= request_live;
    end
  end

  assign load = request_live && !cfg_ack && armed;

  always_ff @(posedge gclk_handshake or negedge rst_n) begin
    if (!rst_n) begin
      cfg_load <= 1'b0;
    end else begin
      cfg_load <= load;
    end
  end

  // Load the shadows on the request's rising edge
  ctr_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gclk_config)
  );

  always_ff @(posedge gclk_config or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pn_mode <= 2'd0;
      cfg_start_state <= 2'd0;
      cfg_restart <= 1'b0;
      cfg_freq_init <= 32'h0000_0000;
      cfg_step_init <= 16'h8000;
      cfg_acc_init <= 16'h0000;
      cfg_symbol_init <= 13'h0000;
      cfg_timing_kp <= 8'h1F;
      cfg_timing_ki <= 8'h03;
      cfg_carrier_kp <= 8'h10;
      cfg_carrier_ki <= 8'h20;
      cfg_coarse_threshold <= 32'h0040_0000;
      cfg_track_threshold <= 32'h0040_0000;
      cfg_loss_limit <= 4'h4;
    end else begin
      cfg_pn_mode <= shadow_control[1:0];
      cfg_start_state <= shadow_control[3:2];
      cfg_restart <= shadow_control[4];
      cfg_freq_init <= shadow_freq_init;
      cfg_step_init <= shadow_step_init[15:0];
      cfg_acc_init <= shadow_step_init[31:16];
      cfg_symbol_init <= shadow_symbol_init;
      cfg_timing_kp <= shadow_timing_gains[7:0];
      cfg_timing_ki <= shadow_timing_gains[15:8];
      cfg_carrier_kp <= shadow_carrier_gains[7:0];
      cfg_carrier_ki <= shadow_carrier_gains[15:8];
      cfg_coarse_threshold <= shadow_coarse_threshold;
      cfg_track_threshold <= shadow_track_threshold;
      cfg_loss_limit <= shadow_loss_limit;
    end
  end

  // Count the snapshot interval
  // The count also starts from zero after a core reset, so a request cut short
  // by the reset has reached the ring long before the snapshot changes.
  assign interval_done = (interval_count == 7'(SNAPSHOT_INTERVAL - 1));

  ctr_clock_gate u_gate_interval (
    .clk         (clk),
    .enable      (~interval_done | take_snapshot),
    .test_enable (scan_en),
    .gated_clk   (gclk_interval)
  );

  always_ff @(posedge gclk_interval or negedge rst_n) begin
    if (!rst_n) begin
      interval_count <= '0;
    end else if (take_snapshot) begin
      interval_count <= '0;
    end else if (!interval_done) begin
      interval_count <= interval_count + 7'd1;
    end
  end

  // Take a snapshot once the last handshake has ended
  assign take_snapshot = interval_done && !snapshot_request && !status_ack_seen;

  always_ff @(posedge gclk_handshake or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
    end else if (take_snapshot) begin
      snapshot_request <= 1'b1;
    end else if (status_ack_seen) begin
      snapshot_request <= 1'b0;
    end
  end

  // Hold the snapshot until the next one
  // Like the shadows, the snapshot needs no reset: the ring copies it only
  // after a request has risen.
  ctr_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (take_snapshot),
    .test_enable (scan_en),
    .gated_clk   (gclk_snapshot)
  );

  always_ff @(posedge gclk_snapshot) begin
    snapshot_status <= {st_frames_sent, st_missed, st_checking, st_estimated, st_configured, st_state};
    snapshot_peak_power <= st_peak_power;
    snapshot_peak_position <= {st_origin, st_peak_position};
    snapshot_timing_error <= st_timing_error;
    snapshot_freq_word <= st_freq_word;
    snapshot_step_phase <= {st_header_phase, st_step};
    snapshot_coarse_result <= {st_sweeps, st_coarse_position};
    snapshot_errors <= st_errors;
  end

endmodule
