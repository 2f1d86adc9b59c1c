// Interpolation instant check
`timescale 1ns/1ps
module ctr_instant_check (
  input logic        clk,
  input logic        in_valid,
  input logic        strobe,
  input logic [15:0] mu,
  input logic        frame_start,
  input logic        sym_valid,
  input logic        sym_frame_start,
  input logic [1:0]  sym_pn
);

  localparam int MAX_STROBES = 1 << 21;
  localparam int MAX_STARTS = 4096;
  localparam int MAX_FRAMES = 1024;
  localparam int BODY_SYMBOLS = 3780;
  localparam int SEND_DELAY_SYMBOLS = 32;
  localparam real LIMIT = 0.25;

  // The east port follows a symbol's trigger sample by up to 21 cycles, so a
  // frame start leaves once one or two more strobes are recorded. The match
  // allows four, far fewer than the strobes between frame starts.
  localparam int MATCH_STROBES = 4;

  // Strobes and frame starts of the case, from the timing loop
  int samples = 0;
  int strobes = 0;
  int starts = 0;
  int strobe_sample [MAX_STROBES];
  logic [15:0] strobe_mu [MAX_STROBES];
  int start_strobe [MAX_STARTS];

  // Transmitted frames: mode (79:78), header instant in 2^-16 sample (77:40), symbol period in 2^-32 sample (39:0)
  logic [80:0] instant_file [MAX_FRAMES];
  int n_frames = 0;
  bit checking = 1'b0;

  // Frame leaving east
  bit frame_open = 1'b0;
  int frame_number = 0;
  int frame_source = 0;
  int frame_mode = 0;
  int frame_strobe = 0;
  int frame_count = 0;
  real frame_start_error = 0.0;
  real body_sum = 0.0;
  real body_worst = 0.0;
  int body_worst_symbol = 0;
  int body_count = 0;
  int body_beyond = 0;

  // Case totals
  int frames_left = 0;
  int frames_checked = 0;
  int symbols_checked = 0;
  real case_worst = 0.0;

  function automatic int header_symbols(int mode);
    return mode == 0 ? 420 : mode == 1 ? 595 : 945;
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real instant(int strobe_number);
    return real'(strobe_sample[strobe_number] - 2) + real'(strobe_mu[strobe_number]) / 65536.0;
  endfunction

  function automatic real header_instant(int frame);
    return real'(instant_file[frame][77:40]) / 65536.0;
  endfunction

  function automatic real symbol_period(int frame);
    return real'(instant_file[frame][39:0]) / 4294967296.0;
  endfunction

  // Load the transmitted instants; a case with expected symbols must have them
  task automatic load_instants();
    int handle;

    n_frames = 0;
    checking = 1'b0;
    handle = $fopen({ctr_tb.case_folder, "/instants.hex"}, "r");
    if (handle == 0) begin
      if (ctr_tb.n_expected > 0) begin
        ctr_tb.fail("instant check: instants.hex is missing from a case with symbols");
      end
      return;
    end
    $fclose(handle);
    foreach (instant_file[index]) begin
      instant_file[index] = {1'b1, 80'd0};
    end
    $readmemh({ctr_tb.case_folder, "/instants.hex"}, instant_file);
    while (n_frames < MAX_FRAMES && !instant_file[n_frames][80]) begin
      n_frames++;
    end
    if (n_frames == 0 || n_frames != ctr_tb.n_frames) begin
      ctr_tb.fail($sformatf("instant check: instants.hex holds %0d frames, frames.hex %0d", n_frames,
                            ctr_tb.n_frames));
      return;
    end
    for (int frame = 0; frame < n_frames; frame++) begin
      if (instant_file[frame][79:78] != ctr_tb.frame_file[frame][29:28]) begin
        ctr_tb.fail($sformatf("instant check: frame %0d has pn %0d in instants.hex and %0d in frames.hex", frame,
                              instant_file[frame][79:78], ctr_tb.frame_file[frame][29:28]));
        return;
      end
    end
    checking = 1'b1;
    $display("instant check: %0d transmitted frames, symbol period %0.6f samples", n_frames, symbol_period(0));
  endtask

  // Judge the body symbols that left so far
  function automatic void judge_frame(string ending);
    string figures;

    frame_open = 1'b0;
    if (body_count == 0) begin
      $display("instant check: sent frame %0d is transmitted frame %0d (pn %0d), start %+0.3f sample, %s%s",
               frame_number, frame_source, frame_mode, frame_start_error, "no body symbol", ending);
      return;
    end
    frames_checked++;
    figures = $sformatf("start %+0.3f, body mean %+0.3f, worst %0.3f sample at symbol %0d, %0d of %0d %s %0.2f",
                        frame_start_error, body_sum / real'(body_count), body_worst, body_worst_symbol, body_beyond,
                        body_count, "body symbols beyond", LIMIT);
    $display("instant check: sent frame %0d is transmitted frame %0d (pn %0d), %s%s", frame_number, frame_source,
             frame_mode, figures, ending);
    if (body_beyond > 0) begin
      ctr_tb.fail($sformatf("instant check: sent frame %0d lies off its transmitted instants (%s)", frame_number,
                            figures));
    end
  endfunction

  // Find the frame start that triggered this one and the transmitted frame nearest it
  function automatic void open_frame();
    int length;
    int lag;
    real first;
    real best;

    frame_number++;
    frame_mode = int'(sym_pn);
    length = header_symbols(frame_mode) + BODY_SYMBOLS;
    frame_strobe = -1;
    for (int start = starts - 1; start >= 0 && frame_strobe < 0; start--) begin
      lag = strobes - (start_strobe[start] + length + SEND_DELAY_SYMBOLS);
      if (lag >= 0 && lag <= MATCH_STROBES) begin
        frame_strobe = start_strobe[start];
      end
    end
    if (frame_strobe < 0) begin
      ctr_tb.fail($sformatf("instant check: sent frame %0d has no frame start %0d strobes before it", frame_number,
                            length + SEND_DELAY_SYMBOLS));
      return;
    end
    first = instant(frame_strobe);
    frame_source = -1;
    best = 0.0;
    for (int frame = 0; frame < n_frames; frame++) begin
      if (int'(instant_file[frame][79:78]) == frame_mode) begin
        if (frame_source < 0 || magnitude(first - header_instant(frame)) < magnitude(best)) begin
          frame_source = frame;
          best = first - header_instant(frame);
        end
      end
    end
    if (frame_source < 0 || magnitude(best) > real'(length)) begin
      ctr_tb.fail($sformatf("instant check: sent frame %0d (pn %0d) starts at %0.3f, %s", frame_number, frame_mode,
                            first, "far from every transmitted header"));
      return;
    end
    frame_start_error = best;
    frame_count = 0;
    body_sum = 0.0;
    body_worst = 0.0;
    body_worst_symbol = 0;
    body_count = 0;
    body_beyond = 0;
    frame_open = 1'b1;
  endfunction

  // Compare one body symbol's strobe instant with its transmitted instant
  function automatic void check_symbol();
    real error;

    if (frame_count >= header_symbols(frame_mode)) begin
      error = instant(frame_strobe + frame_count)
            - (header_instant(frame_source) + real'(frame_count) * symbol_period(frame_source));
      body_sum += error;
      body_count++;
      symbols_checked++;
      if (magnitude(error) > body_worst) begin
        body_worst = magnitude(error);
        body_worst_symbol = frame_count;
      end
      if (magnitude(error) > case_worst) begin
        case_worst = magnitude(error);
      end
      if (magnitude(error) > LIMIT) begin
        body_beyond++;
      end
    end
    frame_count++;
  endfunction

  // Record each strobe and frame start mid-cycle, where the loop's inputs to the next edge have settled
  always @(negedge clk) begin
    if (in_valid) begin
      if (strobe && strobes < MAX_STROBES) begin
        strobe_sample[strobes] = samples;
        strobe_mu[strobes] = mu;
        if (frame_start && starts < MAX_STARTS) begin
          start_strobe[starts] = strobes;
          starts++;
        end
        strobes++;
      end
      samples++;
    end
  end

  // Follow the frames that leave east
  always @(negedge clk) begin
    if (sym_valid && sym_frame_start) begin
      frames_left++;
    end
    if (checking && sym_valid) begin
      if (sym_frame_start) begin
        if (frame_open) begin
          judge_frame(", cut by the next frame start");
        end
        open_frame();
      end
      if (frame_open) begin
        check_symbol();
        if (frame_count == header_symbols(frame_mode) + BODY_SYMBOLS) begin
          judge_frame("");
        end
      end
    end
  end

  // Follow the bench's vector cases
  // Its status poller runs from the loading of a case's files until its east
  // port has drained, so the checker starts and ends each case on its edges.
  always @(posedge ctr_tb.poller_on) begin
    samples = 0;
    strobes = 0;
    starts = 0;
    frame_open = 1'b0;
    frame_number = 0;
    frames_left = 0;
    frames_checked = 0;
    symbols_checked = 0;
    case_worst = 0.0;
    load_instants();
  end

  always @(negedge ctr_tb.poller_on) begin
    if (frame_open) begin
      judge_frame(", cut by the end of the case");
    end
    if (checking || ctr_tb.n_expected > 0) begin
      $display("instant check: %0d sent frames, %0d body symbols checked, worst %0.3f sample", frames_checked,
               symbols_checked, case_worst);
    end
    if (strobes >= MAX_STROBES || starts >= MAX_STARTS) begin
      ctr_tb.fail($sformatf("instant check: %0d strobes and %0d frame starts fill the record", strobes, starts));
    end
    if ((ctr_tb.n_expected > 0 || frames_left > 0) && symbols_checked == 0) begin
      ctr_tb.fail($sformatf("instant check: %0d frames left east and no body symbol was checked", frames_left));
    end
    checking = 1'b0;
  end

endmodule

bind ctr_top ctr_instant_check u_instant_check (
  .clk             (core_clk),
  .in_valid        (in_valid),
  .strobe          (u_loop.strobe),
  .mu              (u_loop.mu),
  .frame_start     (u_loop.frame_start),
  .sym_valid       (sym_valid),
  .sym_frame_start (sym_frame_start),
  .sym_pn          (sym_pn)
);
