// Header correlator
module ctr_corr #(
  parameter int LANES = 32,
  parameter int BANK_LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        nco_valid,
  input  logic [11:0] nco_i,
  input  logic [11:0] nco_q,
  input  logic [15:0] smp_count,
  input  logic        win_start,
  input  logic [2:0]  win_mode,
  input  logic        win_halves,
  input  logic [1:0]  win_pn,
  input  logic [13:0] win_pos,
  input  logic [15:0] win_origin,
  input  logic [1:0]  win_delta,
  input  logic [15:0] frame_ref,
  input  logic        corr_clear,
  input  logic        scan_start,
  input  logic        lanes_abort,
  output logic        gen_valid,
  output logic [31:0] gen_power,
  output logic [13:0] gen_pos,
  output logic        avg_valid,
  output logic        scan_valid,
  output logic [8:0]  scan_pos,
  output logic [31:0] scan_power,
  output logic        peak_valid,
  output logic [9:0]  peak_rel,
  output logic        peak_central,
  output logic [31:0] peak_power,
  output logic [31:0] peak_raw,
  output logic [31:0] peak_prev,
  output logic [31:0] peak_next,
  output logic        peak_edge,
  output logic [19:0] peak_ai,
  output logic [19:0] peak_aq,
  output logic [19:0] half_ai,
  output logic [19:0] half_aq,
  output logic [19:0] second_ai,
  output logic [19:0] second_aq,
  output logic        balance_late,
  output logic        balance_early,
  output logic        check_valid,
  output logic [32:0] check_sum,
  output logic [15:0] check_pos,
  output logic        clear_busy
);

  logic unit_clk;
  logic input_clk;
  logic chain_clk;
  logic record_clk;
  logic generation_clk;

  logic        unit_enable;
  logic        generation_busy;
  logic        power_busy;
  logic        sample;
  logic        first_pass;
  logic        second_pass;
  logic        third_pass;
  logic        chain_step;
  logic        running;
  logic        generation_done;
  logic        shift;

  logic signed [12:0] rounded_i;
  logic signed [12:0] rounded_q;
  logic signed [8:0]  scaled_i;
  logic signed [8:0]  scaled_q;
  logic signed [7:0]  corr_i;
  logic signed [7:0]  corr_q;
  logic [8:0]         term;
  logic [8:0]         difference;

  localparam int BANKS = (LANES + BANK_LANES - 1) / BANK_LANES;
  localparam int CENTRE = LANES / 2;

  logic [LANES:0]   active;
  logic [LANES:0]   first;
  logic [LANES:0]   last;
  logic [LANES:0]   chip;
  logic [19:0]      result_i [LANES+1];
  logic [19:0]      result_q [LANES+1];
  logic [19:0]      half_i [LANES];
  logic [19:0]      half_q [LANES];
  logic [2:0]       half;

  logic [15:0] origin_used;
  logic [15:0] base_next;
  logic [2:0]  start_mode;
  logic        start_halves;
  logic [1:0]  start_pn;
  logic [15:0] start_base;
  logic [1:0]  start_delta;
  logic [2:0]  generation_mode;
  logic        generation_halves;
  logic [1:0]  generation_pn;
  logic [15:0] generation_base;
  logic [1:0]  generation_delta;

  logic [31:0] best_power;
  logic [13:0] best_position;

  // Stop the unit clock while no window runs and the power stage rests
  assign generation_busy = running | (|active);
  assign unit_enable = (nco_valid & (win_start | generation_busy)) | first_pass | second_pass | third_pass
                     | lanes_abort | corr_clear | scan_start | power_busy;

  ctr_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Take a sample while some lane needs it
  assign sample = nco_valid & (win_start | generation_busy) & ~lanes_abort;

  // Run each lane twice a sample, for A_I and then for A_Q
  // The passes come two and three cycles after the sample is taken, behind a
  // register stage that copies the broadcast into each bank of lanes.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pass <= 1'b0;
      second_pass <= 1'b0;
      third_pass <= 1'b0;
    end else begin
      first_pass <= sample;
      second_pass <= first_pass & ~lanes_abort;
      third_pass <= second_pass & ~lanes_abort;
    end
  end

  assign chain_step = third_pass & ~lanes_abort;

  // Round the sample to 8 bits
  assign rounded_i = 13'(signed'(nco_i)) + (nco_i[11] ? 13'sd7 : 13'sd8);
  assign rounded_q = 13'(signed'(nco_q)) + (nco_q[11] ? 13'sd7 : 13'sd8);
  assign scaled_i = rounded_i[12:4];
  assign scaled_q = rounded_q[12:4];
  assign corr_i = (scaled_i > 9'sd127) ? 8'sd127 : scaled_i[7:0];
  assign corr_q = (scaled_q > 9'sd127) ? 8'sd127 : scaled_q[7:0];

  ctr_clock_gate u_input_gate (
    .clk         (unit_clk),
    .enable      (sample | first_pass | lanes_abort),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // Broadcast cI + cQ for the first pass and cQ - cI for the second
  always_ff @(posedge input_clk) begin
    if (first_pass) begin
      term <= difference;
    end else begin
      term <= 9'(corr_i) + 9'(corr_q);
      difference <= 9'(corr_q) - 9'(corr_i);
    end
  end

  ctr_pn_gen #(
    .CENTRE (CENTRE)
  ) u_pn_gen (
    .clk     (input_clk),
    .rst_n   (rst_n),
    .sample  (sample),
    .abort   (lanes_abort),
    .start   (win_start),
    .pn      (win_pn),
    .active  (active[0]),
    .first   (first[0]),
    .last    (last[0]),
    .chip    (chip[0]),
    .half    (half[0]),
    .running (running)
  );

  // Keep the record of the generation that lane 0 runs
  // A coarse record keeps the sweep position of lane 0. The others keep its
  // sample count plus 258 less the tracking origin, so that the frame reference
  // taken at the unload gives the power SRAM address. A repeat check window
  // keeps the position itself, with no origin taken off.
  assign origin_used = win_mode[1] ? win_origin : 16'd0;
  assign base_next = (win_mode == 3'd0) ? {2'd0, win_pos} : smp_count + 16'd258 - origin_used;

  ctr_clock_gate u_record_gate (
    .clk         (unit_clk),
    .enable      (nco_valid & win_start & ~lanes_abort),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_mode <= 3'd0;
      start_halves <= 1'b0;
      start_pn <= 2'd0;
      start_base <= 16'd0;
      start_delta <= 2'd0;
    end else begin
      start_mode <= win_mode;
      start_halves <= win_halves;
      start_pn <= win_pn;
      start_base <= base_next;
      start_delta <= win_delta;
    end
  end

  // Hand the record on when lane 0 ends its window
  // In the coarse sweep lane 0 starts the next generation while the other lanes
  // still finish this one, so the unload works from this copy.
  ctr_clock_gate u_generation_gate (
    .clk         (unit_clk),
    .enable      (chain_step & last[0]),
    .test_enable (scan_en),
    .gated_clk   (generation_clk)
  );

  always_ff @(posedge generation_clk or negedge rst_n) begin
    if (!rst_n) begin
      generation_mode <= 3'd0;
      generation_halves <= 1'b0;
      generation_pn <= 2'd0;
      generation_base <= 16'd0;
      generation_delta <= 2'd0;
    end else begin
      generation_mode <= start_mode;
      generation_halves <= start_halves;
      generation_pn <= start_pn;
      generation_base <= start_base;
      generation_delta <= start_delta;
    end
  end

  // Carry the half strobe from lane CENTRE-1 to the next two lanes
  // It steps with the lane tokens, so each lane sees it at its own H-th sample.
  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      half[2:1] <= '0;
    end else if (lanes_abort) begin
      half[2:1] <= '0;
    end else begin
      half[2:1] <= half[1:0];
    end
  end

  // Copy the broadcast and the pass flags into each bank
  // Only a bank with a lane in its window takes the new term.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int LOW = b * BANK_LANES + 1;
    localparam int HIGH = (b + 1) * BANK_LANES < LANES ? (b + 1) * BANK_LANES : LANES;

    logic       bank_clk;
    logic       bank_busy;
    logic       first_copy;
    logic       second_copy;
    logic [8:0] term_copy;

    assign bank_busy = |active[HIGH:LOW];

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_copy <= 1'b0;
        second_copy <= 1'b0;
      end else begin
        first_copy <= first_pass & ~lanes_abort;
        second_copy <= second_pass & ~lanes_abort;
      end
    end

    ctr_clock_gate u_bank_gate (
      .clk         (unit_clk),
      .enable      ((first_pass | second_pass) & bank_busy),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      term_copy <= term;
    end
  end

  // Run the lanes, each one sample behind the one before
  // Token k enters lane k, and lane 0 passes the generator's tokens through.
  // The capture chain closes into a ring, so that after two more shifts lane
  // LANES-2 holds the result of the lane whose average is being compared.
  ctr_clock_gate u_chain_gate (
    .clk         (unit_clk),
    .enable      (chain_step | lanes_abort),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  assign result_i[LANES] = result_i[0];
  assign result_q[LANES] = result_q[0];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    ctr_corr_lane #(
      .INDEX (k),
      .HALF  (k >= CENTRE - 1 && k <= CENTRE + 1)
    ) u_lane (
      .clk       (unit_clk),
      .chain_clk (chain_clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .pass_i    (g_bank[k / BANK_LANES].first_copy),
      .pass_q    (g_bank[k / BANK_LANES].second_copy),
      .abort     (lanes_abort),
      .shift     (shift),
      .active_in (active[k]),
      .first_in  (first[k]),
      .last_in   (last[k]),
      .chip_in   (chip[k]),
      .half_in   (half[(k >= CENTRE - 1 && k <= CENTRE + 1) ? k - CENTRE + 1 : 0]),
      .halves    (start_halves),
      .active    (active[k+1]),
      .first     (first[k+1]),
      .last      (last[k+1]),
      .chip      (chip[k+1]),
      .term      (g_bank[k / BANK_LANES].term_copy),
      .chain_i   (result_i[k+1]),
      .chain_q   (result_q[k+1]),
      .result_i  (result_i[k]),
      .result_q  (result_q[k]),
      .half_i    (half_i[k]),
      .half_q    (half_q[k])
    );
  end

  assign generation_done = chain_step & last[LANES];

  // Square, average and search the lane results
  ctr_power_ctrl #(
    .LANES (LANES)
  ) u_power (
    .clk                 (unit_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .generation_done     (generation_done),
    .abort               (lanes_abort),
    .clear_request       (corr_clear),
    .scan_request        (scan_start),
    .generation_mode     (generation_mode),
    .generation_halves   (generation_halves),
    .generation_pn       (generation_pn),
    .generation_base     (generation_base),
    .generation_delta    (generation_delta),
    .frame_ref           (frame_ref),
    .head_i              (result_i[0]),
    .head_q              (result_q[0]),
    .tap_i               (result_i[LANES-2]),
    .tap_q               (result_q[LANES-2]),
    .low_i               (half_i[CENTRE-1]),
    .low_q               (half_q[CENTRE-1]),
    .middle_i            (half_i[CENTRE]),
    .middle_q            (half_q[CENTRE]),
    .high_i              (half_i[CENTRE+1]),
    .high_q              (half_q[CENTRE+1]),
    .shift               (shift),
    .busy                (power_busy),
    .gen_valid           (gen_valid),
    .avg_valid           (avg_valid),
    .scan_valid          (scan_valid),
    .peak_valid          (peak_valid),
    .clear_busy          (clear_busy),
    .best_power          (best_power),
    .best_position       (best_position),
    .best_raw            (peak_raw),
    .best_prev           (peak_prev),
    .best_next           (peak_next),
    .best_edge           (peak_edge),
    .best_rel            (peak_rel),
    .best_central        (peak_central),
    .best_ai             (peak_ai),
    .best_aq             (peak_aq),
    .half_i              (half_ai),
    .half_q              (half_aq),
    .second_i            (second_ai),
    .second_q            (second_aq),
    .balance_late        (balance_late),
    .balance_early       (balance_early),
    .check_valid         (check_valid),
    .check_sum           (check_sum),
    .check_pos           (check_pos)
  );

  // Share the search registers between the three reports
  assign gen_power = best_power;
  assign gen_pos = best_position;
  assign scan_power = best_power;
  assign scan_pos = best_position[8:0];
  assign peak_power = best_power;

  a_lane_count : assert property (@(posedge clk) LANES >= 24 && LANES <= 48);
  // Check that each sample's two passes end before the next sample is taken
  a_sample_spacing : assert property (@(posedge clk) disable iff (!rst_n)
                                      nco_valid |-> !$past(nco_valid, 1) && !$past(nco_valid, 2)
                                                    && !$past(nco_valid, 3));

endmodule
