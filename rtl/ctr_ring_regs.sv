// Ring register file
module ctr_ring_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  // Accesses from the node
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_data,
  output logic [31:0] read_data,
  output logic        access_refused,
  output logic        core_in_reset,
  output logic        core_reset_shown,

  // Configuration towards the core
  output logic        apply_request,
  output logic        ring_up,
  output logic [4:0]  shadow_control,
  output logic [31:0] shadow_freq_init,
  output logic [31:0] shadow_step_init,
  output logic [12:0] shadow_symbol_init,
  output logic [15:0] shadow_timing_gains,
  output logic [15:0] shadow_carrier_gains,
  output logic [31:0] shadow_coarse_threshold,
  output logic [31:0] shadow_track_threshold,
  output logic [3:0]  shadow_loss_limit,
  input  logic        cfg_ack,
  input  logic        core_down,

  // Status from the core
  input  logic        snapshot_request,
  input  logic [24:0] snapshot_status,
  input  logic [31:0] snapshot_peak_power,
  input  logic [31:0] snapshot_peak_position,
  input  logic [31:0] snapshot_timing_error,
  input  logic [31:0] snapshot_freq_word,
  input  logic [31:0] snapshot_step_phase,
  input  logic [31:0] snapshot_coarse_result,
  input  logic [7:0]  snapshot_errors,
  output logic        status_ack
);

  // Addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_FREQ_INIT = 8'h02;
  localparam logic [7:0] ADDR_STEP_INIT = 8'h03;
  localparam logic [7:0] ADDR_SYMBOL_INIT = 8'h04;
  localparam logic [7:0] ADDR_TIMING_GAINS = 8'h05;
  localparam logic [7:0] ADDR_CARRIER_GAINS = 8'h06;
  localparam logic [7:0] ADDR_COARSE_THRESHOLD = 8'h07;
  localparam logic [7:0] ADDR_TRACK_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDR_LOSS_LIMIT = 8'h09;
  localparam logic [7:0] ADDR_APPLY = 8'h0F;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_PEAK_POWER = 8'h11;
  localparam logic [7:0] ADDR_PEAK_POSITION = 8'h12;
  localparam logic [7:0] ADDR_TIMING_ERROR = 8'h13;
  localparam logic [7:0] ADDR_FREQ_WORD = 8'h14;
  localparam logic [7:0] ADDR_STEP_PHASE = 8'h15;
  localparam logic [7:0] ADDR_COARSE_RESULT = 8'h16;
  localparam logic [7:0] ADDR_ERRORS = 8'h17;

  // Reset values
  localparam logic [31:0] ID_VALUE = 32'h4354_5202;
  localparam logic [4:0] CONTROL_RESET = 5'h00;
  localparam logic [31:0] FREQ_INIT_RESET = 32'h0000_0000;
  localparam logic [31:0] STEP_INIT_RESET = 32'h0000_8000;
  localparam logic [12:0] SYMBOL_INIT_RESET = 13'h0000;
  localparam logic [15:0] TIMING_GAINS_RESET = 16'h031F;
  localparam logic [15:0] CARRIER_GAINS_RESET = 16'h2010;
  localparam logic [31:0] COARSE_THRESHOLD_RESET = 32'h0040_0000;
  localparam logic [31:0] TRACK_THRESHOLD_RESET = 32'h0040_0000;
  localparam logic [3:0] LOSS_LIMIT_RESET = 4'h4;

  logic        address_known;
  logic        address_configuration;
  logic        address_apply;
  logic        write_accepted;
  logic        apply_accepted;
  logic        apply_ack_seen;
  logic        apply_in_flight;
  logic        snapshot_request_seen;
  logic        status_copy;
  logic        core_in_reset_last;

  logic [4:0]  control;
  logic [31:0] freq_init;
  logic [31:0] step_init;
  logic [12:0] symbol_init;
  logic [15:0] timing_gains;
  logic [15:0] carrier_gains;
  logic [31:0] coarse_threshold;
  logic [31:0] track_threshold;
  logic [3:0]  loss_limit;

  logic [24:0] status_held;
  logic [31:0] peak_power;
  logic [31:0] peak_position;
  logic [31:0] timing_error;
  logic [31:0] freq_word;
  logic [31:0] step_phase;
  logic [31:0] coarse_result;
  logic [7:0]  errors;
  logic [31:0] status_word;

  logic        gclk_control;
  logic        gclk_freq_init;
  logic        gclk_step_init;
  logic        gclk_symbol_init;
  logic        gclk_timing_gains;
  logic        gclk_carrier_gains;
  logic        gclk_coarse_threshold;
  logic        gclk_track_threshold;
  logic        gclk_loss_limit;
  logic        gclk_shadow;
  logic        gclk_status;

  // Sample the other domain
  ctr_sync u_apply_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_ack),
    .q     (apply_ack_seen)
  );

  // Keep sampling the core reset through a ring reset
  // A cleared synchronizer would show the core running for two cycles after
  // the ring reset, and an apply taken then would be lost if the core were
  // still in reset. The core sets core_down at once with its own reset, and
  // the ring's reset lasts at least two ring cycles, so the output is known by
  // the first cycle after it. The core also waits for this output before it
  // drops core_down, so the handshake ends during a ring reset too.
  ctr_sync u_core_down_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_down),
    .q     (core_in_reset)
  );

  // Show the core reset one ring cycle beyond the synchronizer
  // The core can take core_in_reset left over from an earlier reset as its
  // acknowledge and drop core_down before this synchronizer samples it. The
  // extra cycle keeps every core reset in two responses after it ends. Like the
  // synchronizer, this register has no reset, so a ring reset cannot cut the
  // extra cycle short.
  always_ff @(posedge ring_clk) begin
    core_in_reset_last <= core_in_reset;
  end

  assign core_reset_shown = core_in_reset || core_in_reset_last;

  ctr_sync u_snapshot_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_seen)
  );

  // Decode the address
  always_comb begin
    address_known = 1'b1;
    address_configuration = 1'b0;
    address_apply = 1'b0;
    case (access_address)
      ADDR_CONTROL,
      ADDR_FREQ_INIT,
      ADDR_STEP_INIT,
      ADDR_SYMBOL_INIT,
      ADDR_TIMING_GAINS,
      ADDR_CARRIER_GAINS,
      ADDR_COARSE_THRESHOLD,
      ADDR_TRACK_THRESHOLD,
      ADDR_LOSS_LIMIT: begin
        address_configuration = 1'b1;
      end
      ADDR_APPLY: begin
        address_apply = 1'b1;
      end
      ADDR_ID,
      ADDR_STATUS,
      ADDR_PEAK_POWER,
      ADDR_PEAK_POSITION,
      ADDR_TIMING_ERROR,
      ADDR_FREQ_WORD,
      ADDR_STEP_PHASE,
      ADDR_COARSE_RESULT,
      ADDR_ERRORS: begin
      end
      default: begin
        address_known = 1'b0;
      end
    endcase
  end

  // Refuse unknown addresses, writes to read-only registers, reads of APPLY
  // and an apply that cannot start
  assign apply_in_flight = apply_request || apply_ack_seen;
  always_comb begin
    if (!address_known) begin
      access_refused = 1'b1;
    end else if (!access_write) begin
      access_refused = address_apply;
    end else if (address_apply) begin
      access_refused = apply_in_flight || core_reset_shown;
    end else begin
      access_refused = !address_configuration;
    end
  end

  // Take no write while the ring is in reset
  // The shadows carry no reset, so a frame arriving in reset must not reach
  // their gate.
  assign write_accepted = access_valid && access_write && !access_refused && ring_rst_n;
  assign apply_accepted = write_accepted && address_apply;

  // Gate each configuration register on its own write
  ctr_clock_gate u_gate_control (
    .clk         (ring_clk),
    .enable      (write_accepted && (access_address == ADDR_CONTROL)),
    .test_enable (scan_en),
    .gated_clk   (gclk_control)
  );

  ctr_clock_gate u_gate_freq_init (
    .clk         (ring_clk),
    .enable      (write_accepted && (access_address == ADDR_FREQ_INIT)),
    .test_enable (scan_en),
    .gated_clk   (gclk_freq_init)
  );

  ctr_clock_gate u_gate_step_init (
    .clk         (ring_clk),
    .enable      (write_accepted && (access_address == ADDR_STEP_INIT)),
    .test_enable (scan_en),
    .gated_clk   (gclk_step_init)
  );

  ctr_clock_gate u_gate_symbol_init (
    .clk         (ring_clk),
    .enable      (write_accepted && (access_address == ADDR_SYMBOL_INIT)),
    .test_enable (scan_en),
    .gated_clk   (gclk_symbol_init)
  );

  ctr_clock_gate u_gate_timing_gains (
    .clk         (ring_clk),
    .enable      (write_accepted && (access_address == ADDR_TIMING_GAINS)),
    .test_enable (scan_en),
    .gated_clk   (gclk_timing_gains)
  );

  ctr_clock_gate u_gate_carrier_gains (
    .clk         (ring_clk),
    .enable      (write_accepted && (access_address == ADDR_CARRIER_GAINS)),
    .test_enable (scan_en),
    .gated_clk   (gclk_carrier_gains)
  );

  ctr_clock_gate u_gate_coarse_threshold (
    .clk         (ring_clk),
    .enable      (write_accepted && (access_address == ADDR_COARSE_THRESHOLD)),
    .test_enable (scan_en),
    .gated_clk   (gclk_coarse_threshold)
  );

  ctr_clock_gate u_gate_track_threshold (
    .clk         (ring_clk),
    .enable      (write_accepted && (access_address == ADDR_TRACK_THRESHOLD)),
    .test_enable (scan_en),
    .gated_clk   (gclk_track_threshold)
  );

  ctr_clock_gate u_gate_loss_limit (
    .clk         (ring_clk),
    .enable      (write_accepted && (access_address == ADDR_LOSS_LIMIT)),
    .test_enable (scan_en),
    .gated_clk   (gclk_loss_limit)
  );

  // Store the configuration registers
  always_ff @(posedge gclk_control or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      control <= CONTROL_RESET;
    end else begin
      control <= access_data[4:0];
    end
  end

  always_ff @(posedge gclk_freq_init or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      freq_init <= FREQ_INIT_RESET;
    end else begin
      freq_init <= access_data;
    end
  end

  always_ff @(posedge gclk_step_init or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      step_init <= STEP_INIT_RESET;
    end else begin
      step_init <= access_data;
    end
  end

  always_ff @(posedge gclk_symbol_init or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      symbol_init <= SYMBOL_INIT_RESET;
    end else begin
      symbol_init <= access_data[12:0];
    end
  end

  always_ff @(posedge gclk_timing_gains or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      timing_gains <= TIMING_GAINS_RESET;
    end else begin
      timing_gains <= access_data[15:0];
    end
  end

  always_ff @(posedge gclk_carrier_gains or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      carrier_gains <= CARRIER_GAINS_RESET;
    end else begin
      carrier_gains <= access_data[15:0];
    end
  end

  always_ff @(posedge gclk_coarse_threshold or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      coarse_threshold <= COARSE_THRESHOLD_RESET;
    end else begin
      coarse_threshold <= access_data;
    end
  end

  always_ff @(posedge gclk_track_threshold or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      track_threshold <= TRACK_THRESHOLD_RESET;
    end else begin
      track_threshold <= access_data;
    end
  end

  always_ff @(posedge gclk_loss_limit or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      loss_limit <= LOSS_LIMIT_RESET;
    end else begin
      loss_limit <= access_data[3:0];
    end
  end

  // Copy the configuration into the shadows on an accepted apply
  // The shadows carry no reset because the core reads them only after a request
  // has risen, and a ring reset must not change what the core may still load.
  ctr_clock_gate u_gate_shadow (
    .clk         (ring_clk),
    .enable      (apply_accepted),
    .test_enable (scan_en),
    .gated_clk   (gclk_shadow)
  );

  always_ff @(posedge gclk_shadow) begin
    shadow_control <= control;
    shadow_freq_init <= freq_init;
    shadow_step_init <= step_init;
    shadow_symbol_init <= symbol_init;
    shadow_timing_gains <= timing_gains;
    shadow_carrier_gains <= carrier_gains;
    shadow_coarse_threshold <= coarse_threshold;
    shadow_track_threshold <= track_threshold;
    shadow_loss_limit <= loss_limit;
  end

  // Hold the request until the acknowledge arrives
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      apply_request <= 1'b0;
    end else if (apply_accepted) begin
      apply_request <= 1'b1;
    end else if (apply_ack_seen) begin
      apply_request <= 1'b0;
    end
  end

  // Show the core that the ring runs
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_up <= 1'b0;
    end else begin
      ring_up <= 1'b1;
    end
  end

  // Acknowledge a snapshot on the request's rising edge
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= snapshot_request_seen;
    end
  end

  assign status_copy = snapshot_request_seen && !status_ack;

  // Copy the snapshot
  ctr_clock_gate u_gate_status (
    .clk         (ring_clk),
    .enable      (status_copy),
    .test_enable (scan_en),
    .gated_clk   (gclk_status)
  );

  always_ff @(posedge gclk_status or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_held <= '0;
      peak_power <= '0;
      peak_position <= '0;
      timing_error <= '0;
      freq_word <= '0;
      step_phase <= '0;
      coarse_result <= '0;
      errors <= '0;
    end else begin
      status_held <= snapshot_status;
      peak_power <= snapshot_peak_power;
      peak_position <= snapshot_peak_position;
      timing_error <= snapshot_timing_error;
      freq_word <= snapshot_freq_word;
      step_phase <= snapshot_step_phase;
      coarse_result <= snapshot_coarse_result;
      errors <= snapshot_errors;
    end
  end

  // Merge the live bits into STATUS
  // status_held packs frames sent, missed headers, the check frame, the
  // estimate, configured and state.
  assign status_word = {status_held[24:9], 4'd0, status_held[8:5], 1'b0, status_held[4:3], apply_in_flight, core_reset_shown,
                        status_held[2:0]};

  // Read back
  always_comb begin
    case (access_address)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CONTROL: read_data = {27'd0, control};
      ADDR_FREQ_INIT: read_data = freq_init;
      ADDR_STEP_INIT: read_data = step_init;
      ADDR_SYMBOL_INIT: read_data = {19'd0, symbol_init};
      ADDR_TIMING_GAINS: read_data = {16'd0, timing_gains};
      ADDR_CARRIER_GAINS: read_data = {16'd0, carrier_gains};
      ADDR_COARSE_THRESHOLD: read_data = coarse_threshold;
      ADDR_TRACK_THRESHOLD: read_data = track_threshold;
      ADDR_LOSS_LIMIT: read_data = {28'd0, loss_limit};
      ADDR_STATUS: read_data = status_word;
      ADDR_PEAK_POWER: read_data = peak_power;
      ADDR_PEAK_POSITION: read_data = peak_position;
      ADDR_TIMING_ERROR: read_data = timing_error;
      ADDR_FREQ_WORD: read_data = freq_word;
      ADDR_STEP_PHASE: read_data = step_phase;
      ADDR_COARSE_RESULT: read_data = coarse_result;
      ADDR_ERRORS: read_data = {24'd0, errors};
      default: read_data = '0;
    endcase
  end

endmodule
