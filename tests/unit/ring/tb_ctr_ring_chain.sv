// Register ring chain testbench
`timescale 1ps/1ps
module tb_ctr_ring_chain;

  // Clock periods in ps
  localparam longint CLK_HIGH = 4167;
  localparam longint CLK_LOW = 4166;
  localparam longint RING_HALF = 25000;

  // Ring operations and addresses
  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_FREQ_INIT = 8'h02;
  localparam logic [7:0] ADDR_APPLY = 8'h0F;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h4354_5202;

  // Response flags in the hop field
  localparam logic [5:0] HOP_REFUSED = 6'h20;
  localparam logic [5:0] HOP_CORE_RESET = 6'h10;

  // A frame as the controller sends it and what must come back
  typedef struct {
    logic        valid;
    logic [47:0] data;
    logic [47:0] middle;
    logic [47:0] back;
    logic [47:0] back_mask;
    bit          check_middle;
    string       note;
  } slot_t;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_reset_raw_n = 1'b1;
  logic ring_reset_raw_n = 1'b1;
  logic rst_n;
  logic ring_rst_n;

  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        middle_valid;
  logic [47:0] middle_data;
  logic        back_valid;
  logic [47:0] back_data;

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

  // Register models of both nodes
  logic [31:0] block_model [0:9];
  logic [31:0] block_mask [1:9];
  logic [31:0] node_b_model [0:3];
  logic [31:0] node_b_regs [0:3];
  int          node_b_taken = 0;
  int          node_b_expected = 0;

  // Bench state
  int unsigned seed;
  int          checks = 0;
  int          failures = 0;
  int          ring_cycle = 0;
  int          loads = 0;
  bit          checking = 1'b0;
  int          queued = 0;
  int          returned = 0;
  slot_t       send_queue [$];
  slot_t       sent [int];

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

  always @(posedge clk) begin
    if (cfg_load === 1'b1) begin
      loads++;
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
    .ring_out_valid       (middle_valid),
    .ring_out_data        (middle_data),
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
    .st_state             (2'd2),
    .st_configured        (st_configured),
    .st_estimated         (1'b0),
    .st_checking          (1'b0),
    .st_missed            (4'd0),
    .st_frames_sent       (16'h0123),
    .st_peak_power        (32'h0001_0000),
    .st_peak_position     (16'h0042),
    .st_origin            (16'h0000),
    .st_timing_error      (32'h0000_0000),
    .st_freq_word         (32'h1234_5678),
    .st_step              (16'h8000),
    .st_header_phase      (16'h0000),
    .st_coarse_position   (16'h0000),
    .st_sweeps            (16'h0001),
    .st_errors            (8'h00)
  );

  // Model node B, the next node downstream
  // It keeps the interface's rule: a write or read at hop 0 is taken and
  // answered, other requests lose one hop, idle frames and responses pass.
  // Its four registers sit at the block's own low addresses, so a response
  // that it took for a request would change one of them.
  always @(posedge ring_clk or negedge ring_rst_n) begin
    logic [1:0]  op;
    logic [5:0]  hop;
    logic [7:0]  address;
    logic [31:0] data;
    logic        refused;
    if (!ring_rst_n) begin
      back_valid <= 1'b0;
      back_data <= '0;
    end else begin
      op = middle_data[47:46];
      hop = middle_data[45:40];
      address = middle_data[39:32];
      data = middle_data[31:0];
      back_valid <= middle_valid;
      if (!middle_valid) begin
        back_data <= '0;
      end else if (((op == OP_WRITE) || (op == OP_READ)) && (hop == 6'd0)) begin
        node_b_taken++;
        refused = (address > 8'h03);
        if (refused) begin
          back_data <= {OP_RESPONSE, HOP_REFUSED, address, (op == OP_WRITE) ? data : 32'd0};
        end else if (op == OP_WRITE) begin
          node_b_regs[address[1:0]] = data;
          back_data <= {OP_RESPONSE, 6'd0, address, data};
        end else begin
          back_data <= {OP_RESPONSE, 6'd0, address, node_b_regs[address[1:0]]};
        end
      end else if ((op == OP_WRITE) || (op == OP_READ)) begin
        back_data <= {op, hop - 6'd1, address, data};
      end else begin
        back_data <= middle_data;
      end
    end
  end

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

  // Drive one frame a ring cycle, as the top's input register does
  always @(posedge ring_clk) begin
    slot_t s;
    ring_cycle++;
    if (send_queue.size() > 0) begin
      s = send_queue.pop_front();
    end else begin
      s.valid = 1'b0;
      s.data = '0;
      s.middle = '0;
      s.back = '0;
      s.back_mask = '0;
      s.check_middle = 1'b0;
      s.note = "";
    end
    ring_in_valid <= s.valid;
    ring_in_data <= s.data;
    sent[ring_cycle] = s;
  end

  // Check both nodes' outputs half a ring cycle after each edge
  // A frame driven at edge n leaves the block at edge n+1 and node B at
  // edge n+2.
  always @(negedge ring_clk) begin
    slot_t s;
    if (checking && sent.exists(ring_cycle - 1)) begin
      s = sent[ring_cycle - 1];
      if (s.valid && s.check_middle) begin
        check(middle_valid === 1'b1, $sformatf("%s: frame missing at the block's output", s.note));
        check(((middle_data ^ s.middle) & s.back_mask) === 48'd0,
              $sformatf("%s: block sent %012h for %012h, expected %012h", s.note, middle_data, s.data, s.middle));
      end
    end
    if (!checking) begin
      sent.delete(ring_cycle - 2);
    end else if (sent.exists(ring_cycle - 2)) begin
      s = sent[ring_cycle - 2];
      sent.delete(ring_cycle - 2);
      if (s.valid) begin
        check(back_valid === 1'b1, $sformatf("%s: nothing came back to the controller", s.note));
        check(((back_data ^ s.back) & s.back_mask) === 48'd0,
              $sformatf("%s: controller got %012h, expected %012h under mask %012h", s.note, back_data, s.back, s.back_mask));
        returned++;
      end else begin
        check(back_valid === 1'b0, "controller got a frame in an empty slot");
      end
    end
  end

  // Queue a frame with what must return
  task automatic queue_frame(input logic [47:0] data, input logic [47:0] middle, input logic [47:0] back,
                             input logic [47:0] back_mask, input bit check_middle, input string note);
    slot_t s;
    s.valid = 1'b1;
    s.data = data;
    s.middle = middle;
    s.back = back;
    s.back_mask = back_mask;
    s.check_middle = check_middle;
    s.note = note;
    send_queue.push_back(s);
    queued++;
  endtask

  task automatic queue_gap();
    slot_t s;
    s.valid = 1'b0;
    s.data = '0;
    s.middle = '0;
    s.back = '0;
    s.back_mask = '0;
    s.check_middle = 1'b0;
    s.note = "";
    send_queue.push_back(s);
  endtask

  // Access this block at hop 0, with the response it must give
  function automatic logic [47:0] block_response(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                                                 input bit core_reset);
    bit refused;
    logic [31:0] value;
    refused = !((address <= 8'h09) || (address == ADDR_APPLY) || ((address >= 8'h10) && (address <= 8'h17)));
    if (op == OP_READ) begin
      refused = refused || (address == ADDR_APPLY);
    end else if (address == ADDR_APPLY) begin
      refused = core_reset;
    end else begin
      refused = refused || !((address >= 8'h01) && (address <= 8'h09));
    end
    if (op == OP_WRITE) begin
      value = data;
      if (!refused && (address != ADDR_APPLY)) begin
        block_model[address[3:0]] = data & block_mask[address[3:0]];
      end
    end else if (refused) begin
      value = '0;
    end else if (address <= 8'h09) begin
      value = block_model[address[3:0]];
    end else begin
      value = '0;
      value[3] = (address == ADDR_STATUS) && core_reset;
    end
    return {OP_RESPONSE, refused, core_reset, 4'd0, address, value};
  endfunction

  task automatic to_block(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data, input string note,
                          input bit core_reset = 1'b0);
    logic [47:0] back;
    logic [47:0] mask;
    back = block_response(op, address, data, core_reset);
    mask = 48'hFFFF_FFFF_FFFF;
    if ((op == OP_READ) && (address >= 8'h10)) begin
      // Of a status read only the live bits are known here
      mask = 48'hFFFF_0000_0018;
    end
    queue_frame({op, 6'd0, address, data}, back, back, mask, 1'b1, note);
  endtask

  // Access node B at hop 1, with the response it must give
  task automatic to_node_b(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data, input string note);
    logic [47:0] back;
    bit refused;
    refused = (address > 8'h03);
    if (refused) begin
      back = {OP_RESPONSE, HOP_REFUSED, address, (op == OP_WRITE) ? data : 32'd0};
    end else if (op == OP_WRITE) begin
      node_b_model[address[1:0]] = data;
      back = {OP_RESPONSE, 6'd0, address, data};
    end else begin
      back = {OP_RESPONSE, 6'd0, address, node_b_model[address[1:0]]};
    end
    node_b_expected++;
    queue_frame({op, 6'd1, address, data}, {op, 6'd0, address, data}, back, 48'hFFFF_FFFF_FFFF, 1'b1, note);
  endtask

  // Send a frame that neither node may take
  task automatic passing(input logic [47:0] data, input string note);
    logic [47:0] middle;
    logic [47:0] back;
    middle = data;
    back = data;
    if ((data[47:46] == OP_WRITE) || (data[47:46] == OP_READ)) begin
      middle[45:40] = data[45:40] - 6'd1;
      back[45:40] = data[45:40] - 6'd2;
    end
    queue_frame(data, middle, back, 48'hFFFF_FFFF_FFFF, 1'b1, note);
  endtask

  task automatic drain();
    while (send_queue.size() > 0) begin
      @(posedge ring_clk);
    end
    repeat (4) @(posedge ring_clk);
  endtask

  // Check this block's registers and that nothing was applied
  task automatic check_block_registers(input int loads_before, input string when);
    for (int a = 1; a <= 9; a++) begin
      to_block(OP_READ, 8'(a), 32'd0, $sformatf("%s: read back %02h", when, a));
    end
    to_block(OP_READ, ADDR_STATUS, 32'd0, $sformatf("%s: STATUS", when));
    drain();
    check(loads == loads_before, $sformatf("%s: the core loaded a configuration", when));
    check(node_b_taken == node_b_expected,
          $sformatf("%s: node B took %0d accesses, %0d were sent to it", when, node_b_taken, node_b_expected));
    for (int a = 0; a < 4; a++) begin
      check(node_b_regs[a] === node_b_model[a], $sformatf("%s: node B register %0d changed", when, a));
    end
  endtask

  // Stop a bench that hangs
  initial begin
    #(400_000_000);
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $fatal(1, "ring chain bench timed out");
  end

  // Scenario list
  initial begin
    int loads_before;
    logic [47:0] data;
    logic [1:0] op;
    logic [5:0] hop;
    logic [7:0] address;
    int pick;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("ring chain bench: seed %0d", seed);

    // Set the models to the reset values
    block_mask[1] = 32'h0000_001F;
    block_mask[2] = 32'hFFFF_FFFF;
    block_mask[3] = 32'hFFFF_FFFF;
    block_mask[4] = 32'h0000_1FFF;
    block_mask[5] = 32'h0000_FFFF;
    block_mask[6] = 32'h0000_FFFF;
    block_mask[7] = 32'hFFFF_FFFF;
    block_mask[8] = 32'hFFFF_FFFF;
    block_mask[9] = 32'h0000_000F;
    block_model[0] = ID_VALUE;
    block_model[1] = 32'h0000_0000;
    block_model[2] = 32'h0000_0000;
    block_model[3] = 32'h0000_8000;
    block_model[4] = 32'h0000_0000;
    block_model[5] = 32'h0000_0220;
    block_model[6] = 32'h0000_2010;
    block_model[7] = 32'h0040_0000;
    block_model[8] = 32'h0040_0000;
    block_model[9] = 32'h0000_0004;
    for (int a = 0; a < 4; a++) begin
      node_b_model[a] = 32'hB000_0000 + 32'(a);
      node_b_regs[a] = node_b_model[a];
    end

    // Power up with both resets
    // Let both reset synchronizers release first, so that asserting the resets
    // gives the falling edge that two-state simulators need.
    #150000;
    core_reset_raw_n = 1'b0;
    ring_reset_raw_n = 1'b0;
    #300000;
    core_reset_raw_n = 1'b1;
    ring_reset_raw_n = 1'b1;
    checking = 1'b1;
    while ((ring_rst_n !== 1'b1) || (rst_n !== 1'b1)) begin
      @(posedge ring_clk);
    end
    repeat (6) @(posedge ring_clk);

    // Write and read both nodes back to back
    // Node B's registers share the block's addresses 0x00 to 0x03, so a
    // response that node B took would show in its registers and in the data
    // that returns.
    $display("[%0t ps] chain: writes and reads of the block at hop 0 and of node B at hop 1, back to back", $time);
    to_block(OP_WRITE, ADDR_CONTROL, 32'hFFFF_FFF5, "block write CONTROL");
    to_block(OP_WRITE, ADDR_FREQ_INIT, 32'h2468_ACE0, "block write FREQ_INIT");
    to_node_b(OP_WRITE, 8'h01, 32'hB1B1_0001, "node B write 01");
    to_node_b(OP_WRITE, 8'h02, 32'hB2B2_0002, "node B write 02");
    to_block(OP_READ, ADDR_CONTROL, 32'd0, "block read CONTROL");
    to_node_b(OP_READ, 8'h01, 32'd0, "node B read 01");
    to_block(OP_READ, ADDR_FREQ_INIT, 32'd0, "block read FREQ_INIT");
    to_node_b(OP_READ, 8'h02, 32'd0, "node B read 02");
    to_block(OP_READ, ADDR_ID, 32'd0, "block read ID");
    to_node_b(OP_READ, 8'h00, 32'd0, "node B read 00");
    to_node_b(OP_READ, 8'h03, 32'd0, "node B read 03");
    passing({OP_WRITE, 6'd2, 8'h01, 32'hC0C0_0001}, "write for a third node at hop 2");
    passing({OP_READ, 6'd63, 8'h02, 32'd0}, "read at hop 63");
    for (int a = 1; a <= 9; a++) begin
      to_block(OP_WRITE, 8'(a), $urandom, $sformatf("block write %02h", a));
    end
    drain();
    check_block_registers(0, "after the chain accesses");

    // Feed the block responses from upstream at every hop count
    // The block must pass them unchanged one cycle later even at hop 0 and
    // at its own addresses, and change no register.
    $display("[%0t ps] upstream: responses at hop 0, 1, 0x10, 0x20, 0x30, 0x3F and random, to the block's addresses", $time);
    loads_before = loads;
    foreach (block_model[a]) begin
      passing({OP_RESPONSE, 6'd0, 8'(a), $urandom}, $sformatf("upstream response at hop 0 to %02h", a));
    end
    passing({OP_RESPONSE, 6'd0, ADDR_APPLY, 32'h0000_0001}, "upstream response at hop 0 to APPLY");
    passing({OP_RESPONSE, 6'd1, ADDR_APPLY, 32'h0000_0001}, "upstream response at hop 1 to APPLY");
    passing({OP_RESPONSE, 6'd1, ADDR_CONTROL, 32'h0000_0015}, "upstream response at hop 1 to CONTROL");
    passing({OP_RESPONSE, HOP_CORE_RESET, ADDR_CONTROL, 32'h0000_000A}, "upstream response with the core reset flag");
    passing({OP_RESPONSE, HOP_REFUSED, ADDR_FREQ_INIT, 32'hDEAD_0000}, "upstream response with the refused flag");
    passing({OP_RESPONSE, 6'h30, ADDR_APPLY, 32'hDEAD_0001}, "upstream response with both flags");
    passing({OP_RESPONSE, 6'h3F, ADDR_FREQ_INIT, 32'hDEAD_0002}, "upstream response at hop 0x3F");
    passing({OP_IDLE, 6'd0, ADDR_APPLY, 32'h0000_0001}, "idle frame at hop 0 to APPLY");
    passing({OP_IDLE, 6'd0, ADDR_CONTROL, 32'h0000_0015}, "idle frame at hop 0 to CONTROL");
    for (int i = 0; i < 64; i++) begin
      passing({OP_RESPONSE, 6'(i), 8'($urandom_range(0, 8'h17)), $urandom}, $sformatf("upstream response at hop %0d", i));
    end
    drain();
    check_block_registers(loads_before, "after the upstream responses");

    // Show the status bits of refused accesses and of a core reset
    $display("[%0t ps] refusals: read-only and unmapped addresses, a read of APPLY, then accesses during a core reset", $time);
    to_block(OP_WRITE, ADDR_ID, 32'h1111_2222, "block write to ID refused");
    to_block(OP_READ, ADDR_APPLY, 32'd0, "block read of APPLY refused");
    to_block(OP_READ, 8'h30, 32'd0, "block read of 0x30 refused");
    to_block(OP_WRITE, 8'h18, 32'h3333_4444, "block write to 0x18 refused");
    to_block(OP_WRITE, ADDR_STATUS, 32'h5555_6666, "block write to STATUS refused");
    to_node_b(OP_READ, 8'h07, 32'd0, "node B read of 07 refused");
    to_node_b(OP_WRITE, 8'h09, 32'h7777_8888, "node B write to 09 refused");
    drain();
    core_reset_raw_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    to_block(OP_READ, ADDR_CONTROL, 32'd0, "block read during a core reset", 1'b1);
    to_block(OP_WRITE, ADDR_FREQ_INIT, 32'h1357_9BDF, "block write during a core reset", 1'b1);
    to_block(OP_WRITE, ADDR_APPLY, 32'h0000_0001, "APPLY during a core reset refused", 1'b1);
    to_block(OP_READ, ADDR_APPLY, 32'd0, "read of APPLY during a core reset", 1'b1);
    to_block(OP_READ, ADDR_STATUS, 32'd0, "STATUS during a core reset", 1'b1);
    drain();
    core_reset_raw_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    // Apply through the chain
    $display("[%0t ps] apply: APPLY at hop 0 with node B traffic around it", $time);
    to_node_b(OP_WRITE, 8'h00, 32'hB0B0_1000, "node B write before the apply");
    to_block(OP_WRITE, ADDR_APPLY, 32'h0000_0001, "block APPLY");
    to_node_b(OP_WRITE, 8'h0F, 32'h0000_0001, "node B write to 0F refused");
    drain();
    repeat (10) @(posedge ring_clk);
    check(loads == loads_before + 1, $sformatf("one apply gave %0d loads", loads - loads_before));
    check(cfg_freq_init == block_model[2], "the core did not load FREQ_INIT as applied");
    check((cfg_pn_mode == block_model[1][1:0]) && (cfg_loss_limit == block_model[9][3:0]),
          "the core did not load CONTROL and LOSS_LIMIT as applied");

    // Mix random traffic to both nodes and beyond, one frame a cycle
    $display("[%0t ps] mixed: 600 random frames to the block, node B, farther nodes, idle, responses and gaps", $time);
    loads_before = loads;
    for (int i = 0; i < 600; i++) begin
      pick = $urandom_range(0, 99);
      op = ($urandom_range(0, 1) == 0) ? OP_WRITE : OP_READ;
      data = {16'($urandom), $urandom};
      if (pick < 25) begin
        address = ($urandom_range(0, 3) == 0) ? 8'($urandom_range(8'h0A, 8'h0E)) : 8'($urandom_range(0, 9));
        to_block(op, address, data[31:0], $sformatf("mixed %0d: block %02h", i, address));
      end else if (pick < 50) begin
        address = ($urandom_range(0, 3) == 0) ? 8'($urandom_range(0, 255)) : 8'($urandom_range(0, 3));
        to_node_b(op, address, data[31:0], $sformatf("mixed %0d: node B %02h", i, address));
      end else if (pick < 65) begin
        hop = 6'($urandom_range(2, 63));
        passing({op, hop, data[39:0]}, $sformatf("mixed %0d: hop %0d", i, hop));
      end else if (pick < 80) begin
        passing({OP_RESPONSE, data[45:0]}, $sformatf("mixed %0d: response", i));
      end else if (pick < 90) begin
        passing({OP_IDLE, data[45:0]}, $sformatf("mixed %0d: idle", i));
      end else begin
        queue_gap();
      end
    end
    drain();
    check_block_registers(loads_before, "after the mixed traffic");

    $display("controller: %0d of %0d frames returned, node B took %0d accesses", returned, queued, node_b_taken);
    check(returned == queued, "a frame never returned to the controller");
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures > 0) begin
      $display("FAIL");
      $fatal(1, "ring chain bench failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
