// Correlator power stage and power SRAM controller
module ctr_power_ctrl #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        generation_done,
  input  logic        abort,
  input  logic        clear_request,
  input  logic        scan_request,
  input  logic [2:0]  generation_mode,
  input  logic        generation_halves,
  input  logic [1:0]  generation_pn,
  input  logic [15:0] generation_base,
  input  logic [1:0]  generation_delta,
  input  logic [15:0] frame_ref,
  input  logic [19:0] head_i,
  input  logic [19:0] head_q,
  input  logic [19:0] tap_i,
  input  logic [19:0] tap_q,
  input  logic [19:0] low_i,
  input  logic [19:0] low_q,
  input  logic [19:0] middle_i,
  input  logic [19:0] middle_q,
  input  logic [19:0] high_i,
  input  logic [19:0] high_q,
  output logic        shift,
  output logic        busy,
  output logic        gen_valid,
  output logic        avg_valid,
  output logic        scan_valid,
  output logic        peak_valid,
  output logic        clear_busy,
  output logic [31:0] best_power,
  output logic [13:0] best_position,
  output logic [31:0] best_raw,
  output logic [31:0] best_prev,
  output logic [31:0] best_next,
  output logic        best_edge,
  output logic [9:0]  best_rel,
  output logic        best_central,
  output logic [19:0] best_ai,
  output logic [19:0] best_aq,
  output logic [19:0] half_i,
  output logic [19:0] half_q,
  output logic [19:0] second_i,
  output logic [19:0] second_q,
  output logic        balance_late,
  output logic        balance_early,
  output logic        check_valid,
  output logic [32:0] check_sum,
  output logic [15:0] check_pos
);

  localparam int LAST_FEED = 2 * LANES - 1;
  localparam int LAST_CYCLE = 2 * LANES + 3;
  localparam int HALF_FEED = LAST_CYCLE + 1;
  localparam int HALF_FIRST = LAST_CYCLE + 5;
  localparam int HALF_END = LAST_CYCLE + 7;
  localparam int CENTRE = LANES / 2;
  localparam int SCAN_END = 515;
  localparam int CLEAR_END = 512;

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    CLEAR = 2'd1,
    UNLOAD = 2'd2,
    SCAN = 2'd3
  } state_t;

  state_t      state;
  logic [9:0]  count;
  logic        clear_pending;
  logic        scan_pending;
  logic        unload_pending;
  logic [2:0]  mode;
  logic        halves;
  logic [1:0]  pn;
  logic        read_command;
  logic        write_command;
  logic [8:0]  address;
  logic [31:0] value;
  logic [13:0] value_position;
  logic [15:0] read_position;
  logic [15:0] write_position;
  logic [31:0] raw;
  logic [31:0] prev_raw;
  logic [31:0] before_raw;
  logic [19:0] prev_ai;
  logic [19:0] prev_aq;
  logic        need_next;
  logic        follow;
  logic        last_compare;
  logic        take_before;
  logic        take_after;
  logic [31:0] power;
  logic [31:0] stored;

  logic        idle;
  logic        start_clear;
  logic        start_unload;
  logic        start_scan;
  logic        coarse;
  logic        fine;
  logic        tracking;
  logic        check;
  logic        odd;
  logic        unload_read;
  logic        unload_write;
  logic        unload_compare;
  logic        unload_end;
  logic        scan_read;
  logic        scan_value;
  logic        scan_compare;
  logic        scan_end;
  logic        clear_write;
  logic        clear_end;
  logic        read_ok;
  logic        write_ok;
  logic        compare;
  logic        first_compare;
  logic        better;
  logic        value_load;
  logic        address_load;
  logic        position_load;
  logic [31:0] value_next;
  logic [13:0] value_position_next;
  logic [15:0] delta_used;
  logic [15:0] write_base;
  logic [15:0] read_base;
  logic [15:0] write_step;
  logic [13:0] double_frame;
  logic        below;
  logic [33:0] weighted;
  logic [31:0] average;
  logic [19:0] value_in;
  logic        half_feed;
  logic [19:0] chosen_i;
  logic [19:0] chosen_q;
  logic [31:0] power_before;
  logic [32:0] pair_sum;
  logic [15:0] pair_pos;
  logic        pair_valid;
  logic        pair_better;
  logic        unload_last;
  logic [5:0]  lane;
  logic [5:0]  best_lane;

  logic square_clk;
  logic value_clk;
  logic raw_clk;
  logic address_clk;
  logic position_clk;
  logic result_clk;
  logic half_clk;
  logic balance_clk;
  logic pair_clk;
  logic check_clk;

  // Decode the job and its cycle
  assign idle = (state == IDLE);
  assign start_clear = idle & clear_pending;
  assign start_unload = idle & ~clear_pending & unload_pending & ~abort;
  assign start_scan = idle & ~clear_pending & ~unload_pending & scan_pending;

  assign coarse = (mode == 3'd0);
  assign fine = (mode == 3'd1);
  assign tracking = mode[1];
  assign check = mode[2];
  assign odd = count[0];

  // A tracking window that kept its half sums runs seven cycles longer, to
  // square the peak lane's two halves after the lanes.
  assign unload_last = halves & tracking;
  assign unload_read = (state == UNLOAD) & odd & (count <= 10'(LAST_FEED));
  assign unload_write = (state == UNLOAD) & ~odd & (count >= 10'd4) & (count <= 10'(LAST_CYCLE - 1));
  assign unload_compare = (state == UNLOAD) & odd & (count >= 10'd5) & (count <= 10'(LAST_CYCLE)) & (coarse | tracking);
  assign unload_end = (state == UNLOAD) & (count == (unload_last ? 10'(HALF_END) : 10'(LAST_CYCLE)));

  assign scan_read = (state == SCAN) & (count <= 10'd511);
  assign scan_value = (state == SCAN) & (count >= 10'd3) & (count <= 10'd514);
  assign scan_compare = (state == SCAN) & (count >= 10'd4);
  assign scan_end = (state == SCAN) & (count == 10'(SCAN_END));

  assign clear_write = (state == CLEAR) & (count <= 10'd511);
  assign clear_end = (state == CLEAR) & (count == 10'(CLEAR_END));

  // Sequence the jobs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      count <= 10'd0;
    end else if (abort && state == UNLOAD) begin
      state <= IDLE;
      count <= 10'd0;
    end else if (start_clear) begin
      state <= CLEAR;
      count <= 10'd0;
    end else if (start_unload) begin
      state <= UNLOAD;
      count <= 10'd0;
    end else if (start_scan) begin
      state <= SCAN;
      count <= 10'd0;
    end else if (unload_end || scan_end || clear_end) begin
      state <= IDLE;
      count <= 10'd0;
    end else if (!idle) begin
      count <= count + 10'd1;
    end
  end

  // Hold requests until their job starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      scan_pending <= 1'b0;
      unload_pending <= 1'b0;
    end else begin
      if (clear_request) begin
        clear_pending <= 1'b1;
      end else if (start_clear) begin
        clear_pending <= 1'b0;
      end
      if (scan_request) begin
        scan_pending <= 1'b1;
      end else if (start_scan) begin
        scan_pending <= 1'b0;
      end
      if (abort) begin
        unload_pending <= 1'b0;
      end else if (generation_done) begin
        unload_pending <= 1'b1;
      end else if (start_unload) begin
        unload_pending <= 1'b0;
      end
    end
  end

  // Report the clear until it has written the last entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
    end else if (clear_request) begin
      clear_busy <= 1'b1;
    end else if (clear_end && !clear_pending) begin
      clear_busy <= 1'b0;
    end
  end

  // Pulse the results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_valid <= 1'b0;
      avg_valid <= 1'b0;
      peak_valid <= 1'b0;
      scan_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      gen_valid <= unload_end & coarse & ~abort;
      avg_valid <= unload_end & fine & ~abort;
      peak_valid <= unload_end & tracking & ~abort;
      scan_valid <= scan_end;
      check_valid <= unload_end & check & ~abort;
    end
  end

  assign busy = ~idle | clear_pending | scan_pending | unload_pending | shift
              | gen_valid | avg_valid | peak_valid | scan_valid | check_valid;

  // Rotate the capture ring towards lane 0 after each lane's second pass
  // Two rotations past the last lane leave each lane's result in lane
  // LANES-2 when its average is compared. The shift is decided a cycle
  // ahead, so that its register drives all lanes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 1'b0;
    end else begin
      shift <= (state == UNLOAD) & ~odd & (count <= 10'(LAST_FEED + 1)) & ~abort;
    end
  end

  // Square the lane results, in-phase first
  // The half sums follow the lanes: the peak lane's first half and then its
  // second half, each in-phase first.
  ctr_clock_gate u_square_gate (
    .clk         (clk),
    .enable      ((state == UNLOAD) & (count <= (unload_last ? 10'(HALF_END - 1) : 10'(LAST_FEED + 2)))),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  assign half_feed = unload_last & (count >= 10'(HALF_FEED));

  always_comb begin
    case (count[1:0])
      2'(HALF_FEED): value_in = chosen_i;
      2'(HALF_FEED + 1): value_in = half_q;
      2'(HALF_FEED + 2): value_in = second_i;
      default: value_in = second_q;
    endcase
    if (!half_feed) begin
      value_in = odd ? head_q : head_i;
    end
  end

  ctr_squarer u_squarer (
    .clk    (square_clk),
    .rst_n  (rst_n),
    .second (odd),
    .value  (value_in),
    .power  (power)
  );

  // Take the half sums of the peak lane when it is one of the central three
  assign best_central = (best_lane >= 6'(CENTRE - 1)) & (best_lane <= 6'(CENTRE + 1));

  always_comb begin
    if (best_lane == 6'(CENTRE - 1)) begin
      chosen_i = low_i;
      chosen_q = low_q;
    end else if (best_lane == 6'(CENTRE)) begin
      chosen_i = middle_i;
      chosen_q = middle_q;
    end else begin
      chosen_i = high_i;
      chosen_q = high_q;
    end
  end

  ctr_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (unload_last & (state == UNLOAD) & (count == 10'(HALF_FEED))),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_i <= '0;
      half_q <= '0;
      second_i <= '0;
      second_q <= '0;
    end else begin
      half_i <= chosen_i;
      half_q <= chosen_q;
      second_i <= best_ai - chosen_i;
      second_q <= best_aq - chosen_q;
    end
  end

  // Compare the powers of the two halves
  // The first half's power waits in a register for the second's, and each
  // compare against four times the other takes a cycle of its own.
  ctr_clock_gate u_balance_gate (
    .clk         (clk),
    .enable      (unload_last & (state == UNLOAD) & ((count == 10'(HALF_FIRST)) | (count == 10'(HALF_END)))),
    .test_enable (scan_en),
    .gated_clk   (balance_clk)
  );

  always_ff @(posedge balance_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_before <= '0;
      balance_late <= 1'b0;
      balance_early <= 1'b0;
    end else if (count == 10'(HALF_FIRST)) begin
      power_before <= power;
    end else begin
      balance_late <= {2'd0, power_before} > {power, 2'd0};
      balance_early <= {2'd0, power} > {power_before, 2'd0};
    end
  end

  // Find the first address of the generation
  // Tracking keeps its averages by position relative to the window origin,
  // and reads each one D places on.
  assign delta_used = (generation_mode == 3'd2) ? {{14{generation_delta[1]}}, generation_delta} : 16'd0;
  assign write_base = (generation_mode == 3'd0) ? generation_base : generation_base - frame_ref;
  assign read_base = write_base + delta_used;

  // Wrap coarse positions at two frames of samples
  always_comb begin
    case (pn)
      2'd1: double_frame = 14'd8750;
      2'd2: double_frame = 14'd9450;
      default: double_frame = 14'd8400;
    endcase
  end

  assign write_step = (coarse && write_position[13:0] == double_frame - 14'd1) ? 16'd0 : write_position + 16'd1;

  assign position_load = start_unload | unload_read | unload_write;

  ctr_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_load),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 3'd0;
      halves <= 1'b0;
      pn <= 2'd0;
      read_position <= 16'd0;
      write_position <= 16'd0;
    end else if (start_unload) begin
      mode <= generation_mode;
      halves <= generation_halves;
      pn <= generation_pn;
      read_position <= read_base;
      write_position <= write_base;
    end else begin
      if (unload_read) begin
        read_position <= read_position + 16'd1;
      end
      if (unload_write) begin
        write_position <= write_step;
      end
    end
  end

  // Decide which lanes touch the SRAM
  // A fine window outside positions 0 to 511 is dropped, the first
  // tracking frame writes its power without reading, and a repeat check
  // window leaves the SRAM alone.
  always_comb begin
    case (mode)
      3'd1: begin
        read_ok = (read_position[15:9] == 7'd0);
        write_ok = (write_position[15:9] == 7'd0);
      end
      3'd2: begin
        read_ok = 1'b1;
        write_ok = 1'b1;
      end
      3'd3: begin
        read_ok = 1'b0;
        write_ok = 1'b1;
      end
      default: begin
        read_ok = 1'b0;
        write_ok = 1'b0;
      end
    endcase
  end

  // Issue the SRAM commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_command <= 1'b0;
      write_command <= 1'b0;
    end else begin
      read_command <= (unload_read & read_ok & ~abort) | scan_read;
      write_command <= (unload_write & write_ok & ~abort) | clear_write;
    end
  end

  assign address_load = unload_read | unload_write | scan_read | clear_write;

  ctr_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (unload_read) begin
      address <= read_position[8:0];
    end else if (unload_write) begin
      address <= write_position[8:0];
    end else begin
      address <= count[8:0];
    end
  end

  ctr_sram_cp u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .read       (read_command),
    .write      (write_command),
    .address    (address),
    .write_data (value),
    .read_data  (stored)
  );

  // Average the power into the stored value
  // avg + rnd(P - avg, 2) equals (3 avg + P + 2 - [P < avg]) >> 2.
  assign below = (power < stored);
  assign weighted = {2'd0, stored} + {1'd0, stored, 1'b1} + {2'd0, power} + {33'd0, ~below};
  assign average = weighted[33:2];

  always_comb begin
    if (state == CLEAR) begin
      value_next = 32'd0;
    end else if (state == SCAN) begin
      value_next = stored;
    end else if (mode == 3'd1 || mode == 3'd2) begin
      value_next = average;
    end else begin
      value_next = power;
    end
  end

  assign value_position_next = (state == SCAN) ? 14'(count - 10'd3) : write_position[13:0];

  assign value_load = unload_write | scan_value | (clear_write & (count == 10'd0));

  ctr_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (value_load),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value <= value_next;
    value_position <= value_position_next;
  end

  // Keep each tracking lane's own power beside its average
  ctr_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (unload_write & (tracking | check)),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw <= power;
  end

  // Keep the first largest value, the powers around it and its lane result
  // In tracking the averaged peak is the lane with the largest average, and
  // the peak lane is the one with the largest own power beside it or on it.
  // A later lane that passes the averaged peak starts the choice again, so
  // the lane before it and the one before that are kept as they pass.
  assign compare = unload_compare | scan_compare;
  assign first_compare = (state == SCAN) ? (count == 10'd4) : (count == 10'd5);
  assign last_compare = (count == 10'(LAST_CYCLE));
  assign better = first_compare | (value > best_power);
  assign take_before = ~first_compare & (prev_raw >= raw);
  assign take_after = raw > best_raw;
  assign lane = 6'(count[9:1] - 9'd2);

  ctr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (compare & ~abort),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_power <= 32'd0;
      best_position <= 14'd0;
      best_raw <= 32'd0;
      best_prev <= 32'd0;
      best_next <= 32'd0;
      best_edge <= 1'b0;
      best_rel <= 10'd0;
      best_lane <= 6'd0;
      best_ai <= 20'd0;
      best_aq <= 20'd0;
      prev_raw <= 32'd0;
      before_raw <= 32'd0;
      prev_ai <= 20'd0;
      prev_aq <= 20'd0;
      need_next <= 1'b0;
      follow <= 1'b0;
    end else begin
      if (better) begin
        best_power <= value;
        best_position <= value_position;
      end
      if (state == UNLOAD && tracking) begin
        prev_raw <= raw;
        before_raw <= prev_raw;
        prev_ai <= tap_i;
        prev_aq <= tap_q;
        if (better && take_before) begin
          best_raw <= prev_raw;
          best_prev <= (count == 10'd7) ? 32'd0 : before_raw;
          best_next <= raw;
          need_next <= 1'b0;
          follow <= ~last_compare;
          best_edge <= (count == 10'd7);
          best_rel <= value_position[9:0] - 10'd1;
          best_lane <= lane - 6'd1;
          best_ai <= prev_ai;
          best_aq <= prev_aq;
        end else if (better) begin
          best_raw <= raw;
          best_prev <= first_compare ? 32'd0 : prev_raw;
          best_next <= 32'd0;
          need_next <= ~last_compare;
          follow <= ~last_compare;
          best_edge <= first_compare | last_compare;
          best_rel <= value_position[9:0];
          best_lane <= lane;
          best_ai <= tap_i;
          best_aq <= tap_q;
        end else if (follow && take_after) begin
          best_raw <= raw;
          best_prev <= prev_raw;
          best_next <= 32'd0;
          need_next <= ~last_compare;
          follow <= 1'b0;
          best_edge <= last_compare;
          best_rel <= value_position[9:0];
          best_lane <= lane;
          best_ai <= tap_i;
          best_aq <= tap_q;
        end else if (need_next) begin
          best_next <= raw;
          need_next <= 1'b0;
          follow <= 1'b0;
        end else begin
          follow <= 1'b0;
        end
      end
    end
  end

  // Sum each pair of adjacent lanes in a repeat check window
  // The sum and the stronger lane are formed as the second lane of the pair
  // is written, and compared with the best pair in the next cycle. The first
  // pair wins a tie, and so does the first lane of a pair.
  ctr_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (unload_write & check),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum <= '0;
      pair_pos <= '0;
      pair_valid <= 1'b0;
    end else begin
      pair_sum <= {1'b0, raw} + {1'b0, power};
      pair_pos <= (raw >= power) ? {{2{value_position[13]}}, value_position} : write_position;
      pair_valid <= count != 10'd4;
    end
  end

  assign pair_better = (count == 10'd7) | (pair_sum > check_sum);

  ctr_clock_gate u_check_gate (
    .clk         (clk),
    .enable      ((state == UNLOAD) & check & odd & pair_valid & (count >= 10'd7) & (count <= 10'(LAST_CYCLE)) & ~abort),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_sum <= '0;
      check_pos <= '0;
    end else if (pair_better) begin
      check_sum <= pair_sum;
      check_pos <= pair_pos;
    end
  end

  // The peak lane lies on the averaged peak or beside it
  a_peak_beside : assert property (@(posedge clk) disable iff (!rst_n)
                                   peak_valid |-> (best_rel == best_position[9:0]) || (best_rel == best_position[9:0] + 10'd1)
                                                  || (best_rel == best_position[9:0] - 10'd1));

  a_request_overrun : assert property (@(posedge clk) disable iff (!rst_n) generation_done |-> !unload_pending && state != UNLOAD);

endmodule
