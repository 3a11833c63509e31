// Unit testbench of the strip buffer
`timescale 1ns / 1ps

module tb_strip_buf;

  // Run settings
  int input_gap;
  int line_blank;
  int cw_ready_percent;
  int wr_ready_percent;
  int lb_ready_percent;
  int ob_ready_percent;
  int check_stalls;
  int corrupt;
  int seed;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Unit ports
  logic [23:0]  px_data = '0;
  logic         px_valid = 1'b0;
  logic         px_ready;
  logic         px_sof = 1'b0;
  logic         px_eol = 1'b0;
  logic         px_eof = 1'b0;
  logic         px_on = 1'b0;
  logic         px_error = 1'b0;
  logic [10:0]  fd_width = '0;
  logic [10:0]  fd_height = '0;
  logic [31:0]  fd_raw_base = '0;
  logic [31:0]  fd_luma_base = '0;
  logic [23:0]  fd_coef = '0;
  logic [119:0] cw_data;
  logic         cw_valid;
  logic         cw_ready = 1'b0;
  logic         cw_sof;
  logic         cw_eol;
  logic         cw_eof;
  logic [23:0]  cw_coef;
  logic [10:0]  cw_height;
  logic [31:0]  wr_addr;
  logic [63:0]  wr_data;
  logic         wr_valid;
  logic         wr_ready = 1'b0;
  logic         wr_last;
  logic         wr_sof;
  logic         wr_eof;
  logic [31:0]  wr_ref_raw_base;
  logic [31:0]  wr_ref_luma_base;
  logic [10:0]  wr_ref_width;
  logic [10:0]  wr_ref_height;
  logic         wr_ref_error;
  logic         on_frame_start;
  logic [63:0]  lb_data;
  logic         lb_valid;
  logic         lb_ready = 1'b0;
  logic         lb_first;
  logic         lb_last;
  logic         lb_sof;
  logic         lb_eof;
  logic [5:0]   lb_bx;
  logic [7:0]   lb_band;
  logic         lb_short;
  logic [10:0]  lb_width;
  logic [10:0]  lb_height;
  logic [23:0]  ob_data;
  logic         ob_valid;
  logic         ob_ready = 1'b0;
  logic         ob_first;
  logic         ob_last;
  logic         ob_sof;
  logic         ob_eof;

  strip_buf u_strip_buf (.*);

  // Frames
  typedef struct {
    int id;
    bit on;
    int width;
    int height;
    int raw_base;
    int luma_base;
    int coef;
    bit error;
  } frame_t;

  frame_t program_frames [$];
  frame_t cw_frames [$];
  frame_t wr_frames [$];
  frame_t lb_frames [$];
  frame_t ob_frames [$];

  int errors = 0;
  int stalls = 0;
  int cw_beats = 0;
  int wr_beats = 0;
  int lb_beats = 0;
  int ob_beats = 0;
  int on_starts = 0;
  int off_frames = 0;
  int on_frames = 0;
  bit input_done = 1'b0;
  longint cycle = 0;

  function automatic int pixel(int id, int x, int y);
    bit [31:0] h;
    h = 32'(x) * 32'h9E3779B1 + 32'(y) * 32'h85EBCA77 + 32'(id) * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return int'(h[11:0]);
  endfunction

  function automatic int mirror(int v, int size);
    if (v < 0) begin
      return -v;
    end
    if (v >= size) begin
      return 2 * (size - 1) - v;
    end
    return v;
  endfunction

  function automatic int luma(frame_t f, int c, int r);
    int sum;
    sum = pixel(f.id, 2 * c, 2 * r) + pixel(f.id, 2 * c + 1, 2 * r) + pixel(f.id, 2 * c, 2 * r + 1) + pixel(f.id, 2 * c + 1, 2 * r + 1);
    return sum >> 6;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // Frame list
  task automatic add_frame(bit on, int width, int height, bit error);
    frame_t f;
    f.id = program_frames.size() + 1;
    f.on = on;
    f.width = width;
    f.height = height;
    f.raw_base = 32'h1000_0000 + f.id * 32'h0040_0000;
    f.luma_base = 32'h2000_0000 + f.id * 32'h0010_0000;
    f.coef = f.id * 32'h0001_0203;
    f.error = error;
    program_frames.push_back(f);
  endtask

  // Input driver
  task automatic send_frame(frame_t f);
    if (f.on) begin
      lb_frames.push_back(f);
      ob_frames.push_back(f);
      on_frames++;
    end else begin
      cw_frames.push_back(f);
      wr_frames.push_back(f);
      off_frames++;
    end

    for (int y = 0; y < f.height; y++) begin
      for (int p = 0; p < f.width / 2; p++) begin
        px_valid <= 1'b1;
        px_data <= {12'(pixel(f.id, 2 * p + 1, y)), 12'(pixel(f.id, 2 * p, y))};
        px_sof <= (y == 0 && p == 0);
        px_eol <= (p == f.width / 2 - 1);
        px_eof <= (y == f.height - 1 && p == f.width / 2 - 1);
        px_on <= f.on;
        px_error <= f.error && (y == f.height - 1 && p == f.width / 2 - 1);
        #1;
        while (!px_ready) begin
          stalls++;
          @(negedge clk);
          #1;
        end
        @(negedge clk);
        px_valid <= 1'b0;
        // As the pixel input does, the settings change once the frame's first beat is taken.
        if (y == 0 && p == 0) begin
          fd_width <= 11'(f.width);
          fd_height <= 11'(f.height);
          fd_raw_base <= f.raw_base;
          fd_luma_base <= f.luma_base;
          fd_coef <= 24'(f.coef);
        end
        for (int g = 0; g < input_gap; g++) begin
          @(negedge clk);
        end
      end
      for (int b = 0; b < line_blank; b++) begin
        @(negedge clk);
      end
    end
  endtask

  // Window column checker
  int cw_row = 0;
  int cw_pair = 0;

  task automatic check_cw();
    frame_t f;
    int x;
    bit [119:0] expected;
    if (cw_frames.size() == 0) begin
      fail("window beat without an off frame");
      return;
    end
    f = cw_frames[0];
    x = 2 * cw_pair;
    for (int r = 0; r < 5; r++) begin
      int line;
      line = mirror(cw_row - 2 + r, f.height);
      expected[12 * r +: 12] = 12'(pixel(f.id, x, line));
      expected[60 + 12 * r +: 12] = 12'(pixel(f.id, x + 1, line));
    end
    if (corrupt != 0 && cw_row == 1 && cw_pair == 3) begin
      expected[5] = !expected[5];
    end
    if (cw_data !== expected) begin
      fail($sformatf("frame %0d window row %0d pair %0d: got %h expected %h", f.id, cw_row, cw_pair, cw_data, expected));
    end
    if (cw_sof !== (cw_row == 0 && cw_pair == 0) || cw_eol !== (cw_pair == f.width / 2 - 1) || cw_eof !== (cw_row == f.height - 1 && cw_pair == f.width / 2 - 1)) begin
      fail($sformatf("frame %0d window row %0d pair %0d: flags sof %b eol %b eof %b", f.id, cw_row, cw_pair, cw_sof, cw_eol, cw_eof));
    end
    if (cw_coef !== 24'(f.coef)) begin
      fail($sformatf("frame %0d window coefficients %h", f.id, cw_coef));
    end
    if (cw_height !== 11'(f.height)) begin
      fail($sformatf("frame %0d window height %0d", f.id, cw_height));
    end
    cw_beats++;
    cw_pair++;
    if (cw_pair == f.width / 2) begin
      cw_pair = 0;
      cw_row++;
      if (cw_row == f.height) begin
        cw_row = 0;
        void'(cw_frames.pop_front());
      end
    end
  endtask

  // Memory write checker
  bit wr_seen [];
  int wr_count = 0;
  bit wr_open = 1'b0;
  bit wr_in_run = 1'b0;
  int wr_previous = 0;

  task automatic check_wr();
    frame_t f;
    int raw_beats;
    int luma_beats;
    int index;
    bit [63:0] expected;
    if (wr_frames.size() == 0) begin
      fail("memory write without an off frame");
      return;
    end
    f = wr_frames[0];
    raw_beats = f.width * f.height / 4;
    luma_beats = f.width * f.height / 32;
    if (wr_count == 0) begin
      wr_seen = new[raw_beats + luma_beats];
      if (!wr_sof) begin
        fail($sformatf("frame %0d first write without wr_sof", f.id));
      end
    end else if (wr_sof) begin
      fail($sformatf("frame %0d wr_sof on beat %0d", f.id, wr_count));
    end
    if (wr_in_run && wr_addr != wr_previous + 8) begin
      fail($sformatf("frame %0d write %h does not follow %h within a run", f.id, wr_addr, wr_previous));
    end
    if (wr_addr[2:0] != 3'd0) begin
      fail($sformatf("unaligned write %h", wr_addr));
    end
    if (wr_addr >= f.raw_base && wr_addr < f.raw_base + 8 * raw_beats) begin
      index = (wr_addr - f.raw_base) / 8;
      for (int i = 0; i < 4; i++) begin
        int position;
        position = 4 * index + i;
        expected[16 * i +: 16] = 16'(pixel(f.id, position % f.width, position / f.width));
      end
    end else if (wr_addr >= f.luma_base && wr_addr < f.luma_base + 8 * luma_beats) begin
      index = raw_beats + (wr_addr - f.luma_base) / 8;
      for (int i = 0; i < 8; i++) begin
        int position;
        position = 8 * (index - raw_beats) + i;
        expected[8 * i +: 8] = 8'(luma(f, position % (f.width / 2), position / (f.width / 2)));
      end
    end else begin
      fail($sformatf("frame %0d write outside its buffers at %h", f.id, wr_addr));
      return;
    end
    if (corrupt != 0 && wr_count == 5) begin
      expected[0] = !expected[0];
    end
    if (wr_data !== expected) begin
      fail($sformatf("frame %0d write at %h: got %h expected %h", f.id, wr_addr, wr_data, expected));
    end
    if (wr_seen[index]) begin
      fail($sformatf("frame %0d address %h written twice", f.id, wr_addr));
    end
    wr_seen[index] = 1'b1;
    wr_count++;
    wr_beats++;
    wr_in_run = !wr_last;
    wr_previous = wr_addr;
    if (wr_count == raw_beats + luma_beats) begin
      if (!wr_eof || !wr_last) begin
        fail($sformatf("frame %0d last write without wr_eof and wr_last", f.id));
      end
      if (wr_ref_raw_base !== f.raw_base || wr_ref_luma_base !== f.luma_base || wr_ref_width !== 11'(f.width) || wr_ref_height !== 11'(f.height) || wr_ref_error !== f.error) begin
        fail($sformatf("frame %0d reference fields %h %h %0d %0d %b", f.id, wr_ref_raw_base, wr_ref_luma_base, wr_ref_width, wr_ref_height, wr_ref_error));
      end
      wr_count = 0;
      void'(wr_frames.pop_front());
    end else if (wr_eof) begin
      fail($sformatf("frame %0d early wr_eof on beat %0d", f.id, wr_count));
    end
  endtask

  // Luma block checker
  int lb_band_index = 0;
  int lb_block = 0;
  int lb_beat = 0;

  task automatic check_lb();
    frame_t f;
    bit short_band;
    int beats;
    int blocks;
    int bands;
    int row;
    int column;
    bit [63:0] expected;
    if (lb_frames.size() == 0) begin
      fail("luma block without an on frame");
      return;
    end
    f = lb_frames[0];
    bands = (f.height + 7) / 8;
    blocks = f.width / 32;
    short_band = (f.height - 8 * lb_band_index == 4);
    beats = short_band ? 4 : 8;
    row = 4 * lb_band_index + lb_beat / 2;
    column = 16 * lb_block + 8 * (lb_beat % 2);
    for (int c = 0; c < 8; c++) begin
      expected[8 * c +: 8] = 8'(luma(f, column + c, row));
    end
    if (lb_data !== expected) begin
      fail($sformatf("frame %0d luma band %0d block %0d beat %0d: got %h expected %h", f.id, lb_band_index, lb_block, lb_beat, lb_data, expected));
    end
    if (lb_first !== (lb_beat == 0) || lb_last !== (lb_beat == beats - 1) || lb_bx !== 6'(lb_block) || lb_band !== 8'(lb_band_index) || lb_short !== short_band) begin
      fail($sformatf("frame %0d luma band %0d block %0d beat %0d: position flags", f.id, lb_band_index, lb_block, lb_beat));
    end
    if (lb_sof !== (lb_band_index == 0 && lb_block == 0) || lb_eof !== (lb_band_index == bands - 1 && lb_block == blocks - 1)) begin
      fail($sformatf("frame %0d luma band %0d block %0d: frame flags", f.id, lb_band_index, lb_block));
    end
    if (lb_width !== 11'(f.width) || lb_height !== 11'(f.height)) begin
      fail($sformatf("frame %0d luma geometry %0d x %0d", f.id, lb_width, lb_height));
    end
    lb_beats++;
    lb_beat++;
    if (lb_beat == beats) begin
      lb_beat = 0;
      lb_block++;
      if (lb_block == blocks) begin
        lb_block = 0;
        lb_band_index++;
        if (lb_band_index == bands) begin
          lb_band_index = 0;
          void'(lb_frames.pop_front());
        end
      end
    end
  endtask

  // On-block checker
  int ob_band_index = 0;
  int ob_block = 0;
  int ob_row = 0;
  int ob_pair = 0;
  bit ob_frame_started = 1'b0;

  task automatic check_ob();
    frame_t f;
    int rows;
    int blocks;
    int bands;
    int x;
    int y;
    bit [23:0] expected;
    bit block_end;
    if (ob_frames.size() == 0) begin
      fail("on-block beat without an on frame");
      return;
    end
    f = ob_frames[0];
    bands = (f.height + 7) / 8;
    blocks = f.width / 32;
    rows = (f.height - 8 * ob_band_index == 4) ? 4 : 8;
    x = 32 * ob_block + 2 * ob_pair;
    y = 8 * ob_band_index + ob_row;
    expected = {12'(pixel(f.id, x + 1, y)), 12'(pixel(f.id, x, y))};
    if (ob_data !== expected) begin
      fail($sformatf("frame %0d on band %0d block %0d row %0d pair %0d: got %h expected %h", f.id, ob_band_index, ob_block, ob_row, ob_pair, ob_data, expected));
    end
    block_end = (ob_row == rows - 1 && ob_pair == 15);
    if (ob_first !== (ob_row == 0 && ob_pair == 0) || ob_last !== block_end) begin
      fail($sformatf("frame %0d on band %0d block %0d row %0d pair %0d: block flags", f.id, ob_band_index, ob_block, ob_row, ob_pair));
    end
    if (ob_sof !== !ob_frame_started || ob_eof !== (block_end && ob_block == blocks - 1 && ob_band_index == bands - 1)) begin
      fail($sformatf("frame %0d on band %0d block %0d: frame flags", f.id, ob_band_index, ob_block));
    end
    ob_frame_started = 1'b1;
    ob_beats++;
    ob_pair++;
    if (ob_pair == 16) begin
      ob_pair = 0;
      ob_row++;
      if (ob_row == rows) begin
        ob_row = 0;
        ob_block++;
        if (ob_block == blocks) begin
          ob_block = 0;
          ob_band_index++;
          if (ob_band_index == bands) begin
            ob_band_index = 0;
            ob_frame_started = 1'b0;
            void'(ob_frames.pop_front());
          end
        end
      end
    end
  endtask

  // Sinks and monitors, sampled before each rising edge
  always @(negedge clk) begin
    cycle++;
    cw_ready <= ($urandom_range(99) < cw_ready_percent);
    wr_ready <= ($urandom_range(99) < wr_ready_percent);
    lb_ready <= ($urandom_range(99) < lb_ready_percent);
    ob_ready <= ($urandom_range(99) < ob_ready_percent);
    #2;
    if (rst_n) begin
      if (cw_valid && cw_ready) begin
        check_cw();
      end
      if (wr_valid && wr_ready) begin
        check_wr();
      end
      if (lb_valid && lb_ready) begin
        check_lb();
      end
      if (ob_valid && ob_ready) begin
        check_ob();
      end
      if (on_frame_start) begin
        on_starts++;
      end
    end
  end

  // Stream rules: a beat, once offered, is held until taken. Beats seen before
  // the reset has acted are not beats.
  logic [119:0] cw_held;
  logic [63:0]  wr_held;
  logic [31:0]  wr_addr_held;
  logic [63:0]  lb_held;
  logic [23:0]  ob_held;
  logic         cw_waiting = 1'b0;
  logic         wr_waiting = 1'b0;
  logic         lb_waiting = 1'b0;
  logic         ob_waiting = 1'b0;

  always @(posedge clk) begin
    if (cw_waiting && (!cw_valid || cw_data !== cw_held)) begin
      fail("window beat dropped or changed before it was taken");
    end
    if (wr_waiting && (!wr_valid || wr_data !== wr_held || wr_addr !== wr_addr_held)) begin
      fail("memory write dropped or changed before it was taken");
    end
    if (lb_waiting && (!lb_valid || lb_data !== lb_held)) begin
      fail("luma block beat dropped or changed before it was taken");
    end
    if (ob_waiting && (!ob_valid || ob_data !== ob_held)) begin
      fail("on-block beat dropped or changed before it was taken");
    end
    cw_waiting <= rst_n && cw_valid && !cw_ready;
    cw_held <= cw_data;
    wr_waiting <= rst_n && wr_valid && !wr_ready;
    wr_held <= wr_data;
    wr_addr_held <= wr_addr;
    lb_waiting <= rst_n && lb_valid && !lb_ready;
    lb_held <= lb_data;
    ob_waiting <= rst_n && ob_valid && !ob_ready;
    ob_held <= ob_data;
  end

  // Internal rules that no port shows. A macro is enabled only in the cycle
  // after a grant of that macro, because an extra enable reads on its own and
  // only wastes power. The window's word index must equal its group and word
  // counts, because it is compared with the write position only while the
  // reads wait on the line being written.
  logic [4:0] taken_before = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ((u_strip_buf.sram_enable & ~taken_before) != 5'd0) begin
        fail($sformatf("SRAM enable %b without a grant (grants %b)", u_strip_buf.sram_enable, taken_before));
      end
      if (u_strip_buf.u_window.read_index != 9'(3 * u_strip_buf.u_window.read_group + u_strip_buf.u_window.read_word)) begin
        fail($sformatf("window read index %0d at group %0d word %0d", u_strip_buf.u_window.read_index, u_strip_buf.u_window.read_group, u_strip_buf.u_window.read_word));
      end
    end
    taken_before <= rst_n ? u_strip_buf.taken : 5'd0;
  end

  // Main sequence
  initial begin
    string frames_setting;
    if (!$value$plusargs("gap=%d", input_gap)) input_gap = 0;
    if (!$value$plusargs("blank=%d", line_blank)) line_blank = 0;
    if (!$value$plusargs("cw_ready=%d", cw_ready_percent)) cw_ready_percent = 100;
    if (!$value$plusargs("wr_ready=%d", wr_ready_percent)) wr_ready_percent = 100;
    if (!$value$plusargs("lb_ready=%d", lb_ready_percent)) lb_ready_percent = 100;
    if (!$value$plusargs("ob_ready=%d", ob_ready_percent)) ob_ready_percent = 100;
    if (!$value$plusargs("check_stalls=%d", check_stalls)) check_stalls = 0;
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frames=%s", frames_setting)) frames_setting = "mixed";
    void'($urandom(seed));

    // Frame programs. The sensor program keeps one geometry and passes every
    // change of frame type; the mixed one changes geometry and ends bands short.
    if (frames_setting == "off") begin
      add_frame(1'b0, 1600, 12, 1'b0);
      add_frame(1'b0, 1600, 12, 1'b1);
      add_frame(1'b0, 1600, 12, 1'b0);
    end else if (frames_setting == "sensor") begin
      add_frame(1'b0, 1600, 12, 1'b0);
      add_frame(1'b1, 1600, 12, 1'b0);
      add_frame(1'b0, 1600, 12, 1'b0);
      add_frame(1'b0, 1600, 12, 1'b1);
      add_frame(1'b1, 1600, 12, 1'b0);
      add_frame(1'b1, 1600, 12, 1'b0);
      add_frame(1'b0, 1600, 12, 1'b0);
    end else begin
      add_frame(1'b0, 64, 12, 1'b0);
      add_frame(1'b1, 64, 12, 1'b0);
      add_frame(1'b0, 1600, 12, 1'b1);
      add_frame(1'b1, 1600, 12, 1'b0);
      add_frame(1'b1, 1600, 8, 1'b0);
      add_frame(1'b0, 96, 8, 1'b0);
      add_frame(1'b0, 1600, 12, 1'b0);
      add_frame(1'b1, 96, 12, 1'b0);
      add_frame(1'b0, 64, 12, 1'b0);
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    foreach (program_frames[i]) begin
      send_frame(program_frames[i]);
    end
    input_done = 1'b1;
  end

  // A stream that stops for good ends the run as a failure rather than a hang.
  initial begin
    longint watchdog;
    if (!$value$plusargs("watchdog=%d", watchdog)) watchdog = 4_000_000;
    wait (cycle >= watchdog);
    $display("ERROR cycle %0d: no progress, input %0s, window %0d, writes %0d, luma %0d, on %0d frames left", cycle, input_done ? "done" : "open", cw_frames.size(), wr_frames.size(), lb_frames.size(), ob_frames.size());
    $display("FAIL: watchdog");
    $finish;
  end

  // End of test
  initial begin
    longint limit;
    limit = 3_000_000;
    wait (input_done);
    while ((cw_frames.size() != 0 || wr_frames.size() != 0 || lb_frames.size() != 0 || ob_frames.size() != 0) && cycle < limit) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (cw_frames.size() != 0 || wr_frames.size() != 0 || lb_frames.size() != 0 || ob_frames.size() != 0) begin
      fail($sformatf("streams incomplete: window %0d, writes %0d, luma %0d, on %0d frames left", cw_frames.size(), wr_frames.size(), lb_frames.size(), ob_frames.size()));
    end
    if (on_starts != on_frames) begin
      fail($sformatf("on_frame_start pulsed %0d times for %0d on frames", on_starts, on_frames));
    end
    if (check_stalls != 0 && stalls != 0) begin
      fail($sformatf("input stalled for %0d cycles", stalls));
    end
    $display("cycles %0d, input stalls %0d, beats: window %0d, writes %0d, luma %0d, on %0d", cycle, stalls, cw_beats, wr_beats, lb_beats, ob_beats);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
