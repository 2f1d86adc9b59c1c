// Activity window for the power runs
`timescale 1ns/1ps
module ctr_power_window;
  real from_ns;
  real to_ns;
  string file_name;

  // Dump the block's nets and cell pins between the two marks
  // The bench prints its marks to 0.1 ns, so the window closes 50 ps after
  // the printed end, which is after the mark and before the next core clock
  // edge. The run stops 1 ps later, so nothing after the window is dumped.
  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns)
        && $value$plusargs("window_to_ns=%f", to_ns)
        && $value$plusargs("window_vcd=%s", file_name)) begin
      $dumpfile(file_name);
      #(from_ns);
      $dumpvars(2, ctr_tb.dut);
      #(to_ns + 0.05 - from_ns);
      $dumpall;
      #0.001;
      $display("window closed at %0.3f ns", $realtime);
      $finish;
    end
  end
endmodule
