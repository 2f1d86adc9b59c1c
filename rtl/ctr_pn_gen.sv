// Header chip generator and lane 0 window control
module ctr_pn_gen #(
  parameter int CENTRE = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sample,
  input  logic       abort,
  input  logic       start,
  input  logic [1:0] pn,
  output logic       active,
  output logic       first,
  output logic       last,
  output logic       chip,
  output logic       half,
  output logic       running
);

  // One register serves the three generators: PN420 uses bits 7:0, PN945
  // bits 8:0 and PN595 all ten, and the bits above a mode's length are unused.
  logic [9:0]  sequence_q;
  logic [10:0] count_q;
  logic [1:0]  mode_q;

  logic [9:0]  sequence_now;
  logic [10:0] index_now;
  logic [1:0]  mode_now;
  logic        active_now;
  logic        last_now;
  logic        half_now;
  logic        chip_now;
  logic        feedback;
  logic [10:0] window_end;
  logic [10:0] half_end;

  // Restart at a window start, else continue
  assign sequence_now = start ? 10'h3FF : sequence_q;
  assign index_now = start ? 11'd0 : count_q;
  assign mode_now = start ? pn : mode_q;
  assign active_now = start | running;

  // Select the mode's output bit, feedback and window length
  always_comb begin
    case (mode_now)
      2'd1: begin
        chip_now = sequence_now[9];
        feedback = sequence_now[9] ^ sequence_now[2];
        window_end = 11'd1189;
        half_end = 11'(593 + CENTRE);
      end
      2'd2: begin
        chip_now = sequence_now[8];
        feedback = sequence_now[8] ^ sequence_now[3];
        window_end = 11'd1889;
        half_end = 11'(943 + CENTRE);
      end
      default: begin
        chip_now = sequence_now[7];
        feedback = sequence_now[7] ^ sequence_now[5] ^ sequence_now[4] ^ sequence_now[0];
        window_end = 11'd839;
        half_end = 11'(418 + CENTRE);
      end
    endcase
  end

  assign last_now = active_now & (index_now == window_end);

  // Mark the sample at which lane CENTRE-1 takes the last of its first H samples
  // The lane runs CENTRE-1 samples behind lane 0, so the strobe goes to it
  // directly instead of through the lanes before it, and two more registers
  // carry it on to lanes CENTRE and CENTRE+1.
  assign half_now = active_now & (index_now == half_end);

  // Advance once per sample, stepping the sequence after every second sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
      chip <= 1'b0;
      half <= 1'b0;
      running <= 1'b0;
      sequence_q <= 10'h3FF;
      count_q <= 11'd0;
      mode_q <= 2'd0;
    end else if (abort) begin
      active <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
      chip <= 1'b0;
      half <= 1'b0;
      running <= 1'b0;
    end else if (sample) begin
      active <= active_now;
      first <= start;
      last <= last_now;
      chip <= active_now & chip_now;
      half <= half_now;
      running <= active_now & ~last_now;
      count_q <= index_now + 11'd1;
      mode_q <= mode_now;
      if (index_now[0]) begin
        sequence_q <= {sequence_now[8:0], feedback};
      end else begin
        sequence_q <= sequence_now;
      end
    end
  end

endmodule
