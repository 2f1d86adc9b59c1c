// Register ring unit testbench
`timescale 1ps/1ps
module tb_ctr_ring;

  // Clock periods in ps
  localparam longint CLK_HIGH = 4167;
  localparam longint CLK_LOW = 4166;
  localparam longint CLK_PERIOD = 8333;
  localparam longint RING_HALF = 25000;
  localparam longint RING_PERIOD = 50000;

  // Ring operations and addresses
  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;
  localparam logic [7:0] ADDR_APPLY = 8'h0F;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h4354_5202;

  // Stream kinds driven across a reset release
  localparam int STREAM_NONE = 0;
  localparam int STREAM_APPLY = 1;
  localparam int STREAM_STATUS = 2;

  typedef struct packed {
    logic        valid;
    logic [47:0] data;
    logic [31:0] tag;
  } tx_t;

  typedef struct {
    logic        valid;
    logic [47:0] data;
    logic [31:0] tag;
    int          reset_count;
  } expect_t;

  typedef struct {
    logic [31:0] values [1:9];
    longint      accepted_at;
    bit          may_load;
    bit          must_load;
    longint      retire_at;
  } apply_t;

  typedef struct {
    longint time_ps;
    bit     level;
  } edge_t;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint ring_pause = 0;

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
  logic        st_configured;

  // Register model
  logic [31:0] reg_model [1:9];
  logic [31:0] reg_mask [1:9];
  logic [31:0] reg_reset [1:9];

  // Bench state
  int unsigned seed;
  int          checks = 0;
  int          failures = 0;
  int          ring_reset_count = 0;
  int          ring_up_edges = 0;
  longint      ring_edge_time [0:2];
  logic [31:0] next_tag = 1;
  tx_t         presented = '0;
  tx_t         tx_queue [$];
  expect_t     expect_queue [$];
  apply_t      applies [$];
  edge_t       core_edges [$];
  logic [47:0] response_frame [int];
  int          response_state [int];
  logic [31:0] processed_tag = '0;
  event        tag_processed;
  event        load_event;
  bit          checking = 1'b0;
  bit          traffic_on = 1'b0;
  int          stream_kind = STREAM_NONE;
  longint      last_accept = -1000000000;
  longint      last_ring_reset = -1000000000;
  longint      last_core_rise = -1000000000;
  longint      last_ring_rise = -1000000000;
  bit          core_release_pending = 1'b0;
  logic [31:0] first_ring_tag = '0;
  logic [31:0] first_core_tag = '0;
  int          loads_seen = 0;
  int          accepts_seen = 0;

  // Coverage of the cases that resets make
  int          stale_acks = 0;
  int          applies_cut = 0;
  int          late_loads = 0;
  int          refused_in_flight = 0;
  int          refused_core_reset = 0;
  int          first_cycle_checks = 0;

  // Shadows of the last accepted apply, and snapshot copies per request
  logic [31:0] shadow_model [1:9];
  bit          shadow_known = 1'b0;
  int          status_copies_pending = 0;
  logic [31:0] cfg_expected [1:9];
  bit          configured_at [0:1048575];

  // Apply handshake length and snapshot age, in steady running
  bit          in_flight_prev = 1'b0;
  longint      flight_min = 1000000000;
  longint      flight_max = 0;
  longint      age_max = 0;

  // Snapshot tracking
  bit          snapshot_valid_prev = 1'b0;
  logic [31:0] snapshot_prev = '0;
  longint      snapshot_steps = 0;
  longint      snapshot_gaps = 0;
  int          snapshot_copies = 0;

  // Clocks
  initial begin
    #3100;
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

  // Loop control stand-in
  // Every status field is a function of one cycle stamp, so a snapshot mixed
  // from two cycles cannot decode to a single stamp.
  always @(posedge clk) begin
    stamp <= stamp + 32'd1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_configured <= 1'b0;
    end else if (cfg_load) begin
      st_configured <= 1'b1;
    end
  end

  always @(negedge clk) begin
    configured_at[stamp[19:0]] = st_configured;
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
    .st_configured        (st_configured),
    .st_estimated         (stamp[6]),
    .st_checking          (stamp[7]),
    .st_missed            (stamp[5:2]),
    .st_frames_sent       (stamp[15:0]),
    .st_peak_power        (stamp),
    .st_peak_position     (stamp[15:0] ^ 16'h1111),
    .st_origin            (stamp[15:0] ^ 16'h2222),
    .st_timing_error      (stamp ^ 32'h7777_7777),
    .st_freq_word         (~stamp),
    .st_step              (stamp[15:0] ^ 16'h3333),
    .st_header_phase      (stamp[15:0] ^ 16'h4444),
    .st_coarse_position   (stamp[15:0] ^ 16'h5555),
    .st_sweeps            (stamp[15:0] ^ 16'h6666),
    .st_errors            (stamp[7:0] ^ 8'h3c)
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

  // Expected status register contents for one snapshot stamp
  function automatic logic [31:0] status_field(input logic [7:0] address, input logic [31:0] s);
    case (address)
      8'h10: return {s[15:0], 4'd0, s[5:2], 1'b0, s[7:6], 2'b00, configured_at[s[19:0]], s[1:0]};
      8'h11: return s;
      8'h12: return {s[15:0] ^ 16'h2222, s[15:0] ^ 16'h1111};
      8'h13: return s ^ 32'h7777_7777;
      8'h14: return ~s;
      8'h15: return {s[15:0] ^ 16'h4444, s[15:0] ^ 16'h3333};
      8'h16: return {s[15:0] ^ 16'h6666, s[15:0] ^ 16'h5555};
      8'h17: return {24'd0, s[7:0] ^ 8'h3c};
      default: return '0;
    endcase
  endfunction

  // Read the ring's held snapshot as registers
  function automatic logic [31:0] held_field(input logic [7:0] address);
    case (address)
      8'h10: return {dut.u_regs.status_held[24:9], 4'd0, dut.u_regs.status_held[8:5], 1'b0, dut.u_regs.status_held[4:3],
                     2'd0, dut.u_regs.status_held[2:0]};
      8'h11: return dut.u_regs.peak_power;
      8'h12: return dut.u_regs.peak_position;
      8'h13: return dut.u_regs.timing_error;
      8'h14: return dut.u_regs.freq_word;
      8'h15: return dut.u_regs.step_phase;
      8'h16: return dut.u_regs.coarse_result;
      8'h17: return {24'd0, dut.u_regs.errors};
      default: return '0;
    endcase
  endfunction

  // Level of the core reset at a time, and whether it held over an interval
  function automatic bit core_level_at(input longint t);
    bit level;
    level = 1'b0;
    foreach (core_edges[i]) begin
      if (core_edges[i].time_ps <= t) begin
        level = core_edges[i].level;
      end
    end
    return level;
  endfunction

  function automatic int core_level_over(input longint t0, input longint t1);
    bit level;
    level = core_level_at(t0);
    foreach (core_edges[i]) begin
      if ((core_edges[i].time_ps > t0) && (core_edges[i].time_ps <= t1)) begin
        return 2;
      end
    end
    return level ? 1 : 0;
  endfunction

  always @(rst_n) begin
    edge_t e;
    e.time_ps = $time;
    e.level = rst_n;
    core_edges.push_back(e);
    if (rst_n === 1'b1) begin
      last_core_rise = $time;
      core_release_pending = 1'b1;
    end
  end

  always @(posedge ring_rst_n) begin
    last_ring_rise = $time;
  end

  // Drop applies that a core reset has cut
  always @(negedge rst_n) begin
    applies_cut += applies.size();
    applies.delete();
  end

  // Count requests that the core acknowledged without a load
  always @(posedge dut.cfg_ack) begin
    if (dut.u_core.armed !== 1'b1) begin
      stale_acks++;
    end
  end

  // Reset the register model with the ring
  always @(negedge ring_rst_n) begin
    ring_reset_count++;
    ring_up_edges = 0;
    last_ring_reset = $time;
    for (int a = 1; a <= 9; a++) begin
      reg_model[a] = reg_reset[a];
    end
    foreach (applies[i]) begin
      applies[i].must_load = 1'b0;
      applies[i].retire_at = $time + 4 * CLK_PERIOD;
    end
  end

  // Drive the ring input as the top's input register would
  function automatic tx_t random_frame();
    tx_t f;
    int pick;
    logic [7:0] address;
    f.valid = 1'b1;
    f.data = {16'($urandom), $urandom};
    f.tag = '0;
    pick = $urandom_range(0, 99);
    if (pick < 10) begin
      f.valid = 1'b0;
    end else if (pick < 25) begin
      f.data[47:46] = OP_IDLE;
    end else if (pick < 40) begin
      f.data[47:46] = OP_RESPONSE;
    end else if (pick < 65) begin
      f.data[47:46] = ($urandom_range(0, 1) == 0) ? OP_WRITE : OP_READ;
      f.data[45:40] = 6'($urandom_range(1, 63));
    end else if (pick < 85) begin
      f.data[47:46] = OP_READ;
      f.data[45:40] = 6'd0;
      if ($urandom_range(0, 3) != 0) begin
        f.data[39:32] = 8'($urandom_range(0, 8'h18));
      end
    end else begin
      f.data[47:46] = OP_WRITE;
      f.data[45:40] = 6'd0;
      if ($urandom_range(0, 1) == 0) begin
        address = 8'($urandom_range(1, 9));
      end else begin
        address = 8'($urandom_range(0, 255));
      end
      if (address == ADDR_APPLY) begin
        address = 8'h10;
      end
      f.data[39:32] = address;
    end
    return f;
  endfunction

  always @(posedge ring_clk) begin
    tx_t f;
    f = '0;
    if (tx_queue.size() > 0) begin
      f = tx_queue.pop_front();
    end else if (stream_kind == STREAM_APPLY) begin
      f.valid = 1'b1;
      f.data = {OP_WRITE, 6'd0, ADDR_APPLY, 32'($urandom)};
    end else if (stream_kind == STREAM_STATUS) begin
      f.valid = 1'b1;
      f.data = {OP_READ, 6'd0, ADDR_STATUS, 32'($urandom)};
    end else if (traffic_on) begin
      f = random_frame();
    end else begin
      f.valid = 1'b0;
      f.data = {16'($urandom), $urandom};
    end
    if (f.tag == 0) begin
      f.tag = next_tag;
      next_tag++;
    end
    ring_in_valid <= f.valid;
    ring_in_data <= f.data;
    presented <= f;
  end

  // Model the node at each ring edge, from the values before the edge
  always @(posedge ring_clk) begin
    expect_t e;
    logic [1:0] op;
    logic [5:0] hop;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] value;
    bit in_flight;
    bit core_seen;
    bit known;
    bit refused;
    bit snapshot_valid;
    bit must_one;
    bit must_zero;
    int level;
    longint sample_time;
    apply_t a;

    in_flight = dut.u_regs.apply_request || dut.u_regs.apply_ack_seen;
    core_seen = dut.u_regs.core_reset_shown;
    snapshot_valid = (dut.u_regs.freq_word != 0);

    e.valid = 1'b0;
    e.data = '0;
    e.tag = presented.tag;
    e.reset_count = ring_reset_count;

    if (!checking) begin
      e.valid = 1'b0;
    end else if (ring_rst_n === 1'b1) begin
      // Check what the ring sees of the core reset, two ring edges late and
      // held for one more
      sample_time = ring_edge_time[1];
      level = core_level_over(ring_edge_time[2] - 3 * CLK_PERIOD - 1000, sample_time + 1000);
      if (level == 1) begin
        check(core_seen == 1'b0, "ring sees the core in reset long after the reset ended");
      end
      level = core_level_over(sample_time - 1000, sample_time + 1000);
      if (level == 0) begin
        check(core_seen == 1'b1, "ring does not see a core reset");
      end

      // Check the apply in flight against the handshake's least and greatest length
      must_one = (last_accept > last_ring_reset) && ($time - last_accept <= 4 * RING_PERIOD)
                 && (core_level_over(last_accept, $time) == 1);
      must_zero = ((last_ring_reset > last_accept) || ($time - last_accept > 12 * RING_PERIOD))
                  && (core_level_over($time - 12 * RING_PERIOD, $time) == 1);
      if (must_one) begin
        check(in_flight == 1'b1, $sformatf("apply in flight cleared too early, %0d ps after the accept, core rose %0d ps ago", $time - last_accept, $time - last_core_rise));
      end
      if (must_zero) begin
        check(in_flight == 1'b0, "apply in flight stuck");
      end

      // Measure how long STATUS bit 4 stays set when no reset comes between
      if (in_flight_prev && !in_flight && (last_accept > last_ring_reset)
          && (core_level_over(last_accept - 12 * RING_PERIOD, $time) == 1)) begin
        flight_min = ($time - last_accept < flight_min) ? $time - last_accept : flight_min;
        flight_max = ($time - last_accept > flight_max) ? $time - last_accept : flight_max;
      end
      in_flight_prev = in_flight;

      // Note the first frames after each release
      if (ring_up_edges == 0) begin
        first_ring_tag = presented.tag;
      end
      if (core_release_pending) begin
        first_core_tag = presented.tag;
        core_release_pending = 1'b0;
      end

      if (presented.valid) begin
        op = presented.data[47:46];
        hop = presented.data[45:40];
        address = presented.data[39:32];
        data = presented.data[31:0];
        e.valid = 1'b1;
        if ((op == OP_IDLE) || (op == OP_RESPONSE)) begin
          e.data = presented.data;
        end else if (hop != 6'd0) begin
          e.data = {op, hop - 6'd1, address, data};
        end else begin
          known = (address <= 8'h09) || (address == ADDR_APPLY) || ((address >= 8'h10) && (address <= 8'h17));
          if (!known) begin
            refused = 1'b1;
          end else if (op == OP_READ) begin
            refused = (address == ADDR_APPLY);
          end else if (address == ADDR_APPLY) begin
            refused = in_flight || core_seen;
            if (op == OP_WRITE) begin
              refused_in_flight += int'(in_flight);
              refused_core_reset += int'(core_seen);
            end
          end else begin
            refused = !((address >= 8'h01) && (address <= 8'h09));
          end

          value = '0;
          if (op == OP_WRITE) begin
            value = data;
          end else if (!refused) begin
            if (address == 8'h00) begin
              value = ID_VALUE;
            end else if (address <= 8'h09) begin
              value = reg_model[address];
            end else if (snapshot_valid) begin
              value = status_field(address, dut.u_regs.peak_power);
            end
            if (address == ADDR_STATUS) begin
              value[4] = in_flight;
              value[3] = core_seen;
            end
          end
          e.data = {OP_RESPONSE, refused, core_seen, 4'd0, address, value};

          // Apply the write to the model
          if ((op == OP_WRITE) && !refused) begin
            if (address == ADDR_APPLY) begin
              for (int r = 1; r <= 9; r++) begin
                a.values[r] = reg_model[r];
              end
              a.accepted_at = $time;
              check(core_level_over($time - 3 * RING_PERIOD, $time) != 0, "apply accepted long into a core reset");
              shadow_model = a.values;
              shadow_known = 1'b1;
              if (rst_n !== 1'b1) begin
                a.may_load = 1'b0;
                a.must_load = 1'b0;
              end else if ($time - last_core_rise < 4 * CLK_PERIOD) begin
                a.may_load = 1'b1;
                a.must_load = 1'b0;
              end else begin
                a.may_load = 1'b1;
                a.must_load = 1'b1;
              end
              a.retire_at = $time + 5 * CLK_PERIOD;
              if (a.may_load) begin
                applies.push_back(a);
              end
              last_accept = $time;
              accepts_seen++;
            end else begin
              reg_model[address] = data & reg_mask[address];
            end
          end
        end
      end

      ring_up_edges++;
    end else begin
      ring_up_edges = 0;
    end

    ring_edge_time[2] = ring_edge_time[1];
    ring_edge_time[1] = ring_edge_time[0];
    ring_edge_time[0] = $time;
    processed_tag = presented.tag;
    expect_queue.push_back(e);
    -> tag_processed;
  end

  // Compare the node's output half a cycle after each edge
  always @(negedge ring_clk) begin
    expect_t e;
    bit dropped;
    if (expect_queue.size() > 0) begin
      e = expect_queue.pop_front();
    end else begin
      e.tag = '0;
    end
    if (checking && (e.tag != 0)) begin
      dropped = (ring_rst_n !== 1'b1) || (e.reset_count != ring_reset_count);
      if (dropped || !e.valid) begin
        check(ring_out_valid === 1'b0, "ring output valid while it should be idle or in reset");
        check(ring_out_data === 48'd0, "ring output data not zero while idle or in reset");
        response_state[e.tag] = 2;
      end else begin
        check(ring_out_valid === 1'b1, "ring output not valid");
        if (ring_out_data !== e.data) begin
          check(1'b0, $sformatf("frame %0d: got %012h, expected %012h", e.tag, ring_out_data, e.data));
        end else begin
          check(1'b1, "");
        end
        response_frame[e.tag] = ring_out_data;
        response_state[e.tag] = 1;
      end
    end

    // Check that the held snapshot decodes to one stamp
    if (!checking) begin
      snapshot_valid_prev = 1'b0;
    end else if (dut.u_regs.freq_word != 0) begin
      for (int address = 16; address <= 23; address++) begin
        check(held_field(8'(address)) == status_field(8'(address), dut.u_regs.peak_power),
              $sformatf("held snapshot is mixed at register %02h", address));
      end
      check(dut.u_regs.peak_power <= stamp, "held snapshot is from the future");
      if (snapshot_valid_prev) begin
        check(dut.u_regs.peak_power >= snapshot_prev, "held snapshot went backwards");
        if (dut.u_regs.peak_power != snapshot_prev) begin
          snapshot_copies++;
          if (($time - last_core_rise > 3000000) && ($time - last_ring_rise > 3000000) && (rst_n === 1'b1)) begin
            snapshot_steps += longint'(32'(dut.u_regs.peak_power - snapshot_prev));
            snapshot_gaps++;
          end
        end
      end
      if ((rst_n === 1'b1) && (ring_rst_n === 1'b1) && ($time - last_core_rise > 2000000) && ($time - last_ring_rise > 2000000)) begin
        check(stamp - dut.u_regs.peak_power <= 110, "held snapshot is stale");
        age_max = (longint'(32'(stamp - dut.u_regs.peak_power)) > age_max) ? longint'(32'(stamp - dut.u_regs.peak_power)) : age_max;
      end
      snapshot_valid_prev = 1'b1;
      snapshot_prev = dut.u_regs.peak_power;
    end else begin
      for (int address = 16; address <= 23; address++) begin
        check(held_field(8'(address)) == 32'd0, "held snapshot is neither reset nor complete");
      end
      snapshot_valid_prev = 1'b0;
    end
  end

  // Check that the shadows change only on an accepted apply
  always @(negedge ring_clk) begin
    if (checking && shadow_known) begin
      check((dut.u_regs.shadow_control == shadow_model[1][4:0])
            && (dut.u_regs.shadow_freq_init == shadow_model[2])
            && (dut.u_regs.shadow_step_init == shadow_model[3])
            && (dut.u_regs.shadow_symbol_init == shadow_model[4][12:0])
            && (dut.u_regs.shadow_timing_gains == shadow_model[5][15:0])
            && (dut.u_regs.shadow_carrier_gains == shadow_model[6][15:0])
            && (dut.u_regs.shadow_coarse_threshold == shadow_model[7])
            && (dut.u_regs.shadow_track_threshold == shadow_model[8])
            && (dut.u_regs.shadow_loss_limit == shadow_model[9][3:0]),
            "shadows differ from the last accepted apply");
    end
  end

  // Check that the ring copies a snapshot once for each rising request
  always @(posedge dut.u_regs.snapshot_request_seen) begin
    status_copies_pending = 1;
  end

  always @(posedge dut.u_regs.gclk_status) begin
    if (checking) begin
      check(status_copies_pending == 1, "snapshot copied without a new request");
    end
    status_copies_pending = 0;
  end

  // Check the core side's configuration on every core cycle
  function automatic bit cfg_matches(input logic [31:0] values [1:9]);
    return (cfg_pn_mode == values[1][1:0])
        && (cfg_start_state == values[1][3:2])
        && (cfg_restart == values[1][4])
        && (cfg_freq_init == values[2])
        && (cfg_step_init == values[3][15:0])
        && (cfg_acc_init == values[3][31:16])
        && (cfg_symbol_init == values[4][12:0])
        && (cfg_timing_kp == values[5][7:0])
        && (cfg_timing_ki == values[5][15:8])
        && (cfg_carrier_kp == values[6][7:0])
        && (cfg_carrier_ki == values[6][15:8])
        && (cfg_coarse_threshold == values[7])
        && (cfg_track_threshold == values[8])
        && (cfg_loss_limit == values[9][3:0]);
  endfunction

  always @(negedge clk) begin
    int found;
    if (!checking) begin
      found = -1;
    end else if (rst_n !== 1'b1) begin
      for (int r = 1; r <= 9; r++) begin
        cfg_expected[r] = reg_reset[r];
      end
      check(cfg_load === 1'b0, "cfg_load during core reset");
      check(cfg_matches(cfg_expected), "configuration is not at reset values during core reset");
    end else if (cfg_load === 1'b1) begin
      loads_seen++;
      -> load_event;
      found = -1;
      foreach (applies[i]) begin
        if ((found < 0) && applies[i].may_load) begin
          found = i;
        end
      end
      if (found < 0) begin
        check(1'b0, "cfg_load without an accepted apply that may load");
      end else begin
        cfg_expected = applies[found].values;
        late_loads += int'(!applies[found].must_load);
        applies.delete(found);
        check(cfg_matches(cfg_expected), "loaded configuration differs from the applied registers");
      end
    end else begin
      check(cfg_matches(cfg_expected), "configuration changed without a load");
    end

    // Retire applies whose time is up
    for (int i = applies.size() - 1; i >= 0; i--) begin
      if ($time > applies[i].retire_at) begin
        check(!applies[i].must_load, "accepted apply was never loaded");
        applies.delete(i);
      end
    end
  end

  // Ring accesses
  task automatic send(input logic [47:0] data, output logic [31:0] tag);
    tx_t f;
    f.valid = 1'b1;
    f.data = data;
    f.tag = next_tag;
    next_tag++;
    tag = f.tag;
    tx_queue.push_back(f);
  endtask

  task automatic wait_response(input logic [31:0] tag, output logic [47:0] frame, output bit got);
    while (!response_state.exists(tag)) begin
      @(negedge ring_clk);
    end
    got = (response_state[tag] == 1);
    frame = got ? response_frame[tag] : 48'd0;
  endtask

  task automatic access(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data, output logic [47:0] frame);
    logic [31:0] tag;
    bit got;
    send({op, 6'd0, address, data}, tag);
    wait_response(tag, frame, got);
    check(got, $sformatf("access to %02h was dropped", address));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, output logic [47:0] frame);
    access(OP_WRITE, address, data, frame);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [47:0] frame);
    access(OP_READ, address, 32'd0, frame);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Wait until no apply is in flight, by reading STATUS
  task automatic wait_apply_done();
    logic [47:0] frame;
    int tries;
    tries = 0;
    do begin
      ring_read(ADDR_STATUS, frame);
      tries++;
    end while (frame[4] && (tries < 100));
    check(!frame[4], "apply never ended");
  endtask

  // Write every configuration register with random data
  task automatic write_random_config();
    logic [47:0] frame;
    for (int a = 1; a <= 9; a++) begin
      ring_write(8'(a), $urandom, frame);
      check(frame[45] == 1'b0, "configuration write refused");
    end
  endtask

  // Apply and wait for the load
  task automatic apply_and_wait(output logic [47:0] frame);
    int loads_before;
    loads_before = loads_seen;
    ring_write(ADDR_APPLY, $urandom, frame);
    check(frame[45] == 1'b0, "apply refused while idle");
    wait_ring(2);
    check(loads_seen == loads_before + 1, "apply did not load exactly once");
  endtask

  // Send an apply and return once the node has taken it
  task automatic apply_taken(output logic [31:0] tag);
    send({OP_WRITE, 6'd0, ADDR_APPLY, 32'($urandom)}, tag);
    while (processed_tag < tag) begin
      @(tag_processed);
    end
  endtask

  // Settle both domains with no reset
  task automatic settle();
    traffic_on = 1'b0;
    stream_kind = STREAM_NONE;
    while (tx_queue.size() > 0) begin
      @(posedge ring_clk);
    end
    wait_ring(4);
    wait_apply_done();
  endtask

  // Register map sweep
  task automatic test_registers();
    logic [47:0] frame;
    logic [31:0] value;
    $display("[%0t ps] registers: reset values, read-write, read-only and unmapped addresses", $time);
    for (int a = 0; a < 256; a++) begin
      ring_read(8'(a), frame);
    end
    write_random_config();
    for (int a = 0; a < 256; a++) begin
      if (8'(a) != ADDR_APPLY) begin
        value = $urandom;
        ring_write(8'(a), value, frame);
        check(frame[31:0] == value, "write response does not echo the data");
        check(frame[45] == !((a >= 1) && (a <= 9)), "write refusal is wrong");
      end
    end
    ring_read(ADDR_APPLY, frame);
    check(frame[45] && (frame[31:0] == 0), "read of APPLY not refused");
    for (int a = 0; a < 256; a++) begin
      ring_read(8'(a), frame);
    end
    for (int a = 1; a <= 9; a++) begin
      ring_write(8'(a), 32'hFFFF_FFFF, frame);
      ring_read(8'(a), frame);
      check(frame[31:0] == reg_mask[a], "field mask is wrong");
      ring_write(8'(a), 32'h0000_0000, frame);
      ring_read(8'(a), frame);
      check(frame[31:0] == 0, "register does not clear");
    end
  endtask

  // Forwarding of every hop count, idle and response frames
  task automatic test_forwarding();
    logic [31:0] tag;
    logic [47:0] frame;
    bit got;
    $display("[%0t ps] forwarding: hop counts 1 to 63, idle and response frames, random traffic", $time);
    for (int h = 1; h < 64; h++) begin
      send({OP_WRITE, 6'(h), 8'h01, $urandom}, tag);
      send({OP_READ, 6'(h), 8'($urandom), $urandom}, tag);
    end
    send({OP_IDLE, 6'($urandom), 8'($urandom), $urandom}, tag);
    send({OP_RESPONSE, 6'd0, 8'h01, $urandom}, tag);
    send({OP_RESPONSE, 6'd63, 8'h0F, $urandom}, tag);
    wait_response(tag, frame, got);
    traffic_on = 1'b1;
    wait_ring(400);
    traffic_on = 1'b0;
  endtask

  // Apply handshake, refusal in flight, writes in flight
  task automatic test_apply();
    logic [47:0] frame;
    logic [31:0] tag_apply;
    logic [31:0] tag_status;
    logic [31:0] tag_again;
    logic [31:0] tag_write;
    logic [31:0] written;
    bit got;
    int loads_before;
    $display("[%0t ps] apply: load, refusal in flight, write in flight, status bits", $time);
    settle();
    write_random_config();
    loads_before = loads_seen;
    written = $urandom;
    send({OP_WRITE, 6'd0, ADDR_APPLY, 32'($urandom)}, tag_apply);
    send({OP_READ, 6'd0, ADDR_STATUS, 32'd0}, tag_status);
    send({OP_WRITE, 6'd0, ADDR_APPLY, 32'($urandom)}, tag_again);
    send({OP_WRITE, 6'd0, 8'h01, written}, tag_write);
    wait_response(tag_apply, frame, got);
    check(got && (frame[45:40] == 6'd0), "apply refused while idle");
    wait_response(tag_status, frame, got);
    check(got && (frame[4] == 1'b1), "STATUS bit 4 clear during an apply");
    wait_response(tag_again, frame, got);
    check(got && (frame[45] == 1'b1), "apply in flight not refused");
    wait_response(tag_write, frame, got);
    check(got && (frame[45] == 1'b0), "write in flight refused");
    wait_apply_done();
    check(loads_seen == loads_before + 1, "one apply gave other than one load");
    wait_ring(40);
    ring_read(ADDR_STATUS, frame);
    check(frame[2] == 1'b1, "STATUS does not show the core configured");
    check(frame[4:3] == 2'b00, "STATUS live bits set while idle");
    ring_read(8'h01, frame);
    check(frame[31:0] == (written & 32'h1F), "CONTROL lost the write made in flight");
  endtask

  // Snapshot reads
  task automatic test_snapshot();
    logic [47:0] frame;
    $display("[%0t ps] snapshot: status reads while snapshots land", $time);
    for (int i = 0; i < 60; i++) begin
      for (int a = 16; a <= 23; a++) begin
        ring_read(8'(a), frame);
      end
    end
  endtask

  // Wait for the moment in the handshake where the reset goes in
  // 0 goes in up to 20 ns after the node took the apply, 1 to 4 go in 0 to 3
  // core cycles after the load, 5 after the handshake and 6 during a
  // snapshot handshake.
  task automatic reach_point(input int point, input logic [31:0] tag);
    if (point == 0) begin
      #($urandom_range(0, 20000));
    end else if (point <= 4) begin
      // The load event comes at the falling edge inside the load cycle.
      @(load_event);
      #(longint'(point) * CLK_PERIOD - CLK_PERIOD + longint'($urandom_range(0, 32'(CLK_LOW - 100))));
    end else if (point == 5) begin
      wait_ring(20);
      #($urandom_range(0, 50000));
    end else begin
      @(posedge dut.u_core.snapshot_request);
      #($urandom_range(0, 200000));
    end
  endtask

  // One reset episode
  // domain 0 resets the ring, 1 the core, 2 both, releasing the ring first
  // when ring_first is set.
  task automatic reset_episode(input int domain, input int applies_before, input int point, input int stream,
                               input bit ring_first);
    logic [47:0] frame;
    logic [31:0] tag;
    bit got;
    int loads_at_reset;
    int accepts_at_release;
    longint hold;
    $display("[%0t ps] reset: %s after %0d apply(s), point %0d, %s across the release", $time,
             (domain == 0) ? "ring" : (domain == 1) ? "core" : ring_first ? "both, ring released first" : "both, core released first",
             applies_before, point, (stream == STREAM_APPLY) ? "APPLY" : "STATUS");
    settle();
    traffic_on = 1'b1;
    for (int i = 0; i < applies_before - 1; i++) begin
      write_random_config();
      apply_and_wait(frame);
      wait_apply_done();
    end
    write_random_config();
    apply_taken(tag);
    reach_point(point, tag);

    // Assert the reset
    if (domain != 1) begin
      ring_reset_raw_n = 1'b0;
    end
    if (domain == 2) begin
      #($urandom_range(0, 60000));
    end
    if (domain != 0) begin
      core_reset_raw_n = 1'b0;
    end
    #1;
    loads_at_reset = loads_seen;

    // Hold it with traffic running, then stream across the release
    // Hold some resets past a whole snapshot interval
    if ($urandom_range(0, 2) == 0) begin
      hold = longint'($urandom_range(700000, 2000000));
    end else begin
      hold = longint'($urandom_range(150000, 600000));
    end
    #(hold);
    traffic_on = 1'b0;
    stream_kind = stream;
    wait_ring(3);
    if (domain == 0) begin
      ring_reset_raw_n = 1'b1;
      @(posedge ring_rst_n);
      wait_ring(8);
    end else if (domain == 1) begin
      // Stop the stream after the second ring cycle, which the ring still
      // refuses, so that no apply is accepted after the reset.
      core_reset_raw_n = 1'b1;
      @(posedge rst_n);
      @(posedge ring_clk);
    end else begin
      if (ring_first) begin
        ring_reset_raw_n = 1'b1;
        #($urandom_range(0, 300000));
        core_reset_raw_n = 1'b1;
      end else begin
        core_reset_raw_n = 1'b1;
        #($urandom_range(0, 300000));
        ring_reset_raw_n = 1'b1;
      end
      while ((rst_n !== 1'b1) || (ring_rst_n !== 1'b1)) begin
        @(posedge ring_clk);
      end
      wait_ring(8);
    end
    stream_kind = STREAM_NONE;
    accepts_at_release = accepts_seen;
    wait_ring(4);

    // Check the first frame after the release
    first_cycle_checks += int'(domain != 2);
    if (domain == 0) begin
      wait_response(first_ring_tag, frame, got);
      check(got, "first frame after the ring reset was dropped");
      if (stream == STREAM_APPLY) begin
        check(frame[45:40] == 6'b000000, "apply in the first ring cycle after a ring reset was refused");
      end else begin
        check(frame[31:0] == 32'd0, "STATUS in the first ring cycle after a ring reset is not at its reset value");
      end
    end else if (domain == 1) begin
      wait_response(first_core_tag, frame, got);
      check(got, "first frame after the core reset was dropped");
      check(frame[44] == 1'b1, "response in the first ring cycle after a core reset does not flag the core reset");
      if (stream == STREAM_APPLY) begin
        check(frame[45] == 1'b1, "apply in the first ring cycle after a core reset was accepted");
      end else begin
        check(frame[3] == 1'b1, "STATUS bit 3 clear in the first ring cycle after a core reset");
      end
    end

    // Let the cut handshakes end
    traffic_on = 1'b1;
    wait_ring(30);
    traffic_on = 1'b0;
    settle();

    // Check that a core reset leaves the core unconfigured
    if (domain == 1) begin
      check(accepts_seen == accepts_at_release, "apply accepted in the first ring cycles after a core reset");
      check(loads_seen == loads_at_reset, "core loaded an apply cut by its reset");
      wait_ring(30);
      ring_read(ADDR_STATUS, frame);
      check(frame[2] == 1'b0, "core reports itself configured after a core reset");
    end

    // Apply once more and check the load
    write_random_config();
    apply_and_wait(frame);
    wait_apply_done();
  endtask

  // Stop a bench that hangs
  initial begin
    longint limit;
    if (!$value$plusargs("limit_us=%d", limit)) begin
      limit = 20000;
    end
    #(limit * 1000000);
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $fatal(1, "ring unit bench timed out after %0d us", limit);
  end

  // Scenario list
  initial begin
    logic [47:0] frame;
    bit got;
    int rounds;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 6;
    end
    void'($urandom(seed));
    $display("ring unit bench: seed %0d, %0d rounds", seed, rounds);

    reg_mask[1] = 32'h0000_001F;
    reg_mask[2] = 32'hFFFF_FFFF;
    reg_mask[3] = 32'hFFFF_FFFF;
    reg_mask[4] = 32'h0000_1FFF;
    reg_mask[5] = 32'h0000_FFFF;
    reg_mask[6] = 32'h0000_FFFF;
    reg_mask[7] = 32'hFFFF_FFFF;
    reg_mask[8] = 32'hFFFF_FFFF;
    reg_mask[9] = 32'h0000_000F;
    reg_reset[1] = 32'h0000_0000;
    reg_reset[2] = 32'h0000_0000;
    reg_reset[3] = 32'h0000_8000;
    reg_reset[4] = 32'h0000_0000;
    reg_reset[5] = 32'h0000_031F;
    reg_reset[6] = 32'h0000_2010;
    reg_reset[7] = 32'h0040_0000;
    reg_reset[8] = 32'h0040_0000;
    reg_reset[9] = 32'h0000_0004;
    for (int a = 1; a <= 9; a++) begin
      reg_model[a] = reg_reset[a];
      cfg_expected[a] = reg_reset[a];
    end
    ring_edge_time[0] = 0;
    ring_edge_time[1] = 0;
    ring_edge_time[2] = 0;

    // Power up with both resets, frames arriving throughout
    // Let both reset synchronizers release first, so that asserting the resets
    // gives the falling edge that two-state simulators need.
    #150000;
    core_reset_raw_n = 1'b0;
    ring_reset_raw_n = 1'b0;
    #1000;
    checking = 1'b1;
    traffic_on = 1'b1;
    #1000000;
    stream_kind = STREAM_STATUS;
    ring_reset_raw_n = 1'b1;
    @(posedge ring_rst_n);
    wait_ring(6);
    stream_kind = STREAM_NONE;
    traffic_on = 1'b0;
    wait_response(first_ring_tag, frame, got);
    check(got && (frame[31:0] == 32'h0000_0008), "STATUS in the first ring cycle after power-up does not show only the core reset");
    test_registers();
    core_reset_raw_n = 1'b1;
    @(posedge rst_n);
    wait_ring(20);

    for (int round = 0; round < rounds; round++) begin
      // Shift the ring clock against the core clock
      settle();
      ring_pause = longint'(1000 + (round * 3331) % 8333) + longint'($urandom_range(0, 999));
      $display("[%0t ps] round %0d: ring clock shifted by %0d ps", $time, round, ring_pause);
      wait_ring(4);
      if (round == 0) begin
        test_registers();
      end
      test_forwarding();
      test_apply();
      test_snapshot();
      for (int point = 0; point <= 6; point++) begin
        reset_episode(0, 1 + (point + round) % 2, point, ((point + round) % 2 == 0) ? STREAM_APPLY : STREAM_STATUS, 1'b1);
        reset_episode(1, 1 + (point + round) % 2, point, ((point + round) % 2 == 0) ? STREAM_STATUS : STREAM_APPLY, 1'b0);
      end
      reset_episode(2, 1 + round % 2, round % 7, (round % 2 == 0) ? STREAM_APPLY : STREAM_STATUS, (round % 4) < 2);
      reset_episode(2, 2 - round % 2, (round + 3) % 7, (round % 2 == 0) ? STREAM_STATUS : STREAM_APPLY, (round % 4) >= 2);
    end

    settle();
    $display("snapshots: %0d copies, mean interval %0.2f core cycles over %0d steady steps",
             snapshot_copies, (snapshot_gaps > 0) ? real'(snapshot_steps) / real'(snapshot_gaps) : 0.0, snapshot_gaps);
    $display("apply: STATUS bit 4 set for %0d to %0d ring cycles; snapshot: at most %0d core cycles old",
             flight_min / RING_PERIOD - 1, flight_max / RING_PERIOD - 1, age_max);
    $display("coverage: %0d requests acknowledged without a load, %0d applies cut by a core reset, %0d loads of a cut apply",
             stale_acks, applies_cut, late_loads);
    $display("coverage: APPLY refused %0d times in flight and %0d times in core reset, %0d first-cycle accesses",
             refused_in_flight, refused_core_reset, first_cycle_checks);
    check((stale_acks > 0) && (applies_cut > 0) && (refused_in_flight > 0) && (refused_core_reset > 0),
          "a reset case was never reached");
    check(snapshot_gaps > 100, "too few steady snapshots to measure the interval");
    check((snapshot_steps >= 71 * snapshot_gaps) && (snapshot_steps <= 73 * snapshot_gaps), "snapshot interval is not 72 core cycles");
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures > 0) begin
      $display("FAIL");
      $fatal(1, "ring unit bench failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
