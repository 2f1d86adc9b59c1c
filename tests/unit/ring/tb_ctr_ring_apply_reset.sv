// Ring reset during an apply testbench
`timescale 1ps/1ps
module tb_ctr_ring_apply_reset;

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
  localparam logic [1:0] OP_RESPONSE = 2'd3;
  localparam logic [7:0] ADDR_APPLY = 8'h0F;
  localparam logic [7:0] ADDR_STATUS = 8'h10;

  // Configuration the core holds
  localparam int HOLDS_PREVIOUS = 0;
  localparam int HOLDS_NEW = 1;
  localparam int HOLDS_RESET = 2;
  localparam int HOLDS_MIXED = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint ring_pause = 0;
  logic core_reset_raw_n = 1'b1;
  logic ring_reset_raw_n = 1'b1;
  logic rst_n;
  logic ring_rst_n;

  logic        frame_valid = 1'b0;
  logic [47:0] frame_data = '0;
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
  logic        st_configured;

  // Configurations
  logic [31:0] reset_values [1:9];
  logic [31:0] previous_values [1:9];
  logic [31:0] new_values [1:9];

  // Bench state
  int          checks = 0;
  int          failures = 0;
  int          loads = 0;
  bit          watching = 1'b0;
  int          holds_seen = HOLDS_PREVIOUS;
  longint      capture_time = 0;
  bit          request_raised = 1'b0;
  longint      load_time = 0;
  int          outcome_count [0:3];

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

  // Stand in for loop control
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_configured <= 1'b0;
    end else if (cfg_load) begin
      st_configured <= 1'b1;
    end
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
    .st_state             (2'd0),
    .st_configured        (st_configured),
    .st_estimated         (1'b0),
    .st_checking          (1'b0),
    .st_missed            (4'd0),
    .st_frames_sent       (16'd0),
    .st_peak_power        (32'd0),
    .st_peak_position     (16'd0),
    .st_origin            (16'd0),
    .st_timing_error      (32'd0),
    .st_freq_word         (32'd0),
    .st_step              (16'h8000),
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

  // Compare the core's configuration with one set of register values
  function automatic bit cfg_matches(input logic [31:0] values [1:9]);
    return (cfg_pn_mode === values[1][1:0])
        && (cfg_start_state === values[1][3:2])
        && (cfg_restart === values[1][4])
        && (cfg_freq_init === values[2])
        && (cfg_step_init === values[3][15:0])
        && (cfg_acc_init === values[3][31:16])
        && (cfg_symbol_init === values[4][12:0])
        && (cfg_timing_kp === values[5][7:0])
        && (cfg_timing_ki === values[5][15:8])
        && (cfg_carrier_kp === values[6][7:0])
        && (cfg_carrier_ki === values[6][15:8])
        && (cfg_coarse_threshold === values[7])
        && (cfg_track_threshold === values[8])
        && (cfg_loss_limit === values[9][3:0]);
  endfunction

  function automatic int holds();
    if (cfg_matches(previous_values)) begin
      return HOLDS_PREVIOUS;
    end else if (cfg_matches(new_values)) begin
      return HOLDS_NEW;
    end else if (cfg_matches(reset_values)) begin
      return HOLDS_RESET;
    end
    return HOLDS_MIXED;
  endfunction

  function automatic string holds_name(input int value);
    case (value)
      HOLDS_PREVIOUS: return "the previous configuration";
      HOLDS_NEW: return "the new configuration";
      HOLDS_RESET: return "the reset values";
      default: return "a mixture";
    endcase
  endfunction

  // Count loads and note when the request reaches the core
  always @(posedge clk) begin
    if (cfg_load === 1'b1) begin
      loads++;
    end
  end

  always @(posedge dut.u_core.u_apply_request_sync.meta) begin
    capture_time = $time;
  end

  always @(posedge cfg_load) begin
    load_time = $time;
  end

  always @(posedge dut.u_regs.apply_request) begin
    request_raised = 1'b1;
  end

  // Check the core's configuration on every core cycle of a trial
  // It must be the previous or the new configuration whole, and it may
  // change only with a load.
  always @(negedge clk) begin
    int now_holds;
    if (watching) begin
      now_holds = holds();
      check((now_holds == HOLDS_PREVIOUS) || (now_holds == HOLDS_NEW),
            $sformatf("the core holds %s: pn_mode %0d, freq_init %08h, step_init %04h, coarse_threshold %08h, loss_limit %0d",
                      holds_name(now_holds), cfg_pn_mode, cfg_freq_init, cfg_step_init, cfg_coarse_threshold, cfg_loss_limit));
      if (now_holds != holds_seen) begin
        check(cfg_load === 1'b1, "the configuration changed without cfg_load");
      end
      holds_seen = now_holds;
    end
  end

  // Drive the ring input as the top's input register does
  // A task leaves the frame at a falling edge, and the next rising edge
  // drives it for one cycle.
  always @(posedge ring_clk) begin
    ring_in_valid <= frame_valid;
    ring_in_data <= frame_data;
    frame_valid = 1'b0;
    frame_data = '0;
  end

  // Ring accesses, one frame at a time
  task automatic ring_access(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                             output logic [47:0] response);
    @(negedge ring_clk);
    frame_valid = 1'b1;
    frame_data = {op, 6'd0, address, data};
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    response = ring_out_data;
    check(ring_out_valid === 1'b1, $sformatf("no response to an access of %02h", address));
    check(response[47:46] == OP_RESPONSE, $sformatf("access of %02h not answered", address));
  endtask

  task automatic write_config(input logic [31:0] values [1:9]);
    logic [47:0] response;
    for (int a = 1; a <= 9; a++) begin
      ring_access(OP_WRITE, 8'(a), values[a], response);
      check(response[45:40] == 6'd0, $sformatf("write of register %02h refused", a));
    end
  endtask

  task automatic wait_apply_done();
    logic [47:0] response;
    int tries;
    tries = 0;
    do begin
      ring_access(OP_READ, ADDR_STATUS, 32'd0, response);
      tries++;
    end while ((response[4:3] != 2'b00) && (tries < 40));
    check(response[4:3] == 2'b00, "apply or core reset flag never cleared");
  endtask

  // Shift the ring clock so that its edges fall a given time before a core edge
  task automatic set_ring_phase(input longint lead);
    longint next_core;
    longint pause;
    @(posedge ring_clk);
    next_core = CLK_START + ((longint'($time) - CLK_START) / CLK_PERIOD + 1) * CLK_PERIOD;
    pause = ((next_core - longint'($time) - lead) % CLK_PERIOD + CLK_PERIOD) % CLK_PERIOD;
    ring_pause = (pause == 0) ? CLK_PERIOD : pause;
    repeat (3) @(posedge ring_clk);
  endtask

  // Choose two distinctive configurations for a trial
  // Every field differs from its reset value, and every field but the
  // one-bit restart differs between the two.
  task automatic choose_values(input int trial);
    previous_values[1] = 32'h0000_001A;
    previous_values[2] = 32'h1357_0000 + 32'(trial);
    previous_values[3] = 32'h7F3A_8001;
    previous_values[4] = 32'h0000_0ABC;
    previous_values[5] = 32'h0000_3144;
    previous_values[6] = 32'h0000_0F25;
    previous_values[7] = 32'h0012_3400 + 32'(trial);
    previous_values[8] = 32'h00AB_CD00 + 32'(trial);
    previous_values[9] = 32'h0000_0007;
    new_values[1] = 32'h0000_0015;
    new_values[2] = 32'h2468_0000 + 32'(trial);
    new_values[3] = 32'h1234_7FFE;
    new_values[4] = 32'h0000_1357;
    new_values[5] = 32'h0000_1A55;
    new_values[6] = 32'h0000_3B07;
    new_values[7] = 32'h0065_4300 + 32'(trial);
    new_values[8] = 32'h00FE_DC00 + 32'(trial);
    new_values[9] = 32'h0000_000C;
  endtask

  // Run one trial of the sweep
  // The offset counts from the core edge at which the new apply's request
  // enters the first synchronizer stage.
  task automatic trial(input int index, input longint lead, input int cycles, input longint phase);
    logic [47:0] response;
    longint accept_edge;
    longint capture_edge;
    longint reset_time;
    longint offset;
    int loads_before;
    int result;

    choose_values(index);
    set_ring_phase(lead);

    // Load the previous configuration
    write_config(previous_values);
    loads_before = loads;
    ring_access(OP_WRITE, ADDR_APPLY, 32'h0000_0001, response);
    check(response[45:40] == 6'd0, "previous apply refused");
    wait_apply_done();
    check(loads == loads_before + 1, "previous apply did not load once");
    check(holds() == HOLDS_PREVIOUS, "the core does not hold the previous configuration");
    holds_seen = HOLDS_PREVIOUS;

    // Send the new apply and schedule the ring reset
    write_config(new_values);
    loads_before = loads;
    capture_time = 0;
    request_raised = 1'b0;
    load_time = 0;
    watching = 1'b1;
    @(negedge ring_clk);
    frame_valid = 1'b1;
    frame_data = {OP_WRITE, 6'd0, ADDR_APPLY, 32'h0000_0001};
    @(posedge ring_clk);
    accept_edge = longint'($time) + RING_PERIOD;
    capture_edge = CLK_START + ((accept_edge - CLK_START) / CLK_PERIOD + 1) * CLK_PERIOD;
    offset = longint'(cycles) * CLK_PERIOD + phase;
    reset_time = capture_edge + offset;
    fork
      begin
        #(reset_time - longint'($time));
        ring_reset_raw_n = 1'b0;
      end
    join_none

    // Hold the reset for three ring cycles, release it and watch the core
    wait (ring_reset_raw_n === 1'b0);
    #(3 * RING_PERIOD);
    ring_reset_raw_n = 1'b1;
    while (ring_rst_n !== 1'b1) begin
      @(posedge ring_clk);
    end
    repeat (40) @(posedge ring_clk);
    watching = 1'b0;

    // Judge the outcome
    result = holds();
    outcome_count[result]++;
    $display("[%0t ps] trial %0d: ring edge %0d ps before the core edge, reset at %0d ps from it, apply %s: core holds %s, %0d load(s)",
             $time, index, capture_edge - accept_edge, offset, request_raised ? "taken" : "dropped",
             holds_name(result), loads - loads_before);
    check(request_raised == (reset_time > accept_edge), "the ring took an apply across its reset");
    check(loads - loads_before <= 1, "cfg_load pulsed more than once");
    check(loads - loads_before == int'(result == HOLDS_NEW), "the load count does not match the outcome");
    if (capture_time != 0) begin
      check(capture_time == capture_edge, $sformatf("request reached the core at %0d, predicted %0d", capture_time, capture_edge));
    end
    if (load_time != 0) begin
      check(load_time == capture_edge + 2 * CLK_PERIOD, "the load did not come at the third core edge after the ring took the apply");
    end
    if (reset_time < accept_edge) begin
      check(result == HOLDS_PREVIOUS, "an apply that the ring never took reached the core");
    end
    if (reset_time > capture_edge + 2 * CLK_PERIOD) begin
      check(result == HOLDS_NEW, "an apply loaded before the ring reset was lost");
    end

    // Check that the handshake has ended
    wait_apply_done();
  endtask

  // Stop a bench that hangs
  initial begin
    #(2_000_000_000);
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $fatal(1, "ring apply reset bench timed out");
  end

  // Scenario list
  initial begin
    longint leads [0:2];
    longint phases [0:4];
    int index;
    $display("ring apply reset bench");
    reset_values[1] = 32'h0000_0000;
    reset_values[2] = 32'h0000_0000;
    reset_values[3] = 32'h0000_8000;
    reset_values[4] = 32'h0000_0000;
    reset_values[5] = 32'h0000_031F;
    reset_values[6] = 32'h0000_2010;
    reset_values[7] = 32'h0040_0000;
    reset_values[8] = 32'h0040_0000;
    reset_values[9] = 32'h0000_0004;
    for (int i = 0; i < 4; i++) begin
      outcome_count[i] = 0;
    end
    leads[0] = 1000;
    leads[1] = 4200;
    leads[2] = 7300;
    phases[0] = 50;
    phases[1] = 2083;
    phases[2] = 4167;
    phases[3] = 6250;
    phases[4] = CLK_PERIOD - 50;

    // Power up with both resets
    // Let both reset synchronizers release first, so that asserting the resets
    // gives the falling edge that two-state simulators need.
    #150000;
    core_reset_raw_n = 1'b0;
    ring_reset_raw_n = 1'b0;
    #300000;
    core_reset_raw_n = 1'b1;
    ring_reset_raw_n = 1'b1;
    while ((ring_rst_n !== 1'b1) || (rst_n !== 1'b1)) begin
      @(posedge ring_clk);
    end
    repeat (8) @(posedge ring_clk);

    // Sweep the ring reset from four core cycles before the request reaches
    // the core to four after, at five phases within the cycle
    index = 0;
    foreach (leads[l]) begin
      $display("[%0t ps] sweep with the ring edge %0d ps before a core edge", $time, leads[l]);
      for (int cycles = -4; cycles <= 4; cycles++) begin
        foreach (phases[p]) begin
          trial(index, leads[l], cycles, phases[p]);
          index++;
        end
      end
    end

    $display("outcomes: %0d previous, %0d new, %0d reset values, %0d mixed, in %0d trials",
             outcome_count[HOLDS_PREVIOUS], outcome_count[HOLDS_NEW], outcome_count[HOLDS_RESET],
             outcome_count[HOLDS_MIXED], index);
    check((outcome_count[HOLDS_PREVIOUS] > 0) && (outcome_count[HOLDS_NEW] > 0), "the sweep did not reach both outcomes");
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures > 0) begin
      $display("FAIL");
      $fatal(1, "ring apply reset bench failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
