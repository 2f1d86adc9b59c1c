// Lane result squarer
module ctr_squarer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        second,
  input  logic [19:0] value,
  output logic [31:0] power
);

  logic        negative;
  logic [19:0] folded;
  logic [19:0] rounded;
  logic [15:0] magnitude;
  logic        second_1;
  logic        second_2;
  logic [31:0] square;

  // Round to 16 bits and fold the sign
  // |rnd(x, 4)| is (|x| + 8) >> 4, and for negative x that is (~x + 9) >> 4.
  assign negative = value[19];
  assign folded = value ^ {20{negative}};
  assign rounded = folded + (negative ? 20'd9 : 20'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_1 <= 1'b0;
      second_2 <= 1'b0;
    end else begin
      second_1 <= second;
      second_2 <= second_1;
    end
  end

  always_ff @(posedge clk) begin
    magnitude <= rounded[19:4];
  end

  // Square in a stage of its own
  always_ff @(posedge clk) begin
    square <= magnitude * magnitude;
  end

  // Add the in-phase square on the quadrature pass
  always_ff @(posedge clk) begin
    if (second_2) begin
      power <= square + power;
    end else begin
      power <= square;
    end
  end

endmodule
