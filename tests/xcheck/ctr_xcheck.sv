// Unknown-value checks at the block's control outputs
`timescale 1ns/1ps
module ctr_xcheck (
  input logic        clk,
  input logic        rst_n,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        sym_valid,
  input logic [9:0]  sym_i,
  input logic [9:0]  sym_q,
  input logic        sym_frame_start,
  input logic        sym_header,
  input logic [1:0]  sym_pn,
  input logic        ring_out_valid,
  input logic [47:0] ring_out_data
);

  localparam int WORDS = 512;
  localparam int MAX_REPORTS = 10;

  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  int errors = 0;
  longint core_cycles = 0;
  longint symbols = 0;
  longint ring_cycles = 0;
  longint responses = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $error("xcheck: %s at %0.1f ns", message, $realtime);
    end
  endfunction

  // Count the unknown words of each SRAM model
  function automatic void count_unknown_words(string when);
    int cp;
    int fb0;
    int fb1;
    int fb2;
    int fb3;

    cp = 0;
    fb0 = 0;
    fb1 = 0;
    fb2 = 0;
    fb3 = 0;
    for (int address = 0; address < WORDS; address++) begin
      cp += $isunknown(u_corr.u_power.u_sram.u_cp.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      fb0 += $isunknown(u_track.u_sram.u_fb0.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      fb1 += $isunknown(u_track.u_sram.u_fb1.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      fb2 += $isunknown(u_track.u_sram.u_fb2.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      fb3 += $isunknown(u_track.u_sram.u_fb3.i_SRAM_1P_behavioral_bm_bist.memory[address]);
    end
    $display("xcheck: unknown SRAM words %s: u_cp %0d, u_fb0 %0d, u_fb1 %0d, u_fb2 %0d, u_fb3 %0d of %0d each",
             when, cp, fb0, fb1, fb2, fb3, WORDS);
    if (when == "at start" && (cp + fb0 + fb1 + fb2 + fb3) != 5 * WORDS) begin
      report("an SRAM model does not start unknown, so the run proves nothing");
    end
  endfunction

  // Prove that every SRAM model starts unknown
  initial begin
    #0.5;
    count_unknown_words("at start");
  end

  // Arm each domain's checks when its reset first ends
  always @(negedge rst_n) core_reset_seen = 1'b1;
  always @(negedge ring_rst_n) ring_reset_seen = 1'b1;

  always @(posedge rst_n) begin
    if (core_reset_seen && !core_armed) begin
      core_armed = 1'b1;
      $display("xcheck: core checks armed at %0.1f ns", $realtime);
    end
  end

  always @(posedge ring_rst_n) begin
    if (ring_reset_seen && !ring_armed) begin
      ring_armed = 1'b1;
      $display("xcheck: ring checks armed at %0.1f ns", $realtime);
    end
  end

  // Check the control outputs on every change
  always @(core_armed or sym_valid or sym_frame_start or sym_header or sym_pn) begin
    if (core_armed && $isunknown({sym_valid, sym_frame_start, sym_header, sym_pn})) begin
      report($sformatf("sym_valid %b, sym_frame_start %b, sym_header %b, sym_pn %b", sym_valid,
                       sym_frame_start, sym_header, sym_pn));
    end
  end

  always @(ring_armed or ring_out_valid) begin
    if (ring_armed && $isunknown(ring_out_valid)) begin
      report("ring_out_valid unknown");
    end
  end

  // Check the symbol and the ring frame in the middle of each cycle
  always @(negedge clk) begin
    if (core_armed) begin
      core_cycles++;
      if (sym_valid === 1'b1) begin
        symbols++;
        if ($isunknown({sym_i, sym_q})) begin
          report($sformatf("sym_i %b, sym_q %b with sym_valid", sym_i, sym_q));
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_cycles++;
      if (ring_out_valid === 1'b1) begin
        responses += ring_out_data[47:46] == 2'd3;
        if ($isunknown(ring_out_data)) begin
          report($sformatf("ring_out_data op %b, hop %b, addr %b, data %b with ring_out_valid",
                           ring_out_data[47:46], ring_out_data[45:40], ring_out_data[39:32],
                           ring_out_data[31:0]));
        end
      end
    end
  end

  final begin
    count_unknown_words("at the end");
    $display("xcheck: %0d clk cycles and %0d symbols, %0d ring_clk cycles and %0d responses checked",
             core_cycles, symbols, ring_cycles, responses);
    if (errors == 0 && core_armed && ring_armed) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL (%0d unknown values%s)", errors,
               core_armed && ring_armed ? "" : ", a reset never ended");
    end
  end

endmodule

bind ctr_top ctr_xcheck u_xcheck (.*);
