// Phase tracker testbench
`timescale 1ns/1ps
module tb_ctr_track;

  localparam int MAX_EVENTS = 1 << 17;
  localparam int MAX_BEATS = 1 << 16;
  localparam int RELEASE = 10;

  localparam logic [3:0] KIND_SYMBOL = 4'd1;
  localparam logic [3:0] KIND_HEADER = 4'd2;
  localparam logic [3:0] KIND_RESTART = 4'd3;
  localparam logic [3:0] KIND_RESET = 4'd4;

  logic               clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               fsym_valid = 1'b0;
  logic signed [9:0]  fsym_i = '0;
  logic signed [9:0]  fsym_q = '0;
  logic        [12:0] fsym_index = '0;
  logic               fsym_header = 1'b0;
  logic               fsym_frame_start = 1'b0;
  logic               fsym_tracking = 1'b0;
  logic        [1:0]  fsym_pn = '0;
  logic               hdr_valid = 1'b0;
  logic        [15:0] hdr_phase = '0;
  logic signed [20:0] hdr_slope = '0;
  logic               hdr_send = 1'b0;
  logic               track_restart = 1'b0;
  logic        [15:0] frames_sent;
  logic               marker_error;
  logic               east_valid;
  logic signed [9:0]  east_i;
  logic signed [9:0]  east_q;
  logic               east_frame_start;
  logic               east_header;
  logic        [1:0]  east_pn;

  logic [71:0] events [MAX_EVENTS];
  logic [55:0] expected [MAX_BEATS];
  logic [31:0] meta [4];
  string       folder;
  int          event_count;
  int          beat_count;
  int          frames_expected;
  int          end_cycle;
  int          cycle = 0;
  int          next_event = 0;
  int          next_beat = 0;
  int          errors = 0;
  int          release_cycle = RELEASE;
  int          frames_seen = 0;

  always #4.1665 clk = ~clk;

  ctr_track dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .fsym_valid       (fsym_valid),
    .fsym_i           (fsym_i),
    .fsym_q           (fsym_q),
    .fsym_index       (fsym_index),
    .fsym_header      (fsym_header),
    .fsym_frame_start (fsym_frame_start),
    .fsym_tracking    (fsym_tracking),
    .fsym_pn          (fsym_pn),
    .hdr_valid        (hdr_valid),
    .hdr_phase        (hdr_phase),
    .hdr_slope        (hdr_slope),
    .hdr_send         (hdr_send),
    .track_restart    (track_restart),
    .frames_sent      (frames_sent),
    .marker_error     (marker_error),
    .east_valid       (east_valid),
    .east_i           (east_i),
    .east_q           (east_q),
    .east_frame_start (east_frame_start),
    .east_header      (east_header),
    .east_pn          (east_pn)
  );

  // Assert the reset with an edge, then load the case
  initial begin
    #1 rst_n = 1'b0;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "give the case folder with +case=FOLDER");
    end
    $readmemh({folder, "/meta.hex"}, meta);
    event_count = int'(meta[0]);
    beat_count = int'(meta[1]);
    frames_expected = int'(meta[2]);
    end_cycle = int'(meta[3]);
    if (event_count > MAX_EVENTS || beat_count > MAX_BEATS) begin
      $fatal(1, "case too large: %0d events, %0d beats", event_count, beat_count);
    end
    $readmemh({folder, "/events.hex"}, events, 0, event_count - 1);
    if (beat_count > 0) begin
      $readmemh({folder, "/expected.hex"}, expected, 0, beat_count - 1);
    end
    $display("case %s: %0d events, %0d beats, %0d frames, %0d cycles", folder, event_count, beat_count, frames_expected, end_cycle);
  end

  // Compare one east beat with the next expected one
  task automatic check_beat(input int at);
    logic [55:0] word;
    if (next_beat >= beat_count) begin
      $error("cycle %0d: unexpected beat (%0d, %0d)", at, east_i, east_q);
      errors++;
      return;
    end
    word = expected[next_beat];
    if (int'(word[55:32]) != at || east_frame_start !== word[31] || east_header !== word[30] || east_pn !== word[29:28] || east_i !== word[19:10] || east_q !== word[9:0]) begin
      if (errors < 20) begin
        $error("beat %0d at cycle %0d: got start %b header %b pn %0d (%0d, %0d), expected cycle %0d start %b header %b pn %0d (%0d, %0d)", next_beat, at, east_frame_start, east_header, east_pn, east_i, east_q, int'(word[55:32]), word[31], word[30], word[29:28], $signed(word[19:10]), $signed(word[9:0]));
      end
      errors++;
    end
    if (east_frame_start === 1'b1) begin
      frames_seen++;
      $display("cycle %0d: frame %0d starts, pn %0d, beat %0d of %0d", at, frames_seen, east_pn, next_beat, beat_count);
    end
    next_beat++;
  endtask

  // Apply one event to the inputs of the coming cycle
  task automatic apply(input logic [71:0] word);
    logic [3:0]  kind;
    logic [43:0] payload;
    kind = word[47:44];
    payload = word[43:0];
    case (kind)
      KIND_SYMBOL: begin
        fsym_valid <= 1'b1;
        fsym_i <= payload[9:0];
        fsym_q <= payload[19:10];
        fsym_index <= payload[32:20];
        fsym_header <= payload[33];
        fsym_frame_start <= payload[34];
        fsym_tracking <= payload[35];
        fsym_pn <= payload[37:36];
      end
      KIND_HEADER: begin
        hdr_valid <= 1'b1;
        hdr_phase <= payload[15:0];
        hdr_slope <= payload[36:16];
        hdr_send <= payload[37];
      end
      KIND_RESTART: begin
        track_restart <= 1'b1;
        $display("cycle %0d: restart", cycle);
      end
      KIND_RESET: begin
        rst_n <= 1'b0;
        release_cycle = cycle + int'(payload[15:0]);
        $display("cycle %0d: core reset for %0d cycles", cycle, int'(payload[15:0]));
      end
      default: begin
        $fatal(1, "unknown event kind %0d", kind);
      end
    endcase
  endtask

  // Check the cycle that has just ended, then drive the next one
  always @(posedge clk) begin
    if (cycle > RELEASE && rst_n === 1'b1) begin
      if ($isunknown({east_valid, east_frame_start, east_header, east_pn, east_i, east_q, frames_sent, marker_error})) begin
        $error("cycle %0d: unknown output after reset", cycle - 1);
        errors++;
      end
    end
    if (east_valid === 1'b1) begin
      check_beat(cycle - 1);
    end else if (next_beat < beat_count && int'(expected[next_beat][55:32]) == cycle - 1) begin
      $error("cycle %0d: expected beat %0d missing", cycle - 1, next_beat);
      errors++;
      next_beat++;
    end

    fsym_valid <= 1'b0;
    hdr_valid <= 1'b0;
    track_restart <= 1'b0;
    if (cycle == release_cycle) begin
      rst_n <= 1'b1;
    end
    while (next_event < event_count && int'(events[next_event][71:48]) == cycle) begin
      apply(events[next_event]);
      next_event++;
    end
    if (next_event < event_count && int'(events[next_event][71:48]) < cycle) begin
      $fatal(1, "event %0d for cycle %0d is out of order", next_event, int'(events[next_event][71:48]));
    end

    if (cycle == end_cycle) begin
      if (next_beat != beat_count) begin
        $error("%0d of %0d beats seen", next_beat, beat_count);
        errors++;
      end
      if (frames_sent !== 16'(frames_expected)) begin
        $error("frames_sent %0d, expected %0d", frames_sent, frames_expected);
        errors++;
      end
      if (marker_error !== 1'b0) begin
        $error("marker_error set");
        errors++;
      end
      if (errors != 0) begin
        $fatal(1, "FAIL %s: %0d errors", folder, errors);
      end
      $display("PASS %s: %0d beats, %0d frames sent", folder, beat_count, frames_expected);
      $finish;
    end
    cycle++;
  end

endmodule
