// Sine and cosine table testbench
`timescale 1ns/1ps
module tb_ctr_sincos;

  logic        [31:0] phase = '0;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;

  logic [23:0] expected [1024];
  string       folder;
  int          errors = 0;
  int          checked = 0;

  ctr_sincos dut (
    .phase  (phase),
    .sine   (sine),
    .cosine (cosine)
  );

  // Check one phase against the entry that it rounds to
  task automatic check(input logic [31:0] value, input int index);
    phase = value;
    #1;
    if ({sine, cosine} !== expected[index % 1024]) begin
      $error("phase %h: got (%0d, %0d), expected entry %0d (%0d, %0d)", value, sine, cosine, index % 1024, signed'(expected[index % 1024][23:12]), signed'(expected[index % 1024][11:0]));
      errors++;
    end
    checked++;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    $readmemh({folder, "/sincos_expected.hex"}, expected);
    if ($isunknown(expected[1023])) begin
      $fatal(1, "no usable table in %s", folder);
    end

    // Walk every step, including both edges of its rounding interval
    for (int index = 0; index < 1024; index++) begin
      automatic logic [31:0] centre = 32'(index) << 22;
      check(centre, index);
      check(centre - 32'h0020_0000, index);
      check(centre + 32'h001F_FFFF, index);
      check(centre + 32'h0020_0000, index + 1);
      check(centre + ($urandom() & 32'h001F_FFFF), index);
      check(centre - ($urandom() & 32'h001F_FFFF), index);
    end

    if (errors == 0) begin
      $display("tb_ctr_sincos: PASS, %0d phases checked", checked);
    end else begin
      $display("tb_ctr_sincos: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
