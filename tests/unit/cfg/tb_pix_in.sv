// Pixel input format repair against a streaming model, with random gaps and
// back-pressure, then a full-rate run of clean frames
module tb_pix_in;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic        rst_n;
  logic [23:0] pix_data;
  logic        pix_valid;
  logic        pix_ready;
  logic        pix_sof;
  logic        pix_eol;
  logic        pix_emitter_on;
  logic        reg_enable;
  logic [10:0] reg_width;
  logic [10:0] reg_height;
  logic [31:0] reg_raw_base;
  logic [31:0] reg_luma_base;
  logic [23:0] reg_coef;
  logic [23:0] px_data;
  logic        px_valid;
  logic        px_ready;
  logic        px_sof;
  logic        px_eol;
  logic        px_eof;
  logic        px_on;
  logic        px_error;
  logic [10:0] fd_width;
  logic [10:0] fd_height;
  logic [31:0] fd_raw_base;
  logic [31:0] fd_luma_base;
  logic [23:0] fd_coef;
  logic        st_frame_start;
  logic        st_line_error;
  logic        st_frame_error;

  pix_in dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_emitter_on(pix_emitter_on),
    .reg_enable(reg_enable),
    .reg_width(reg_width),
    .reg_height(reg_height),
    .reg_raw_base(reg_raw_base),
    .reg_luma_base(reg_luma_base),
    .reg_coef(reg_coef),
    .px_data(px_data),
    .px_valid(px_valid),
    .px_ready(px_ready),
    .px_sof(px_sof),
    .px_eol(px_eol),
    .px_eof(px_eof),
    .px_on(px_on),
    .px_error(px_error),
    .fd_width(fd_width),
    .fd_height(fd_height),
    .fd_raw_base(fd_raw_base),
    .fd_luma_base(fd_luma_base),
    .fd_coef(fd_coef),
    .st_frame_start(st_frame_start),
    .st_line_error(st_line_error),
    .st_frame_error(st_frame_error)
  );

  initial begin
    clk = 1'b0;
    forever #4.854 clk = ~clk;
  end

  // Stream model: {error, on, eof, eol, sof, data}
  logic [28:0] expected[$];
  logic [23:0] model_line[$];
  int  model_lines;
  bit  model_open;
  bit  model_on;
  bit  model_dropping;
  bit  model_first;
  int  model_pairs;
  int  model_height;
  int  expected_starts;
  bit  expected_line_error;
  bit  expected_frame_error;

  task automatic finish_line(bit frame_error);
    bit last;
    last = (model_lines == model_height - 1);
    while (model_line.size() < model_pairs) begin
      model_line.push_back(24'd0);
    end
    for (int index = 0; index < model_pairs; index++) begin
      bit eol;
      eol = (index == model_pairs - 1);
      expected.push_back({frame_error & last & eol, model_on, last & eol, eol, model_first, model_line[index]});
      model_first = 1'b0;
    end
    model_line.delete();
    model_lines = model_lines + 1;
    if (last) begin
      model_open = 1'b0;
    end
  endtask

  // Geometry and enable are those of the register file when the pair arrives,
  // which the bench changes only between frames
  task automatic model_pair(logic [23:0] data, bit sof, bit eol, bit on);
    if (sof) begin
      if (model_open) begin
        if (model_line.size() != 0) begin
          expected_line_error = 1'b1;
        end
        expected_frame_error = 1'b1;
        while (model_open) begin
          finish_line(1'b1);
        end
      end
      model_dropping = 1'b0;
      model_open = reg_enable;
      model_on = on;
      model_first = 1'b1;
      model_lines = 0;
      model_pairs = int'(reg_width) / 2;
      model_height = int'(reg_height);
      model_line.delete();
      if (reg_enable) begin
        expected_starts = expected_starts + 1;
      end
      if (!reg_enable) begin
        model_lines = -1;
      end
    end

    if (model_lines < 0) begin
      return;
    end
    if (model_dropping) begin
      model_dropping = !eol;
      return;
    end
    if (!model_open) begin
      if (model_lines > 0) begin
        expected_frame_error = 1'b1;
      end
      return;
    end
    model_line.push_back(data);
    if (eol || model_line.size() == model_pairs) begin
      if (!eol || model_line.size() < model_pairs) begin
        expected_line_error = 1'b1;
      end
      model_dropping = !eol;
      finish_line(1'b0);
    end
  endtask

  // Input stream
  logic [26:0] stream[$];
  int valid_percent;
  int ready_percent;
  int errors;
  int received;
  int starts_seen;
  bit line_error_seen;
  bit frame_error_seen;
  int cycles;
  int accepted;
  int stalls;

  function automatic logic [23:0] random_pair();
    return 24'($urandom()) | 24'd1;
  endfunction

  task automatic add_frame(int pairs, int height, int faults);
    bit on;
    int lines;
    on = 1'($urandom_range(0, 1));
    lines = height;
    if (faults != 0 && $urandom_range(0, 3) == 0) begin
      lines = height + $urandom_range(0, 4) - 2;
    end
    for (int line = 0; line < lines; line++) begin
      int length;
      bit with_eol;
      length = pairs;
      with_eol = 1'b1;
      if (faults != 0 && $urandom_range(0, 5) == 0) begin
        length = $urandom_range(1, pairs + 6);
      end
      if (faults != 0 && $urandom_range(0, 15) == 0) begin
        with_eol = 1'b0;
      end
      if (faults != 0 && line == lines - 1 && $urandom_range(0, 7) == 0) begin
        with_eol = 1'b0;
        length = $urandom_range(1, pairs - 1);
      end
      for (int index = 0; index < length; index++) begin
        stream.push_back({on, with_eol && index == length - 1, line == 0 && index == 0, random_pair()});
      end
    end
  endtask

  // Source: {on, eol, sof, data}
  always @(posedge clk) begin
    if (rst_n) begin
      if (pix_valid && pix_ready) begin
        model_pair(pix_data, pix_sof, pix_eol, pix_emitter_on);
        accepted = accepted + 1;
        void'(stream.pop_front());
      end
      if (stream.size() != 0 && $urandom_range(1, 100) <= valid_percent) begin
        #0.5;
        pix_valid = 1'b1;
        {pix_emitter_on, pix_eol, pix_sof, pix_data} = stream[0];
      end else if (!(pix_valid && !pix_ready)) begin
        #0.5;
        pix_valid = 1'b0;
      end
    end
  end

  // Sink, compared once the model has closed the line
  logic [28:0] got[$];
  always @(posedge clk) begin
    if (px_valid && px_ready) begin
      got.push_back({px_error, px_on, px_eof, px_eol, px_sof, px_data});
      received = received + 1;
    end
    while (got.size() != 0 && expected.size() != 0) begin
      if (got[0] != expected[0]) begin
        $display("ERROR %t beat %0d is %h, expected %h", $time, received - got.size(), got[0], expected[0]);
        errors = errors + 1;
      end
      void'(got.pop_front());
      void'(expected.pop_front());
    end
    if (st_frame_start) begin
      starts_seen = starts_seen + 1;
    end
    if (st_line_error) begin
      line_error_seen = 1'b1;
    end
    if (st_frame_error) begin
      frame_error_seen = 1'b1;
    end
    #0.5;
    px_ready = ($urandom_range(1, 100) <= ready_percent);
  end

  // Frame settings hold while a start of frame waits at the output
  logic [109:0] settings_before;
  logic         sof_waiting_before;
  always @(posedge clk) begin
    if (rst_n && sof_waiting_before && settings_before !== {fd_width, fd_height, fd_raw_base, fd_luma_base, fd_coef}) begin
      $display("ERROR %t frame settings changed under a waiting start of frame", $time);
      errors = errors + 1;
    end
    settings_before = {fd_width, fd_height, fd_raw_base, fd_luma_base, fd_coef};
    sof_waiting_before = px_valid && px_sof && !px_ready;
  end

  // Base and coefficients change all the time, and each frame must carry
  // the values seen when its first pair was taken
  always @(posedge clk) begin
    #0.5;
    reg_raw_base = $urandom();
    reg_luma_base = $urandom();
    reg_coef = 24'($urandom());
  end

  task automatic drain();
    int waited;
    waited = 0;
    while ((stream.size() != 0 || expected.size() != 0 || pix_valid) && waited < 200000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    repeat (10) @(posedge clk);
    if (expected.size() != 0 || stream.size() != 0 || got.size() != (model_open ? model_line.size() : 0)) begin
      $display("ERROR %t stream stalled with %0d beats expected, %0d unmatched and %0d to send", $time, expected.size(), got.size(), stream.size());
      errors = errors + 1;
    end
  endtask

  task automatic check_flags(string phase);
    if (line_error_seen != expected_line_error || frame_error_seen != expected_frame_error) begin
      $display("ERROR %s: line error %0d frame error %0d, expected %0d %0d", phase,
               line_error_seen, frame_error_seen, expected_line_error, expected_frame_error);
      errors = errors + 1;
    end
    if (starts_seen != expected_starts) begin
      $display("ERROR %s: %0d frame starts, expected %0d", phase, starts_seen, expected_starts);
      errors = errors + 1;
    end
  endtask

  initial begin
    errors = 0;
    received = 0;
    starts_seen = 0;
    expected_starts = 0;
    line_error_seen = 1'b0;
    frame_error_seen = 1'b0;
    expected_line_error = 1'b0;
    expected_frame_error = 1'b0;
    model_open = 1'b0;
    model_lines = -1;
    model_dropping = 1'b0;
    accepted = 0;
    pix_valid = 1'b0;
    pix_data = 24'd0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    pix_emitter_on = 1'b0;
    px_ready = 1'b0;
    reg_enable = 1'b1;
    reg_width = 11'd64;
    reg_height = 11'd8;
    valid_percent = 70;
    ready_percent = 70;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (pix_ready || px_valid) begin
      $display("ERROR pix_ready or px_valid high in reset");
      errors = errors + 1;
    end
    rst_n = 1'b1;

    // Pairs before the first start of frame are dropped silently
    for (int index = 0; index < 5; index++) begin
      stream.push_back({1'b0, index == 4, 1'b0, random_pair()});
    end
    repeat (20) add_frame(32, 8, 0);
    drain();
    check_flags("clean frames");

    // Faulty frames with random gaps and back-pressure
    for (int round = 0; round < 40; round++) begin
      repeat (5) add_frame(32, 8, 1);
      drain();
    end
    check_flags("faulty frames");

    // A frame started while disabled is dropped
    reg_enable = 1'b0;
    add_frame(32, 8, 0);
    drain();
    reg_enable = 1'b1;
    add_frame(32, 8, 0);
    drain();
    check_flags("disabled frame");

    // Other geometry, with faults
    reg_width = 11'd96;
    reg_height = 11'd12;
    for (int round = 0; round < 10; round++) begin
      repeat (3) add_frame(48, 12, 1);
      drain();
    end
    check_flags("96 x 12");

    // Clean frames at full rate must never see pix_ready low, once a first
    // frame has closed whatever the faulty phase left open
    add_frame(48, 12, 0);
    drain();
    check_flags("closing frame");
    valid_percent = 100;
    ready_percent = 100;
    line_error_seen = 1'b0;
    frame_error_seen = 1'b0;
    expected_line_error = 1'b0;
    expected_frame_error = 1'b0;
    repeat (10) add_frame(48, 12, 0);
    cycles = 0;
    accepted = 0;
    stalls = 0;
    while (stream.size() != 0) begin
      @(posedge clk);
      cycles = cycles + 1;
      if (!pix_ready) begin
        stalls = stalls + 1;
      end
    end
    $display("full rate: %0d pairs in %0d cycles, pix_ready low in %0d", accepted, cycles, stalls);
    if (stalls != 0) begin
      $display("ERROR input stalled at full rate");
      errors = errors + 1;
    end
    drain();
    check_flags("full rate");

    $display("beats checked %0d, frames started %0d", received, starts_seen);
    if (errors != 0) begin
      $display("FAIL tb_pix_in: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_pix_in");
    $finish;
  end

endmodule
