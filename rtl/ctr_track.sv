// Phase tracker and east port
module ctr_track (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic               fsym_valid,
  input  logic signed [9:0]  fsym_i,
  input  logic signed [9:0]  fsym_q,
  input  logic        [12:0] fsym_index,
  input  logic               fsym_header,
  input  logic               fsym_frame_start,
  input  logic               fsym_tracking,
  input  logic        [1:0]  fsym_pn,
  input  logic               hdr_valid,
  input  logic        [15:0] hdr_phase,
  input  logic signed [20:0] hdr_slope,
  input  logic               hdr_send,
  input  logic               track_restart,
  output logic        [15:0] frames_sent,
  output logic               marker_error,
  output logic               east_valid,
  output logic signed [9:0]  east_i,
  output logic signed [9:0]  east_q,
  output logic               east_frame_start,
  output logic               east_header,
  output logic        [1:0]  east_pn
);

  localparam logic [1:0] PN595 = 2'd1;
  localparam logic [1:0] PN945 = 2'd2;

  // Cycles from a buffer read request to east_valid
  localparam int EAST_LATENCY = 7;

  // Cycles from track_restart to the flush, so that it meets the symbols where the restart fell
  localparam logic [3:0] RESTART_DELAY = 4'd9;

  // Clocks
  logic unit_enable;
  logic unit_clk;
  logic write_clk;
  logic slot0_clk;
  logic slot1_clk;
  logic newest_clk;
  logic waiting_clk;
  logic reader_clk;
  logic frame_clk;
  logic slope_clk;
  logic offset_clk;
  logic phase_clk;
  logic index_clk;
  logic operand_clk;
  logic product_clk;
  logic sum_clk;
  logic east_clk;
  logic status_clk;

  // Pipeline valids
  logic read_valid;
  logic answer_valid;
  logic capture_valid;
  logic index_valid;
  logic operand_valid;
  logic product_valid;
  logic sum_valid;

  // Buffer writer
  logic [10:0] write_word;
  logic [1:0]  write_slot;
  logic [20:0] slot0_symbol;
  logic [20:0] slot1_symbol;
  logic        slot0_start;
  logic        slot1_start;
  logic [20:0] incoming;
  logic        write_enable;
  logic [63:0] write_data;

  // Frame queue
  logic        push;
  logic        move;
  logic        flush;
  logic [3:0]  restart_count;
  logic        newest_valid;
  logic        newest_header;
  logic [10:0] newest_word;
  logic [1:0]  newest_slot;
  logic [1:0]  newest_pn;
  logic [15:0] newest_theta;
  logic        waiting_valid;
  logic [10:0] waiting_word;
  logic [1:0]  waiting_slot;
  logic [1:0]  waiting_pn;
  logic [15:0] waiting_theta;
  logic [10:0] waiting_target_word;
  logic [1:0]  waiting_target_slot;

  // Read start
  logic [10:0] delay_word;
  logic [1:0]  delay_slot;
  logic [2:0]  slot_sum;
  logic        slot_carry;
  logic [10:0] target_word;
  logic [1:0]  target_slot;
  logic        start_match;
  logic        due;
  logic        start;

  // Reader
  logic        reader_active;
  logic [10:0] reader_word;
  logic [1:0]  reader_slot;
  logic [12:0] reader_index;
  logic [1:0]  reader_pn;
  logic [15:0] reader_theta;
  logic        read_now;
  logic [10:0] word_now;
  logic [1:0]  slot_now;
  logic [9:0]  header_length;
  logic [12:0] last_index;
  logic        header_next;
  logic        body_first_next;
  logic        last_next;
  logic [10:0] read_address;
  logic [1:0]  symbol_slot;
  logic        symbol_first;
  logic        symbol_header;
  logic        symbol_body_first;
  logic [63:0] read_data;
  logic        tag_first;
  logic        tag_header;
  logic [1:0]  tag_pn;

  // Phase
  logic               slope_load;
  logic               slope_ok;
  logic               offset_pending;
  logic signed [20:0] slope;
  logic signed [31:0] slope_wide;
  logic signed [29:0] offset;
  logic signed [29:0] offset_next;
  logic signed [29:0] term_top;
  logic signed [29:0] term_upper;
  logic signed [29:0] term_lower;
  logic signed [29:0] term_bottom;
  logic        [29:0] negate;
  logic               subtract;
  logic        [31:0] theta_wide;
  logic        [31:0] phase;
  logic        [31:0] phase_base;
  logic        [31:0] phase_step;
  logic        [31:0] phase_next;
  logic        [9:0]  table_index;
  logic signed [11:0] sine_next;
  logic signed [11:0] cosine_next;

  // Rotation
  logic        [20:0] selected;
  logic signed [9:0]  symbol_i;
  logic signed [9:0]  symbol_q;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;
  logic signed [20:0] product_ic;
  logic signed [20:0] product_qs;
  logic signed [20:0] product_qc;
  logic signed [20:0] product_is;
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;
  logic signed [21:0] biased_i;
  logic signed [21:0] biased_q;
  logic signed [10:0] rounded_i;
  logic signed [10:0] rounded_q;
  logic signed [9:0]  saturated_i;
  logic signed [9:0]  saturated_q;

  // Gate the unit, then each register bank
  assign unit_enable = fsym_valid | hdr_valid | track_restart | (restart_count != 4'd0) | offset_pending | read_valid | answer_valid | capture_valid | index_valid | operand_valid | product_valid | sum_valid | east_valid;

  ctr_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  ctr_clock_gate u_gate_write (
    .clk         (unit_clk),
    .enable      (fsym_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  ctr_clock_gate u_gate_slot0 (
    .clk         (unit_clk),
    .enable      (fsym_valid & (write_slot == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  ctr_clock_gate u_gate_slot1 (
    .clk         (unit_clk),
    .enable      (fsym_valid & (write_slot == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  ctr_clock_gate u_gate_newest (
    .clk         (unit_clk),
    .enable      (push | hdr_valid | flush),
    .test_enable (scan_en),
    .gated_clk   (newest_clk)
  );

  ctr_clock_gate u_gate_waiting (
    .clk         (unit_clk),
    .enable      (move | due | flush),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  ctr_clock_gate u_gate_reader (
    .clk         (unit_clk),
    .enable      (read_now),
    .test_enable (scan_en),
    .gated_clk   (reader_clk)
  );

  ctr_clock_gate u_gate_frame (
    .clk         (unit_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  ctr_clock_gate u_gate_slope (
    .clk         (unit_clk),
    .enable      (slope_load),
    .test_enable (scan_en),
    .gated_clk   (slope_clk)
  );

  ctr_clock_gate u_gate_offset (
    .clk         (unit_clk),
    .enable      (offset_pending),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  ctr_clock_gate u_gate_phase (
    .clk         (unit_clk),
    .enable      (answer_valid),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  ctr_clock_gate u_gate_index (
    .clk         (unit_clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  ctr_clock_gate u_gate_operand (
    .clk         (unit_clk),
    .enable      (index_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  ctr_clock_gate u_gate_product (
    .clk         (unit_clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  ctr_clock_gate u_gate_sum (
    .clk         (unit_clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  ctr_clock_gate u_gate_east (
    .clk         (unit_clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  ctr_clock_gate u_gate_status (
    .clk         (unit_clk),
    .enable      ((symbol_first & index_valid) | (tag_first & sum_valid)),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // Step the pipeline
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      answer_valid <= 1'b0;
      capture_valid <= 1'b0;
      index_valid <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      read_valid <= read_now;
      answer_valid <= read_valid;
      capture_valid <= answer_valid;
      index_valid <= capture_valid;
      operand_valid <= index_valid;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
      east_valid <= sum_valid;
    end
  end

  // Count symbols into the buffer
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_slot <= '0;
    end else if (write_slot == 2'd2) begin
      write_word <= write_word + 11'd1;
      write_slot <= 2'd0;
    end else begin
      write_slot <= write_slot + 2'd1;
    end
  end

  // Hold the first two symbols of a word
  assign incoming = {fsym_header, fsym_q, fsym_i};

  always_ff @(posedge slot0_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot0_start <= 1'b0;
    end else begin
      slot0_start <= fsym_frame_start;
    end
  end

  always_ff @(posedge slot0_clk) begin
    slot0_symbol <= incoming;
  end

  always_ff @(posedge slot1_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1_start <= 1'b0;
    end else begin
      slot1_start <= fsym_frame_start;
    end
  end

  always_ff @(posedge slot1_clk) begin
    slot1_symbol <= incoming;
  end

  // Write the word with its third symbol
  assign write_enable = fsym_valid & (write_slot == 2'd2);
  assign write_data = {slot0_start | slot1_start | fsym_frame_start, incoming, slot1_symbol, slot0_symbol};

  // Frame buffer
  ctr_sram_fb u_sram (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .write_enable  (write_enable),
    .write_address (write_word),
    .write_data    (write_data),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Delay the restart to the symbols it belongs to
  // track_restart comes 1 to 6 cycles after the input register took the last
  // sample before the restart, so 9 cycles later that sample's symbol has just
  // been written and the first symbol after the restart has not yet arrived.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_count <= '0;
    end else if (track_restart) begin
      restart_count <= RESTART_DELAY;
    end else if (restart_count != 4'd0) begin
      restart_count <= restart_count - 4'd1;
    end
  end

  assign flush = restart_count == 4'd1;

  // Queue each new frame, and keep the previous one if its header may be sent and the new frame starts in tracking
  assign push = fsym_valid & fsym_frame_start;
  assign move = push & newest_valid & newest_header & fsym_tracking;

  always_ff @(posedge newest_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
      newest_header <= 1'b0;
      newest_word <= '0;
      newest_slot <= '0;
      newest_pn <= '0;
    end else begin
      if (flush) begin
        newest_valid <= 1'b0;
      end else if (push) begin
        newest_valid <= 1'b1;
      end
      if (push) begin
        newest_header <= 1'b0;
        newest_word <= write_word;
        newest_slot <= write_slot;
        newest_pn <= fsym_pn;
      end else if (hdr_valid) begin
        newest_header <= hdr_send;
      end
    end
  end

  always_ff @(posedge newest_clk) begin
    if (!push && hdr_valid) begin
      newest_theta <= hdr_phase;
    end
  end

  always_ff @(posedge waiting_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
      waiting_word <= '0;
      waiting_slot <= '0;
      waiting_pn <= '0;
      waiting_target_word <= '0;
      waiting_target_slot <= '0;
    end else begin
      if (flush) begin
        waiting_valid <= 1'b0;
      end else if (move) begin
        waiting_valid <= 1'b1;
      end else if (due) begin
        waiting_valid <= 1'b0;
      end
      if (move) begin
        waiting_word <= newest_word;
        waiting_slot <= newest_slot;
        waiting_pn <= newest_pn;
        waiting_target_word <= target_word;
        waiting_target_slot <= target_slot;
      end
    end
  end

  always_ff @(posedge waiting_clk) begin
    if (move) begin
      waiting_theta <= newest_theta;
    end
  end

  // Find the read start, one frame plus 32 symbols after the first symbol, as the frame is kept
  always_comb begin
    case (newest_pn)
      PN595: begin
        delay_word = 11'd1469;
        delay_slot = 2'd0;
      end
      PN945: begin
        delay_word = 11'd1585;
        delay_slot = 2'd2;
      end
      default: begin
        delay_word = 11'd1410;
        delay_slot = 2'd2;
      end
    endcase
  end

  assign slot_sum = {1'b0, newest_slot} + {1'b0, delay_slot};
  assign slot_carry = slot_sum >= 3'd3;
  assign target_slot = slot_carry ? 2'(slot_sum - 3'd3) : slot_sum[1:0];
  assign target_word = newest_word + delay_word + {10'd0, slot_carry};
  assign start_match = waiting_valid & (write_word == waiting_target_word) & (write_slot == waiting_target_slot);
  assign due = fsym_valid & start_match;
  assign start = due & ~reader_active;

  // Choose this strobe's read
  assign read_now = fsym_valid & (start | reader_active);
  assign word_now = start ? waiting_word : reader_word;
  assign slot_now = start ? waiting_slot : reader_slot;

  // Place the reader's next symbol in its frame
  always_comb begin
    case (reader_pn)
      PN595: begin
        header_length = 10'd595;
        last_index = 13'd4374;
      end
      PN945: begin
        header_length = 10'd945;
        last_index = 13'd4724;
      end
      default: begin
        header_length = 10'd420;
        last_index = 13'd4199;
      end
    endcase
  end

  assign header_next = reader_index < {3'd0, header_length};
  assign body_first_next = reader_index == {3'd0, header_length};
  assign last_next = reader_index == last_index;

  // Step the reader and tag the symbol, with a new frame starting at index 0
  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_word <= '0;
      reader_slot <= '0;
      reader_index <= '0;
      reader_pn <= '0;
      read_address <= '0;
      symbol_slot <= '0;
      symbol_first <= 1'b0;
      symbol_header <= 1'b0;
      symbol_body_first <= 1'b0;
    end else begin
      if (slot_now == 2'd2) begin
        reader_word <= word_now + 11'd1;
        reader_slot <= 2'd0;
      end else begin
        reader_word <= word_now;
        reader_slot <= slot_now + 2'd1;
      end
      read_address <= word_now;
      symbol_slot <= slot_now;
      symbol_first <= start;
      if (start) begin
        reader_active <= 1'b1;
        reader_index <= 13'd1;
        reader_pn <= waiting_pn;
        symbol_header <= 1'b1;
        symbol_body_first <= 1'b0;
      end else begin
        reader_active <= ~last_next;
        reader_index <= reader_index + 13'd1;
        symbol_header <= header_next;
        symbol_body_first <= body_first_next;
      end
    end
  end

  always_ff @(posedge frame_clk) begin
    reader_theta <= waiting_theta;
  end

  // Take the body slope from the next header
  // A missed header brings the last slope formed in the run, which is the
  // body slope of the frame before it.
  assign slope_load = hdr_valid & reader_active & ~slope_ok;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_ok <= 1'b0;
      offset_pending <= 1'b0;
    end else begin
      if (start) begin
        slope_ok <= 1'b0;
      end else if (slope_load) begin
        slope_ok <= 1'b1;
      end
      offset_pending <= slope_load;
    end
  end

  always_ff @(posedge slope_clk) begin
    slope <= hdr_slope;
  end

  // Pick the shifted slopes that make ceil(H/2): 210 = 128+64+16+2, 298 = 256+32+8+2, 473 = 512-32-8+1
  always_comb begin
    case (reader_pn)
      PN595: begin
        term_top = 30'(slope) <<< 8;
        term_upper = 30'(slope) <<< 5;
        term_lower = 30'(slope) <<< 3;
        term_bottom = 30'(slope) <<< 1;
        subtract = 1'b0;
      end
      PN945: begin
        term_top = 30'(slope) <<< 9;
        term_upper = 30'(slope) <<< 5;
        term_lower = 30'(slope) <<< 3;
        term_bottom = 30'(slope);
        subtract = 1'b1;
      end
      default: begin
        term_top = 30'(slope) <<< 7;
        term_upper = 30'(slope) <<< 6;
        term_lower = 30'(slope) <<< 4;
        term_bottom = 30'(slope) <<< 1;
        subtract = 1'b0;
      end
    endcase
  end

  // Add them in one sum, negating the middle two by inversion and two carries
  assign negate = {30{subtract}};
  assign offset_next = term_top + (term_upper ^ negate) + (term_lower ^ negate) + term_bottom + {28'd0, subtract, 1'b0};

  always_ff @(posedge offset_clk) begin
    offset <= offset_next;
  end

  // Step the symbol phase
  assign theta_wide = {reader_theta, 16'd0};
  assign slope_wide = 32'(slope);

  always_comb begin
    if (symbol_header) begin
      phase_base = theta_wide;
      phase_step = '0;
    end else if (symbol_body_first) begin
      phase_base = theta_wide;
      phase_step = 32'(offset);
    end else begin
      phase_base = phase;
      phase_step = slope_wide;
    end
  end

  assign phase_next = phase_base + phase_step;

  always_ff @(posedge phase_clk) begin
    phase <= phase_next;
  end

  // Round the phase to a table index a cycle ahead of the lookup
  always_ff @(posedge index_clk) begin
    table_index <= phase[31:22] + {9'd0, phase[21]};
  end

  // Look up sine and cosine
  ctr_sincos u_sincos (
    .phase  ({table_index, 22'd0}),
    .sine   (sine_next),
    .cosine (cosine_next)
  );

  // Select the symbol from its word
  always_comb begin
    case (symbol_slot)
      2'd0: selected = read_data[20:0];
      2'd1: selected = read_data[41:21];
      default: selected = read_data[62:42];
    endcase
  end

  // Load the multiplier operands together, once a symbol
  always_ff @(posedge operand_clk) begin
    symbol_i <= selected[9:0];
    symbol_q <= selected[19:10];
    sine <= sine_next;
    cosine <= cosine_next;
  end

  // Multiply, and keep the symbol's tags past the reader's next step
  always_ff @(posedge product_clk) begin
    product_ic <= symbol_i * cosine;
    product_qs <= symbol_q * sine;
    product_qc <= symbol_q * cosine;
    product_is <= symbol_i * sine;
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_first <= 1'b0;
      tag_header <= 1'b0;
      tag_pn <= '0;
    end else begin
      tag_first <= symbol_first;
      tag_header <= symbol_header;
      tag_pn <= reader_pn;
    end
  end

  // Add
  always_ff @(posedge sum_clk) begin
    sum_i <= product_ic + product_qs;
    sum_q <= product_qc - product_is;
  end

  // Round half away from zero, then saturate
  assign biased_i = sum_i + (sum_i[21] ? 22'sd1023 : 22'sd1024);
  assign biased_q = sum_q + (sum_q[21] ? 22'sd1023 : 22'sd1024);
  assign rounded_i = biased_i[21:11];
  assign rounded_q = biased_q[21:11];

  always_comb begin
    if (rounded_i[10] == rounded_i[9]) begin
      saturated_i = rounded_i[9:0];
    end else if (rounded_i[10]) begin
      saturated_i = -10'sd512;
    end else begin
      saturated_i = 10'sd511;
    end
  end

  always_comb begin
    if (rounded_q[10] == rounded_q[9]) begin
      saturated_q = rounded_q[9:0];
    end else if (rounded_q[10]) begin
      saturated_q = -10'sd512;
    end else begin
      saturated_q = 10'sd511;
    end
  end

  // Drive the east outputs
  always_ff @(posedge east_clk or negedge rst_n) begin
    if (!rst_n) begin
      east_i <= '0;
      east_q <= '0;
      east_frame_start <= 1'b0;
      east_header <= 1'b0;
      east_pn <= '0;
    end else begin
      east_i <= saturated_i;
      east_q <= saturated_q;
      east_frame_start <= tag_first;
      east_header <= tag_header;
      east_pn <= tag_pn;
    end
  end

  // Count sent frames and check the first-symbol marker
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_sent <= '0;
      marker_error <= 1'b0;
    end else begin
      if (sum_valid && tag_first) begin
        frames_sent <= frames_sent + 16'd1;
      end
      if (index_valid && symbol_first && !read_data[63]) begin
        marker_error <= 1'b1;
      end
    end
  end

  // Check the symbol spacing that the pipeline's held tags rely on
  assert property (@(posedge clk) disable iff (!rst_n) fsym_valid |-> !($past(fsym_valid, 1) || $past(fsym_valid, 2) || $past(fsym_valid, 3) || $past(fsym_valid, 4) || $past(fsym_valid, 5)))
    else $error("symbols closer than 6 cycles");

  // Check that frame starts carry symbol index 0
  assert property (@(posedge clk) disable iff (!rst_n) fsym_valid |-> (fsym_frame_start == (fsym_index == 13'd0)))
    else $error("frame start without symbol index 0");

  // Check that a frame's read never starts while another is read
  assert property (@(posedge clk) disable iff (!rst_n) !(due && reader_active))
    else $error("frame read start while the reader is busy");

  // Check that a kept frame never overwrites one still waiting
  assert property (@(posedge clk) disable iff (!rst_n) !(move && waiting_valid && !due && !flush))
    else $error("waiting frame overwritten");

  // Check the stored header flag against the reader's count
  assert property (@(posedge clk) disable iff (!rst_n) index_valid |-> (selected[20] == symbol_header))
    else $error("stored header flag differs from the frame position");

  // Check that the body slope is there when the first body symbol is read
  assert property (@(posedge clk) disable iff (!rst_n) (read_valid && symbol_body_first) |-> slope_ok)
    else $error("body slope not valid at the first body symbol");

  // Check the fixed latency from buffer read to the east outputs
  assert property (@(posedge clk) disable iff (!rst_n) east_valid == $past(read_valid, EAST_LATENCY))
    else $error("buffer read and east output apart by other than the fixed latency");

endmodule
