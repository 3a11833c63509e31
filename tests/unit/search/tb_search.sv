// Motion search and reference rows against a reference search in the testbench
module tb_search;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int NUM_ENGINES = 3;

  localparam int FRAMES = 5;
  localparam int MAX_PIXELS = 16384;
  localparam int MEMORY_BYTES = 1 << 20;
  localparam int CYCLE_LIMIT = 400000;

  // Clock and reset
  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Unit ports
  logic [63:0]  lb_data;
  logic         lb_valid;
  logic         lb_ready;
  logic         lb_first;
  logic         lb_last;
  logic         lb_sof;
  logic         lb_eof;
  logic [5:0]   lb_bx;
  logic [7:0]   lb_band;
  logic         lb_short;
  logic [10:0]  lb_width;
  logic [10:0]  lb_height;
  logic         ref_busy;
  logic         ref_valid;
  logic [31:0]  ref_luma_base;
  logic         rr_frame_start;
  logic [10:0]  rr_width;
  logic [10:0]  rr_height;
  logic [7:0]   rr_need_band;
  logic         rr_need_valid;
  logic         rr_band_ready;
  logic         rr_rd_valid;
  logic [9:0]   rr_rd_row;
  logic [5:0]   rr_rd_word;
  logic [127:0] rr_rd_data;
  logic         rq_valid;
  logic         rq_ready;
  logic [31:0]  rq_addr;
  logic [7:0]   rq_beats;
  logic [63:0]  rs_data;
  logic         rs_valid;
  logic         rs_ready;
  logic         rs_last;
  logic         rs_error;
  logic         mv_valid;
  logic         mv_ready;
  logic signed [6:0] mv_x;
  logic signed [2:0] mv_y;
  logic         mv_no_reference;
  logic         mv_sof;
  logic         mv_eof;
  logic [5:0]   mv_bx;
  logic [7:0]   mv_band;
  logic         mv_short;
  logic [10:0]  mv_width;
  logic [10:0]  mv_height;
  logic         st_no_reference;

  motion_search #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_motion_search (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .lb_data(lb_data),
    .lb_valid(lb_valid),
    .lb_ready(lb_ready),
    .lb_first(lb_first),
    .lb_last(lb_last),
    .lb_sof(lb_sof),
    .lb_eof(lb_eof),
    .lb_bx(lb_bx),
    .lb_band(lb_band),
    .lb_short(lb_short),
    .lb_width(lb_width),
    .lb_height(lb_height),
    .ref_busy(ref_busy),
    .ref_valid(ref_valid),
    .ref_width(11'(frame[waiting_frame].width)),
    .ref_height(11'(frame[waiting_frame].height)),
    .rr_frame_start(rr_frame_start),
    .rr_width(rr_width),
    .rr_height(rr_height),
    .rr_need_band(rr_need_band),
    .rr_need_valid(rr_need_valid),
    .rr_band_ready(rr_band_ready),
    .rr_rd_valid(rr_rd_valid),
    .rr_rd_row(rr_rd_row),
    .rr_rd_word(rr_rd_word),
    .rr_rd_data(rr_rd_data),
    .mv_valid(mv_valid),
    .mv_ready(mv_ready),
    .mv_x(mv_x),
    .mv_y(mv_y),
    .mv_no_reference(mv_no_reference),
    .mv_sof(mv_sof),
    .mv_eof(mv_eof),
    .mv_bx(mv_bx),
    .mv_band(mv_band),
    .mv_short(mv_short),
    .mv_width(mv_width),
    .mv_height(mv_height),
    .st_no_reference(st_no_reference)
  );

  ref_rows u_ref_rows (
    .clk(clk),
    .rst_n(rst_n),
    .frame_start(rr_frame_start),
    .width(rr_width),
    .height(rr_height),
    .ref_luma_base(ref_luma_base),
    .need_band(rr_need_band),
    .need_valid(rr_need_valid),
    .band_ready(rr_band_ready),
    .rd_valid(rr_rd_valid),
    .rd_row(rr_rd_row),
    .rd_word(rr_rd_word),
    .rd_data(rr_rd_data),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_addr(rq_addr),
    .rq_beats(rq_beats),
    .rs_data(rs_data),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_last(rs_last),
    .rs_error(rs_error)
  );

  // Frames of the run
  typedef struct {
    int width;
    int height;
    bit has_reference;
    int luma_base;
    int busy_cycles;
    bit full_speed;
  } frame_t;

  frame_t frame [FRAMES];
  logic [7:0] reference_image [FRAMES][MAX_PIXELS];
  logic [7:0] on_image [FRAMES][MAX_PIXELS];
  logic [7:0] memory [MEMORY_BYTES];

  int errors;
  int frame_errors [FRAMES];
  bit inject_fault;

  function automatic int half_width(int f);
    return frame[f].width / 2;
  endfunction

  function automatic int half_height(int f);
    return frame[f].height / 2;
  endfunction

  function automatic int bands_of(int f);
    return (half_height(f) + 3) / 4;
  endfunction

  function automatic int blocks_of(int f);
    return frame[f].width / 32;
  endfunction

  function automatic bit short_band(int f, int band);
    return (4 * band + 4) > half_height(f);
  endfunction

  // Reference pixel with edge replication of period 2
  function automatic int phase_clamp(int index, int size);
    if (index < 0) begin
      return index & 1;
    end
    if (index >= size) begin
      return size - 2 + (index & 1);
    end
    return index;
  endfunction

  function automatic int reference_pixel(int f, int x, int y);
    int cx;
    int cy;
    cx = phase_clamp(x, half_width(f));
    cy = phase_clamp(y, half_height(f));
    return int'(reference_image[f][cy * half_width(f) + cx]);
  endfunction

  function automatic int on_pixel(int f, int x, int y);
    return int'(on_image[f][y * half_width(f) + x]);
  endfunction

  // Expected results, in block order
  typedef struct {
    bit no_reference;
    int x;
    int y;
    int bx;
    int band;
    bit short_block;
    bit sof;
    bit eof;
    int width;
    int height;
    int frame_index;
  } vector_t;

  typedef int sad_table_t [4][20];

  vector_t    expected [$];
  sad_table_t expected_sad [$];
  int         expected_centre_x [$];

  int cover_centre_tie;
  int cover_later_tie;
  int cover_clamp;
  int cover_short;
  int cover_edge_columns;
  int cover_edge_rows;

  task automatic reference_search(int f);
    int left_x;
    int left_y;
    int centre_x;
    int rows;
    int s;
    int best;
    int best_x;
    int best_y;
    int tie;
    sad_table_t sads;
    vector_t v;
    for (int n = 0; n < bands_of(f); n++) begin
      rows = short_band(f, n) ? 2 : 4;
      left_x = 0;
      left_y = 0;
      for (int k = 0; k < blocks_of(f); k++) begin
        v.no_reference = !frame[f].has_reference;
        v.bx = k;
        v.band = n;
        v.short_block = short_band(f, n);
        v.sof = (n == 0) && (k == 0);
        v.eof = (n == bands_of(f) - 1) && (k == blocks_of(f) - 1);
        v.width = frame[f].width;
        v.height = frame[f].height;
        v.frame_index = f;
        if (!frame[f].has_reference) begin
          v.x = 0;
          v.y = 0;
          expected.push_back(v);
          continue;
        end
        centre_x = (left_x > 32) ? 32 : (left_x < -32) ? -32 : left_x;
        if (left_x != centre_x) begin
          cover_clamp++;
        end
        if (short_band(f, n)) begin
          cover_short++;
        end
        if (16 * k + centre_x - 10 < 0 || 16 * k + centre_x + 24 >= half_width(f)) begin
          cover_edge_columns++;
        end
        if (4 * n - 2 < 0 || 4 * n + rows >= half_height(f)) begin
          cover_edge_rows++;
        end
        for (int dy = -2; dy <= 1; dy++) begin
          for (int dx = -10; dx <= 9; dx++) begin
            s = 0;
            for (int j = 0; j < rows; j++) begin
              for (int i = 0; i < 16; i++) begin
                int d;
                d = on_pixel(f, 16 * k + i, 4 * n + j) - reference_pixel(f, 16 * k + i + centre_x + dx, 4 * n + j + dy);
                s += (d < 0) ? -d : d;
              end
            end
            sads[dy + 2][dx + 10] = s;
          end
        end

        // Centre first, then the others in order, strictly below to replace
        best = sads[left_y + 2][10];
        best_x = centre_x;
        best_y = left_y;
        tie = 0;
        for (int dy = -2; dy <= 1; dy++) begin
          for (int dx = -10; dx <= 9; dx++) begin
            if (dx == 0 && dy == left_y) begin
              continue;
            end
            if (sads[dy + 2][dx + 10] < best) begin
              best = sads[dy + 2][dx + 10];
              best_x = centre_x + dx;
              best_y = dy;
              tie = 0;
            end else if (sads[dy + 2][dx + 10] == best) begin
              tie = 1;
            end
          end
        end
        if (tie && best_x == centre_x && best_y == left_y) begin
          cover_centre_tie++;
        end else if (tie) begin
          cover_later_tie++;
        end
        v.x = best_x;
        v.y = best_y;
        expected.push_back(v);
        expected_sad.push_back(sads);
        expected_centre_x.push_back(centre_x);
        left_x = best_x;
        left_y = best_y;
      end
    end
  endtask

  // Scenes
  function automatic int clip_byte(int value);
    return (value < 0) ? 0 : (value > 255) ? 255 : value;
  endfunction

  function automatic int noise(int amplitude);
    return int'($urandom_range(2 * amplitude)) - amplitude;
  endfunction

  task automatic random_reference(int f);
    for (int p = 0; p < half_width(f) * half_height(f); p++) begin
      reference_image[f][p] = 8'($urandom_range(255));
    end
  endtask

  task automatic on_block_from_reference(int f, int k, int n, int vx, int vy, int amplitude);
    for (int j = 0; j < 4 && 4 * n + j < half_height(f); j++) begin
      for (int i = 0; i < 16; i++) begin
        on_image[f][(4 * n + j) * half_width(f) + 16 * k + i] =
          8'(clip_byte(reference_pixel(f, 16 * k + i + vx, 4 * n + j + vy) + noise(amplitude)));
      end
    end
  endtask

  task automatic fill_reference(int f, int x0, int y0, int columns, int rows, int value);
    for (int y = y0; y < y0 + rows; y++) begin
      for (int x = x0; x < x0 + columns; x++) begin
        reference_image[f][y * half_width(f) + x] = 8'(value);
      end
    end
  endtask

  task automatic copy_reference(int f, int from_x, int from_y, int to_x, int to_y);
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 16; i++) begin
        reference_image[f][(to_y + j) * half_width(f) + to_x + i] =
          reference_image[f][(from_y + j) * half_width(f) + from_x + i];
      end
    end
  endtask

  task automatic build_scenes();
    int pan [8];

    // Frame 0: no reference, ref_busy held at first
    frame[0] = '{width: 128, height: 16, has_reference: 0, luma_base: 32'h0000_1000, busy_cycles: 40, full_speed: 0};
    for (int p = 0; p < 64 * 8; p++) begin
      on_image[0][p] = 8'($urandom_range(255));
    end

    // Frame 1: pan into the clamp and past the right edge, ties, flat band, short band
    frame[1] = '{width: 256, height: 36, has_reference: 1, luma_base: 32'h0001_0000, busy_cycles: 25, full_speed: 0};
    random_reference(1);
    copy_reference(1, 22, 4, 6, 4);
    fill_reference(1, 0, 10, 60, 7, 77);
    pan = '{9, 18, 27, 36, 41, 41, 41, 41};
    for (int k = 0; k < 8; k++) begin
      on_block_from_reference(1, k, 0, pan[k], -2, 0);
    end
    on_block_from_reference(1, 0, 1, 0, 0, 0);
    on_block_from_reference(1, 1, 1, 6, 0, 0);
    for (int k = 2; k < 8; k++) begin
      on_block_from_reference(1, k, 1, 3 * k - 12, 1, 2);
    end
    for (int k = 0; k < 8; k++) begin
      on_block_from_reference(1, k, 2, -4, -1, 3);
    end
    for (int k = 0; k < 8; k++) begin
      on_block_from_reference(1, k, 3, (k < 3) ? 0 : 5, (k < 3) ? 0 : -1, (k < 3) ? 0 : 2);
    end
    for (int k = 0; k < 8; k++) begin
      on_block_from_reference(1, k, 4, -7 + k, 1, 2);
    end

    // Frame 2: narrowest frame, window wider than the frame, short band
    frame[2] = '{width: 64, height: 12, has_reference: 1, luma_base: 32'h0002_0000, busy_cycles: 0, full_speed: 0};
    random_reference(2);
    for (int n = 0; n < 2; n++) begin
      for (int k = 0; k < 2; k++) begin
        on_block_from_reference(2, k, n, noise(9), noise(2), 4);
      end
    end

    // Frame 3: full width at full rate, for the cycle count
    frame[3] = '{width: 1600, height: 16, has_reference: 1, luma_base: 32'h0004_0000, busy_cycles: 5, full_speed: 1};
    random_reference(3);
    for (int n = 0; n < 2; n++) begin
      for (int k = 0; k < 50; k++) begin
        on_block_from_reference(3, k, n, 3, -1, 3);
      end
    end

    // Frame 4: no reference again after a frame with one
    frame[4] = '{width: 64, height: 8, has_reference: 0, luma_base: 32'h0006_0000, busy_cycles: 10, full_speed: 0};
    for (int p = 0; p < 32 * 4; p++) begin
      on_image[4][p] = 8'($urandom_range(255));
    end

    // Reference frames in memory
    for (int f = 0; f < FRAMES; f++) begin
      if (frame[f].has_reference) begin
        for (int p = 0; p < half_width(f) * half_height(f); p++) begin
          memory[frame[f].luma_base + p] = reference_image[f][p];
        end
      end
    end
  endtask

  // Luma block stream
  typedef struct {
    logic [63:0] data;
    bit first;
    bit last;
    bit sof;
    bit eof;
    int bx;
    int band;
    bit short_block;
    int width;
    int height;
    bit full_speed;
  } beat_t;

  beat_t beats [$];

  task automatic queue_blocks(int f);
    beat_t b;
    int rows;
    for (int n = 0; n < bands_of(f); n++) begin
      rows = short_band(f, n) ? 2 : 4;
      for (int k = 0; k < blocks_of(f); k++) begin
        for (int t = 0; t < 2 * rows; t++) begin
          for (int i = 0; i < 8; i++) begin
            b.data[8*i +: 8] = on_image[f][(4 * n + t / 2) * half_width(f) + 16 * k + 8 * (t % 2) + i];
          end
          b.first = (t == 0);
          b.last = (t == 2 * rows - 1);
          b.sof = (n == 0) && (k == 0);
          b.eof = (n == bands_of(f) - 1) && (k == blocks_of(f) - 1);
          b.bx = k;
          b.band = n;
          b.short_block = short_band(f, n);
          b.width = frame[f].width;
          b.height = frame[f].height;
          b.full_speed = frame[f].full_speed;
          beats.push_back(b);
        end
      end
    end
  endtask

  int lb_gap;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_valid <= 1'b0;
      lb_gap <= 0;
    end else if (!lb_valid || lb_ready) begin
      if (lb_gap > 0) begin
        lb_valid <= 1'b0;
        lb_gap <= lb_gap - 1;
      end else if (beats.size() > 0) begin
        beat_t b;
        b = beats.pop_front();
        lb_valid <= 1'b1;
        lb_data <= b.data;
        lb_first <= b.first;
        lb_last <= b.last;
        lb_sof <= b.sof && b.first;
        lb_eof <= b.eof && b.last;
        lb_bx <= 6'(b.bx);
        lb_band <= 8'(b.band);
        lb_short <= b.short_block;
        lb_width <= 11'(b.width);
        lb_height <= 11'(b.height);
        lb_gap <= (b.full_speed || $urandom_range(3) != 0) ? 0 : int'($urandom_range(6));
      end else begin
        lb_valid <= 1'b0;
      end
    end
  end

  // Reference state: busy at each frame's first block, then the frame's validity
  int decided_frames;
  int busy_count;
  int waiting_frame;
  int active_frame;

  assign waiting_frame = (decided_frames < FRAMES) ? decided_frames : FRAMES - 1;
  assign active_frame = (decided_frames > 0) ? decided_frames - 1 : 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_frames <= 0;
      busy_count <= 0;
      ref_busy <= 1'b1;
      ref_valid <= 1'b0;
    end else begin
      if (rr_frame_start || st_no_reference) begin
        decided_frames <= decided_frames + 1;
        busy_count <= 0;
        ref_busy <= 1'b1;
        ref_valid <= 1'($urandom_range(1));
      end else if (u_motion_search.state == 3'd1) begin
        busy_count <= busy_count + 1;
        if (busy_count >= frame[waiting_frame].busy_cycles) begin
          ref_busy <= 1'b0;
          ref_valid <= frame[waiting_frame].has_reference;
        end else begin
          ref_valid <= 1'($urandom_range(1));
        end
      end
    end
  end

  assign ref_luma_base = frame[waiting_frame].luma_base;

  // Memory behind the reference-row client
  typedef struct {
    int addr;
    int beats;
    int due;
  } request_t;

  request_t requests [$];
  int cycle;
  int response_beat;
  bit presenting;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_ready <= 1'b0;
    end else begin
      rq_ready <= frame[active_frame].full_speed ? 1'b1 : 1'($urandom_range(3) != 0);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
      response_beat = 0;
      presenting = 0;
    end else begin
      if (rq_valid && rq_ready) begin
        request_t r;
        int f;
        f = active_frame;
        r.addr = int'(rq_addr);
        r.beats = int'(rq_beats);
        r.due = cycle + (frame[f].full_speed ? 20 : 10 + int'($urandom_range(40)));
        if (!frame[f].has_reference || r.addr < frame[f].luma_base ||
            r.addr + 8 * r.beats > frame[f].luma_base + half_width(f) * half_height(f) ||
            r.beats != frame[f].width / 16 || (r.addr - frame[f].luma_base) % half_width(f) != 0) begin
          $display("ERROR: frame %0d request at %h for %0d beats is outside the reference rows", f, rq_addr, rq_beats);
          errors++;
          frame_errors[f]++;
        end
        requests.push_back(r);
      end

      // Beats of the oldest request, in order, with random gaps
      if (rs_valid && rs_ready) begin
        presenting = 0;
        if (response_beat == requests[0].beats - 1) begin
          void'(requests.pop_front());
          response_beat = 0;
        end else begin
          response_beat = response_beat + 1;
        end
      end
      if (!presenting && requests.size() > 0 && cycle >= requests[0].due &&
          (frame[active_frame].full_speed || $urandom_range(4) != 0)) begin
        int addr;
        addr = requests[0].addr + 8 * response_beat;
        presenting = 1;
        rs_last <= (response_beat == requests[0].beats - 1);
        for (int i = 0; i < 8; i++) begin
          rs_data[8*i +: 8] <= memory[addr + i];
        end
        if (inject_fault && addr == frame[1].luma_base + 5 * 128 + 16) begin
          rs_data[7:0] <= memory[addr] ^ 8'h5A;
        end
      end
      rs_valid <= presenting;
    end
  end

  // Vector sink
  int received;
  int sad_checks;
  int no_reference_pulses;
  int frame_start_pulses;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mv_ready <= 1'b0;
    end else begin
      mv_ready <= (expected.size() > 0 && frame[expected[0].frame_index].full_speed) ? 1'b1 : 1'($urandom_range(4) != 0);
    end
  end

  always @(posedge clk) begin
    if (rst_n && mv_valid && mv_ready) begin
      vector_t v;
      if (expected.size() == 0) begin
        $display("ERROR: vector beyond the expected ones");
        errors++;
      end else begin
        v = expected.pop_front();
        if (mv_no_reference !== v.no_reference || int'(mv_x) != v.x || int'(mv_y) != v.y || int'(mv_bx) != v.bx ||
            int'(mv_band) != v.band || mv_short !== v.short_block || mv_sof !== v.sof || mv_eof !== v.eof ||
            int'(mv_width) != v.width || int'(mv_height) != v.height) begin
          $display("ERROR: frame %0d band %0d block %0d: got vector (%0d, %0d) no_ref %0b short %0b sof %0b eof %0b, expected (%0d, %0d) no_ref %0b short %0b sof %0b eof %0b",
                   v.frame_index, v.band, v.bx, mv_x, mv_y, mv_no_reference, mv_short, mv_sof, mv_eof,
                   v.x, v.y, v.no_reference, v.short_block, v.sof, v.eof);
          errors++;
          frame_errors[v.frame_index]++;
        end
        received++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (st_no_reference) begin
        no_reference_pulses++;
      end
      if (rr_frame_start) begin
        frame_start_pulses++;
      end
    end
  end

  // Engine SADs against the reference sads of the block under search
  int searched_block;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (u_motion_search.engine_valid[e]) begin
          int dy_index;
          int dx_index;
          int want;
          dy_index = int'(u_motion_search.engine_tag[e][6:5]);
          dx_index = int'(u_motion_search.engine_tag[e][4:0]);
          if (searched_block >= expected_sad.size()) begin
            $display("ERROR: engine %0d result with no block under search", e);
            errors++;
          end else begin
            want = expected_sad[searched_block][dy_index][dx_index];
            sad_checks++;
            if (int'(u_motion_search.engine_sad[e]) != want) begin
              $display("ERROR: searched block %0d engine %0d candidate (%0d, %0d): SAD %0d, expected %0d",
                       searched_block, e, expected_centre_x[searched_block] + dx_index - 10, dy_index - 2,
                       u_motion_search.engine_sad[e], want);
              errors++;
            end
          end
        end
      end
      if (u_motion_search.vector_push && !u_motion_search.vector_no_reference) begin
        searched_block <= searched_block + 1;
      end
    end
  end

  // Cycles between the vectors of a frame's searched blocks
  int push_cycle [$];

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (u_motion_search.vector_push && !u_motion_search.vector_no_reference) begin
        push_cycle.push_back(cycle);
      end
    end
  end

  // Window reads and engine 0's rows, for the schedule of a block
  int read_cycle [$];
  int lead_start_cycle [$];
  int lead_end_cycle [$];
  logic reading;
  logic leading;

  always @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      leading <= 1'b0;
    end else begin
      reading <= u_motion_search.rr_rd_valid;
      leading <= u_motion_search.lead_run;
      if (u_motion_search.rr_rd_valid && !reading) begin
        read_cycle.push_back(cycle);
      end
      if (u_motion_search.lead_run && !leading) begin
        lead_start_cycle.push_back(cycle);
      end
      if (!u_motion_search.lead_run && leading) begin
        lead_end_cycle.push_back(cycle);
      end
    end
  end

  function automatic int first_after(ref int cycles [$], input int after);
    foreach (cycles[i]) begin
      if (cycles[i] > after) begin
        return cycles[i];
      end
    end
    return after;
  endfunction

  // Run
  initial begin
    int seed;
    int passed;
    int failed;
    int intervals;
    int total;
    int longest;
    int index;
    int read;
    int start;
    int stop;
    int phases [4];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    inject_fault = $test$plusargs("inject_fault");
    errors = 0;
    cycle = 0;
    received = 0;
    sad_checks = 0;
    searched_block = 0;
    no_reference_pulses = 0;
    frame_start_pulses = 0;
    rs_error = 1'b0;
    rs_last = 1'b0;
    rs_data = '0;
    lb_data = '0;
    lb_first = 1'b0;
    lb_last = 1'b0;
    lb_sof = 1'b0;
    lb_eof = 1'b0;
    lb_bx = '0;
    lb_band = '0;
    lb_short = 1'b0;
    lb_width = '0;
    lb_height = '0;
    for (int f = 0; f < FRAMES; f++) begin
      frame_errors[f] = 0;
    end

    build_scenes();
    for (int f = 0; f < FRAMES; f++) begin
      reference_search(f);
      queue_blocks(f);
    end

    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    while (expected.size() > 0 && cycle < CYCLE_LIMIT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (expected.size() > 0) begin
      $display("ERROR: %0d vectors missing after %0d cycles", expected.size(), cycle);
      errors++;
    end
    if (no_reference_pulses != 2) begin
      $display("ERROR: %0d no-reference pulses, expected 2", no_reference_pulses);
      errors++;
    end
    if (frame_start_pulses != 3) begin
      $display("ERROR: %0d reference-row frame starts, expected 3", frame_start_pulses);
      errors++;
    end

    // Cycles a block, per frame with a reference
    index = 0;
    for (int f = 0; f < FRAMES; f++) begin
      if (!frame[f].has_reference) begin
        continue;
      end
      total = 0;
      longest = 0;
      intervals = 0;
      phases = '{0, 0, 0, 0};
      for (int b = 0; b < bands_of(f) * blocks_of(f); b++) begin
        if (index >= push_cycle.size()) begin
          break;
        end
        if (b > 0) begin
          read = first_after(read_cycle, push_cycle[index - 1]);
          start = first_after(lead_start_cycle, read);
          stop = first_after(lead_end_cycle, start);
          phases[0] += read - push_cycle[index - 1];
          phases[1] += start - read;
          phases[2] += stop - start;
          phases[3] += push_cycle[index] - stop;
          total += push_cycle[index] - push_cycle[index - 1];
          longest = (push_cycle[index] - push_cycle[index - 1] > longest) ? push_cycle[index] - push_cycle[index - 1] : longest;
          intervals++;
        end
        index++;
      end
      if (intervals > 0) begin
        $display("cycles per block: frame %0d (%0d x %0d, NUM_ENGINES=%0d, %0s): mean %0.1f, longest %0d over %0d blocks",
                 f, frame[f].width, frame[f].height, NUM_ENGINES, frame[f].full_speed ? "full rate" : "random stalls",
                 real'(total) / real'(intervals), longest, intervals + 1);
        if (frame[f].full_speed) begin
          $display("schedule: frame %0d, mean cycles from a vector to the first window read %0.1f, to engine 0's first row %0.1f, engine 0's rows %0.1f, from its last row to the next vector %0.1f",
                   f, real'(phases[0]) / real'(intervals), real'(phases[1]) / real'(intervals),
                   real'(phases[2]) / real'(intervals), real'(phases[3]) / real'(intervals));
        end
      end
    end

    $display("checked: %0d vectors, %0d engine SADs", received, sad_checks);
    $display("coverage: centre ties %0d, later-candidate ties %0d, clamped centres %0d, short-band blocks %0d, edge columns %0d, edge rows %0d",
             cover_centre_tie, cover_later_tie, cover_clamp, cover_short, cover_edge_columns, cover_edge_rows);
    if (cover_centre_tie == 0 || cover_later_tie == 0 || cover_clamp == 0 || cover_short == 0 ||
        cover_edge_columns == 0 || cover_edge_rows == 0) begin
      $display("ERROR: a case of the scenes was not reached");
      errors++;
    end

    passed = 0;
    failed = 0;
    for (int f = 0; f < FRAMES; f++) begin
      if (frame_errors[f] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    if (errors > 0 && failed == 0) begin
      failed = 1;
    end
    $display("search (NUM_ENGINES=%0d): %0d passed, %0d failed", NUM_ENGINES, passed, failed);
    if (errors > 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
