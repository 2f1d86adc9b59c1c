// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam int MAX_CYCLES = 1 << 16;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic sym_valid;
  logic [9:0] sym_i;
  logic [9:0] sym_q;
  logic sym_frame_start;
  logic sym_header;
  logic [1:0] sym_pn;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ctr_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .sym_valid       (sym_valid),
    .sym_i           (sym_i),
    .sym_q           (sym_q),
    .sym_frame_start (sym_frame_start),
    .sym_header      (sym_header),
    .sym_pn          (sym_pn),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  logic [7:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  string response_file;
  int cycles;
  int response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan shift: give +stimulus=FILE +response=FILE +cycles=N");
      $display("SCAN SHIFT ERROR");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan shift: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
      $display("SCAN SHIFT ERROR");
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("scan shift: cannot write %s", response_file);
      $display("SCAN SHIFT ERROR");
      $finish;
    end

    // Shift with both functional clocks stopped
    // Each input is set half a period ahead of the rising scan_clk edge that
    // takes it, and scan_out is recorded a quarter period after that edge.
    $display("scan shift: test_mode 1, scan_en 1, %0d scan_clk cycles", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 4.0);
      $fdisplay(response, "%b", scan_out);
      #(SCAN_PERIOD_NS / 4.0);
      scan_clk = 1'b0;
      if ((cycle + 1) % 500 == 0) begin
        $display("scan shift: %0d of %0d cycles", cycle + 1, cycles);
      end
    end
    $fclose(response);
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
