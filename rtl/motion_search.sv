// Motion search of the on frame. Luma blocks load into one half of a
// double-buffered block register while the other half is searched. For each
// block we fill a 7 x 35 byte reference window from the reference rows, run
// the 80 candidates through the SAD engines with the centre first on engine 0,
// and pass the winner on as the block's vector and as the next block's left
// vector.
module motion_search #(
  parameter int NUM_ENGINES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [63:0]         lb_data,
  input  logic                lb_valid,
  output logic                lb_ready,
  input  logic                lb_first,
  input  logic                lb_last,
  input  logic                lb_sof,
  input  logic                lb_eof,
  input  logic [5:0]          lb_bx,
  input  logic [7:0]          lb_band,
  input  logic                lb_short,
  input  logic [10:0]         lb_width,
  input  logic [10:0]         lb_height,
  input  logic                ref_busy,
  input  logic                ref_valid,
  input  logic [10:0]         ref_width,
  input  logic [10:0]         ref_height,
  output logic                rr_frame_start,
  output logic [10:0]         rr_width,
  output logic [10:0]         rr_height,
  output logic [7:0]          rr_need_band,
  output logic                rr_need_valid,
  input  logic                rr_band_ready,
  output logic                rr_rd_valid,
  output logic [9:0]          rr_rd_row,
  output logic [5:0]          rr_rd_word,
  input  logic [127:0]        rr_rd_data,
  output logic                mv_valid,
  input  logic                mv_ready,
  output logic signed [6:0]   mv_x,
  output logic signed [2:0]   mv_y,
  output logic                mv_no_reference,
  output logic                mv_sof,
  output logic                mv_eof,
  output logic [5:0]          mv_bx,
  output logic [7:0]          mv_band,
  output logic                mv_short,
  output logic [10:0]         mv_width,
  output logic [10:0]         mv_height,
  output logic                st_no_reference
);

  localparam int WINDOW_ROWS = 7;
  localparam int WINDOW_COLUMNS = 35;
  localparam int TAG_BITS = 8;
  localparam int CANDIDATES = 80;
  localparam int GROUPS = (CANDIDATES + NUM_ENGINES - 1) / NUM_ENGINES;
  localparam int FINISH_DELAY = 5;
  localparam int VECTOR_BITS = 50;

  // Block register
  logic [1:0][3:0][15:0][7:0] block_data;
  logic [1:0]                 block_full;
  logic [1:0][5:0]            block_bx;
  logic [1:0][7:0]            block_band;
  logic [1:0]                 block_short;
  logic [1:0]                 block_sof;
  logic [1:0]                 block_eof;
  logic [1:0][10:0]           block_width;
  logic [1:0][10:0]           block_height;
  logic                       load_pointer;
  logic                       search_pointer;
  logic [2:0]                 load_beat;
  logic                       load_fire;
  logic                       block_release;

  assign lb_ready = !block_full[load_pointer];
  assign load_fire = lb_valid & lb_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_full <= '0;
      load_pointer <= 1'b0;
      load_beat <= '0;
    end else begin
      if (load_fire) begin
        load_beat <= lb_last ? 3'd0 : load_beat + 3'd1;
        if (lb_last) begin
          block_full[load_pointer] <= 1'b1;
          load_pointer <= !load_pointer;
        end
      end
      if (block_release) begin
        block_full[search_pointer] <= 1'b0;
      end
    end
  end

  // Block register slots, one clock gate for each 8-byte slot
  for (genvar b = 0; b < 2; b++) begin : g_block
    for (genvar t = 0; t < 8; t++) begin : g_slot
      logic             slot_clk;
      logic [7:0][7:0]  slot_data;

      clock_gate u_slot_gate (
        .clk(clk),
        .enable(load_fire && (load_pointer == 1'(b)) && (load_beat == 3'(t))),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_data <= lb_data;
      end

      assign block_data[b][t / 2][8 * (t % 2) +: 8] = slot_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load_fire) begin
      if (lb_first) begin
        block_bx[load_pointer] <= lb_bx;
        block_band[load_pointer] <= lb_band;
        block_short[load_pointer] <= lb_short;
        block_width[load_pointer] <= lb_width;
        block_height[load_pointer] <= lb_height;
        block_sof[load_pointer] <= lb_sof;
        block_eof[load_pointer] <= lb_eof;
      end else begin
        block_sof[load_pointer] <= block_sof[load_pointer] | lb_sof;
        block_eof[load_pointer] <= block_eof[load_pointer] | lb_eof;
      end
    end
  end

  // Block under search
  logic [5:0]  current_bx;
  logic [7:0]  current_band;
  logic        current_short;
  logic        current_sof;
  logic        current_eof;
  logic [10:0] current_width;
  logic [10:0] current_height;

  assign current_bx = block_bx[search_pointer];
  assign current_band = block_band[search_pointer];
  assign current_short = block_short[search_pointer];
  assign current_sof = block_sof[search_pointer];
  assign current_eof = block_eof[search_pointer];
  assign current_width = block_width[search_pointer];
  assign current_height = block_height[search_pointer];

  // Vector output
  logic                   vector_push;
  logic                   vector_push_ready;
  logic                   vector_no_reference;
  logic                   reference_fits;
  logic signed [6:0]      vector_x;
  logic signed [2:0]      vector_y;
  logic [VECTOR_BITS-1:0] vector_beat;
  logic [VECTOR_BITS-1:0] vector_out;

  assign vector_beat = {vector_no_reference, vector_x, vector_y, current_sof, current_eof, current_bx, current_band,
                        current_short, current_width, current_height};

  skid_buffer #(
    .WIDTH(VECTOR_BITS)
  ) u_vector_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(vector_beat),
    .in_valid(vector_push),
    .in_ready(vector_push_ready),
    .out_data(vector_out),
    .out_valid(mv_valid),
    .out_ready(mv_ready)
  );

  assign {mv_no_reference, mv_x, mv_y, mv_sof, mv_eof, mv_bx, mv_band, mv_short, mv_width, mv_height} = vector_out;

  // Block sequence
  typedef enum logic [2:0] {
    IDLE,
    REFERENCE,
    PLAN,
    SEARCH,
    NO_REFERENCE
  } search_state_t;

  search_state_t     state;
  logic              has_reference;
  logic signed [6:0] left_x;
  logic signed [2:0] left_y;
  logic              plan_load;
  logic              vector_ready;
  logic signed [6:0] found_x;
  logic signed [2:0] found_y;

  assign rr_need_valid = has_reference;
  assign plan_load = (state == PLAN) && rr_band_ready && vector_push_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      has_reference <= 1'b0;
      rr_frame_start <= 1'b0;
      st_no_reference <= 1'b0;
      rr_need_band <= '0;
      rr_width <= '0;
      rr_height <= '0;
      left_x <= '0;
      left_y <= '0;
      search_pointer <= 1'b0;
    end else begin
      rr_frame_start <= 1'b0;
      st_no_reference <= 1'b0;
      case (state)
        IDLE: begin
          if (block_full[search_pointer]) begin
            rr_need_band <= current_band;
            if (current_sof) begin
              state <= REFERENCE;
            end else if (has_reference) begin
              state <= PLAN;
            end else begin
              state <= NO_REFERENCE;
            end
          end
        end
        REFERENCE: begin
          if (!ref_busy) begin
            has_reference <= reference_fits;
            if (reference_fits) begin
              rr_frame_start <= 1'b1;
              rr_width <= current_width;
              rr_height <= current_height;
              state <= PLAN;
            end else begin
              st_no_reference <= 1'b1;
              state <= NO_REFERENCE;
            end
          end
        end
        PLAN: begin
          if (plan_load) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (vector_ready) begin
            left_x <= found_x;
            left_y <= found_y;
            search_pointer <= !search_pointer;
            if (current_eof) begin
              has_reference <= 1'b0;
            end

            // The next block of the same frame is planned at once
            if (!current_eof && block_full[!search_pointer]) begin
              rr_need_band <= block_band[!search_pointer];
              state <= PLAN;
            end else begin
              state <= IDLE;
            end
          end
        end
        NO_REFERENCE: begin
          if (vector_push_ready) begin
            search_pointer <= !search_pointer;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign vector_push = ((state == SEARCH) && vector_ready) || ((state == NO_REFERENCE) && vector_push_ready);
  assign block_release = vector_push;
  assign vector_no_reference = (state == NO_REFERENCE);

  // A reference of another geometry counts as none
  assign reference_fits = ref_valid & (ref_width == current_width) & (ref_height == current_height);
  assign vector_x = (state == NO_REFERENCE) ? 7'sd0 : found_x;
  assign vector_y = (state == NO_REFERENCE) ? 3'sd0 : found_y;

  // Window plan
  // The window covers reference columns 16k + cx - 10 to 16k + cx + 24 and rows
  // 4n - 2 to 4n + 4. Its rows are read in order, three or four 16-byte words a
  // row, and the engines start once the rows that the first group needs are
  // on their way.
  logic signed [6:0]  plan_left_x;
  logic signed [2:0]  plan_left_y;
  logic signed [6:0]  plan_centre_x;
  logic signed [10:0] plan_column;
  logic [1:0]         plan_dy_index;
  logic [2:0]         plan_rows_ahead;
  logic [4:0]         plan_start_delay;

  assign plan_left_x = (current_bx == 6'd0) ? 7'sd0 : left_x;
  assign plan_left_y = (current_bx == 6'd0) ? 3'sd0 : left_y;

  always_comb begin
    if (plan_left_x > 7'sd32) begin
      plan_centre_x = 7'sd32;
    end else if (plan_left_x < -7'sd32) begin
      plan_centre_x = -7'sd32;
    end else begin
      plan_centre_x = plan_left_x;
    end
  end

  assign plan_column = $signed({1'b0, current_bx, 4'b0000}) + 11'(plan_centre_x) - 11'sd10;

  assign plan_dy_index = 2'(plan_left_y + 3'sd2);
  assign plan_rows_ahead = {1'b0, plan_dy_index} + (current_short ? 3'd2 : 3'd4);

  always_comb begin
    if (plan_column[3:0] >= 4'd14) begin
      plan_start_delay = {plan_rows_ahead, 2'b00};
    end else begin
      plan_start_delay = 5'(plan_rows_ahead) + {1'b0, plan_rows_ahead, 1'b0};
    end
    if (!current_short) begin
      plan_start_delay = plan_start_delay - 5'd2;
    end
  end

  logic signed [6:0]  centre_x;
  logic signed [2:0]  centre_y;
  logic signed [6:0]  first_word;
  logic [3:0]         word_offset;
  logic               four_words;
  logic [5:0]         last_word;
  logic signed [10:0] first_row;
  logic [9:0]         last_row;
  logic               short_block;
  logic [6:0]         centre_position;

  always_ff @(posedge clk) begin
    if (plan_load) begin
      centre_x <= plan_centre_x;
      centre_y <= plan_left_y;
      first_word <= 7'(plan_column >>> 4);
      word_offset <= plan_column[3:0];
      four_words <= plan_column[3:0] >= 4'd14;
      last_word <= current_width[10:5] - 6'd1;
      first_row <= $signed({1'b0, current_band, 2'b00}) - 11'sd2;
      last_row <= current_height[10:1] - 10'd1;
      short_block <= current_short;
      centre_position <= 7'd20 * 7'(plan_dy_index) + 7'd10;
    end
  end

  // Window reads
  logic               fill_active;
  logic [2:0]         fill_row;
  logic [1:0]         fill_word;
  logic               fill_row_done;
  logic signed [10:0] read_row;
  logic [9:0]         source_row;
  logic signed [6:0]  read_word;
  logic               read_left;
  logic               read_right;
  logic [5:0]         source_word;

  assign fill_row_done = (fill_word == (four_words ? 2'd3 : 2'd2));
  assign read_row = first_row + 11'(fill_row);
  assign read_word = first_word + 7'(fill_word);
  assign read_left = read_word < 7'sd0;
  assign read_right = !read_left && (read_word[5:0] > last_word);

  // Rows outside the frame repeat the edge row of the same phase
  always_comb begin
    if (read_row < 11'sd0) begin
      source_row = {9'd0, read_row[0]};
    end else if (read_row > $signed({1'b0, last_row})) begin
      source_row = {last_row[9:1], read_row[0]};
    end else begin
      source_row = read_row[9:0];
    end
  end

  always_comb begin
    if (read_left) begin
      source_word = '0;
    end else if (read_right) begin
      source_word = last_word;
    end else begin
      source_word = read_word[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_row <= '0;
      fill_word <= '0;
      rr_rd_valid <= 1'b0;
      rr_rd_row <= '0;
      rr_rd_word <= '0;
    end else begin
      rr_rd_valid <= fill_active;
      if (fill_active) begin
        rr_rd_row <= source_row;
        rr_rd_word <= source_word;
      end
      if (plan_load) begin
        fill_active <= 1'b1;
        fill_row <= '0;
        fill_word <= '0;
      end else if (fill_active) begin
        if (fill_row_done) begin
          fill_word <= '0;
          fill_row <= fill_row + 3'd1;
          if (fill_row == (short_block ? 3'd4 : 3'd6)) begin
            fill_active <= 1'b0;
          end
        end else begin
          fill_word <= fill_word + 2'd1;
        end
      end
    end
  end

  // Read tags, aligned with the read data two cycles after each read
  typedef struct packed {
    logic       valid;
    logic [2:0] row;
    logic [1:0] word;
    logic       row_done;
    logic       left;
    logic       right;
  } read_tag_t;

  read_tag_t [2:0] read_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag <= '0;
    end else begin
      read_tag[0] <= '{fill_active, fill_row, fill_word, fill_row_done, read_left, read_right};
      read_tag[1] <= read_tag[0];
      read_tag[2] <= read_tag[1];
    end
  end

  // Window assembly
  // A word left or right of the frame is replaced by the two edge bytes of its
  // phase repeated, so the byte shift below also does the edge replication.
  logic [15:0][7:0]                       arrived_word;
  logic [2:0][15:0][7:0]                  staged_word;
  logic [3:0][15:0][7:0]                  row_words;
  logic [63:0][7:0]                       aligned_row;
  logic [WINDOW_ROWS-1:0][WINDOW_COLUMNS-1:0][7:0] window;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (read_tag[2].left) begin
        arrived_word[i] = rr_rd_data[8*(i % 2) +: 8];
      end else if (read_tag[2].right) begin
        arrived_word[i] = rr_rd_data[8*(14 + i % 2) +: 8];
      end else begin
        arrived_word[i] = rr_rd_data[8*i +: 8];
      end
    end
  end

  assign row_words[0] = staged_word[0];
  assign row_words[1] = staged_word[1];
  assign row_words[2] = four_words ? staged_word[2] : arrived_word;
  assign row_words[3] = arrived_word;
  assign aligned_row = row_words >> (8 * word_offset);

  // Staged words and window rows load through clock gates instead of enables
  for (genvar m = 0; m < 3; m++) begin : g_staged
    logic             staged_clk;
    logic [15:0][7:0] staged_data;

    clock_gate u_staged_gate (
      .clk(clk),
      .enable(read_tag[2].valid && !read_tag[2].row_done && (read_tag[2].word == 2'(m))),
      .test_enable(scan_en),
      .gated_clk(staged_clk)
    );

    always_ff @(posedge staged_clk) begin
      staged_data <= arrived_word;
    end

    assign staged_word[m] = staged_data;
  end

  for (genvar r = 0; r < WINDOW_ROWS; r++) begin : g_window
    logic                           row_clk;
    logic [WINDOW_COLUMNS-1:0][7:0] row_data;

    clock_gate u_row_gate (
      .clk(clk),
      .enable(read_tag[2].valid && read_tag[2].row_done && (read_tag[2].row == 3'(r))),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= aligned_row[WINDOW_COLUMNS-1:0];
    end

    assign window[r] = row_data;
  end

  // Candidate schedule
  // Engine 0 runs one cycle ahead of the others, so that the centre reaches
  // the best register alone and each group stays in candidate order there.
  logic       start_waiting;
  logic [4:0] start_count;
  logic       lead_run;
  logic [5:0] lead_group;
  logic [1:0] lead_row;
  logic [6:0] lead_base;
  logic       lag_run;
  logic [5:0] lag_group;
  logic [1:0] lag_row;
  logic [6:0] lag_base;
  logic [1:0] last_candidate_row;

  assign last_candidate_row = short_block ? 2'd1 : 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_waiting <= 1'b0;
      start_count <= '0;
      lead_run <= 1'b0;
      lead_group <= '0;
      lead_row <= '0;
      lead_base <= '0;
      lag_run <= 1'b0;
      lag_group <= '0;
      lag_row <= '0;
      lag_base <= '0;
    end else begin
      if (plan_load) begin
        start_waiting <= 1'b1;
        start_count <= plan_start_delay;
      end else if (start_waiting) begin
        if (start_count == 5'd0) begin
          start_waiting <= 1'b0;
          lead_run <= 1'b1;
          lead_group <= '0;
          lead_row <= '0;
          lead_base <= '0;
        end else begin
          start_count <= start_count - 5'd1;
        end
      end
      if (lead_run) begin
        if (lead_row == last_candidate_row) begin
          lead_row <= '0;
          lead_group <= lead_group + 6'd1;
          lead_base <= lead_base + 7'(NUM_ENGINES);
          if (lead_group == 6'(GROUPS - 1)) begin
            lead_run <= 1'b0;
          end
        end else begin
          lead_row <= lead_row + 2'd1;
        end
      end
      lag_run <= lead_run;
      lag_group <= lead_group;
      lag_row <= lead_row;
      lag_base <= lead_base;
    end
  end

  // Candidate of one engine slot: tag {centre, dy + 2, dx + 10}
  function automatic logic [TAG_BITS:0] candidate(input logic [6:0] index, input logic [6:0] centre_at,
                                                  input logic signed [2:0] centre_dy);
    logic [6:0] ordinal;
    logic [6:0] position;
    logic [1:0] dy_index;
    logic [6:0] dx_index;
    if (index == 7'd0) begin
      candidate = {1'b1, 1'b1, 2'(centre_dy + 3'sd2), 5'd10};
    end else begin
      ordinal = index - 7'd1;
      position = (ordinal >= centre_at) ? ordinal + 7'd1 : ordinal;
      if (position >= 7'd60) begin
        dy_index = 2'd3;
        dx_index = position - 7'd60;
      end else if (position >= 7'd40) begin
        dy_index = 2'd2;
        dx_index = position - 7'd40;
      end else if (position >= 7'd20) begin
        dy_index = 2'd1;
        dx_index = position - 7'd20;
      end else begin
        dy_index = 2'd0;
        dx_index = position;
      end
      candidate = {index < 7'(CANDIDATES), 1'b0, dy_index, dx_index[4:0]};
    end
  endfunction

  // Engine controls
  logic [NUM_ENGINES-1:0]                   row_valid;
  logic [NUM_ENGINES-1:0][2:0]              select_row;
  logic [NUM_ENGINES-1:0][4:0]              select_column;
  logic [NUM_ENGINES-1:0]                   row_first;
  logic [NUM_ENGINES-1:0]                   row_last;
  logic [NUM_ENGINES-1:0][TAG_BITS-1:0]     row_tag;
  logic [NUM_ENGINES-1:0][TAG_BITS:0]       slot;
  logic [1:0]                               lead_block_row;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (e == 0) begin
        slot[e] = candidate(lead_base, centre_position, centre_y);
      end else begin
        slot[e] = candidate(lag_base + 7'(e), centre_position, centre_y);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (e == 0) begin
          row_valid[e] <= lead_run & slot[e][TAG_BITS];
        end else begin
          row_valid[e] <= lag_run & slot[e][TAG_BITS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (e == 0) begin
        select_row[e] <= 3'(slot[e][6:5]) + 3'(lead_row);
        row_first[e] <= lead_row == 2'd0;
        row_last[e] <= lead_row == last_candidate_row;
      end else begin
        select_row[e] <= 3'(slot[e][6:5]) + 3'(lag_row);
        row_first[e] <= lag_row == 2'd0;
        row_last[e] <= lag_row == last_candidate_row;
      end
      select_column[e] <= slot[e][4:0];
      row_tag[e] <= slot[e][TAG_BITS-1:0];
    end
    lead_block_row <= lead_row;
  end

  // Block rows, shared by the engines
  logic [15:0][7:0] lead_block;
  logic [15:0][7:0] lag_block;

  always_ff @(posedge clk) begin
    lead_block <= block_data[search_pointer][lead_block_row];
    lag_block <= lead_block;
  end

  // Engines
  logic [NUM_ENGINES-1:0][13:0]         engine_sad;
  logic [NUM_ENGINES-1:0]               engine_valid;
  logic [NUM_ENGINES-1:0][TAG_BITS-1:0] engine_tag;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    sad_engine #(
      .WINDOW_ROWS(WINDOW_ROWS),
      .WINDOW_COLUMNS(WINDOW_COLUMNS),
      .TAG_BITS(TAG_BITS)
    ) u_sad_engine (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .window(window),
      .select_row(select_row[e]),
      .select_column(select_column[e]),
      .row_valid(row_valid[e]),
      .row_first(row_first[e]),
      .row_last(row_last[e]),
      .row_tag(row_tag[e]),
      .block_row((e == 0) ? lead_block : lag_block),
      .sad(engine_sad[e]),
      .sad_valid(engine_valid[e]),
      .sad_tag(engine_tag[e])
    );
  end

  // Best candidate
  logic [13:0]         best_sad;
  logic [TAG_BITS-1:0] best_tag;

  best_update #(
    .NUM_ENGINES(NUM_ENGINES),
    .TAG_BITS(TAG_BITS)
  ) u_best_update (
    .clk(clk),
    .load(engine_valid[0] & engine_tag[0][TAG_BITS-1]),
    .sad(engine_sad),
    .sad_valid(engine_valid),
    .sad_tag(engine_tag),
    .best_sad(best_sad),
    .best_tag(best_tag)
  );

  // Search end
  logic [FINISH_DELAY-1:0] finish_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_pipe <= '0;
    end else begin
      finish_pipe <= {finish_pipe[FINISH_DELAY-2:0],
                      lag_run && (lag_group == 6'(GROUPS - 1)) && (lag_row == last_candidate_row)};
    end
  end

  assign vector_ready = finish_pipe[FINISH_DELAY-1];
  assign found_x = centre_x + 7'(best_tag[4:0]) - 7'sd10;
  assign found_y = 3'(best_tag[6:5]) - 3'sd2;

endmodule
