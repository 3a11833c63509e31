// Differencing unit. Each vector takes one of eight block slots and, unless the
// frame has no reference, issues one 8-beat read per raw row of the off block at
// the rounded vector. The returned beats fill the slot in the two fetched-block
// SRAMs. Slots are read back in block order, one pixel pair a cycle, into a small
// queue that meets the on-block stream, and on minus off, clamped at zero, leaves
// through the IR skid buffer.
module ir_diff (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Vectors
  input  logic              mv_valid,
  output logic              mv_ready,
  input  logic signed [6:0] mv_x,
  input  logic signed [2:0] mv_y,
  input  logic              mv_no_reference,
  input  logic              mv_sof,
  input  logic              mv_eof,
  input  logic              on_frame_start,
  input  logic [5:0]        mv_bx,
  input  logic [7:0]        mv_band,
  input  logic              mv_short,
  input  logic [10:0]       mv_width,
  input  logic [10:0]       mv_height,

  input  logic [31:0]       ref_raw_base,

  // On blocks
  input  logic [23:0]       ob_data,
  input  logic              ob_valid,
  output logic              ob_ready,
  input  logic              ob_first,
  input  logic              ob_last,
  input  logic              ob_sof,
  input  logic              ob_eof,

  // Block fetch
  output logic              rq_valid,
  input  logic              rq_ready,
  output logic [31:0]       rq_addr,
  output logic [7:0]        rq_beats,
  input  logic [63:0]       rs_data,
  input  logic              rs_valid,
  output logic              rs_ready,
  input  logic              rs_last,
  input  logic              rs_error,

  output logic              fetch_open,

  // IR output
  output logic [23:0]       ir_data,
  output logic              ir_valid,
  input  logic              ir_ready,
  output logic              ir_sof,
  output logic              ir_eob
);

  localparam int SLOTS = 8;
  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_PLACE,
    FETCH_MULTIPLY,
    FETCH_OFFSET,
    FETCH_ADDRESS,
    FETCH_ISSUE
  } fetch_state_t;

  fetch_state_t fetch_state;

  // Datapath clock gate
  logic gated_clk;
  logic datapath_enable;
  logic [3:0] slots_used;
  logic flight1_valid;
  logic flight2_valid;

  assign datapath_enable = (slots_used != 4'd0) | flight1_valid | flight2_valid;

  clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Slot table
  logic [2:0]       alloc_slot;
  logic [SLOTS-1:0] slot_filled;
  logic [SLOTS-1:0] slot_short;
  logic [SLOTS-1:0] slot_eof;
  logic [SLOTS-1:0] slot_no_reference;
  logic             mv_take;
  logic             slot_release;

  assign mv_ready = (fetch_state == FETCH_IDLE) & (slots_used < 4'(SLOTS));
  assign mv_take = mv_valid & mv_ready;

  // Frame settings
  logic [10:0] frame_width;
  logic [10:0] frame_height;
  logic [31:0] frame_base;

  always_ff @(posedge clk) begin
    if (mv_take & mv_sof) begin
      frame_width <= mv_width;
      frame_height <= mv_height;
      frame_base <= ref_raw_base;
    end
  end

  // Block fields
  logic signed [6:0] vector_x;
  logic signed [2:0] vector_y;
  logic [5:0]        block_column;
  logic [7:0]        block_band;
  logic              block_short;
  logic [2:0]        fetch_slot;

  always_ff @(posedge clk) begin
    if (mv_take) begin
      vector_x <= mv_x;
      vector_y <= mv_y;
      block_column <= mv_bx;
      block_band <= mv_band;
      block_short <= mv_short;
      fetch_slot <= alloc_slot;
    end
  end

  // Rounded fetch origin
  logic signed [7:0]  rounded_x;
  logic signed [3:0]  rounded_y;
  logic signed [12:0] raw_x;
  logic signed [12:0] raw_y;
  logic signed [12:0] limit_x;
  logic signed [12:0] limit_y;
  logic [10:0]        origin_x;
  logic [10:0]        origin_y;

  // Halves round away from zero: (v + 1) >> 1 for v >= 0, v >>> 1 below zero.
  assign rounded_x = $signed({vector_x[6], vector_x} + {7'd0, !vector_x[6]}) >>> 1;
  assign rounded_y = $signed({vector_y[2], vector_y} + {3'd0, !vector_y[2]}) >>> 1;

  assign raw_x = $signed({2'b00, block_column, 5'd0}) + 13'(rounded_x * 4);
  assign raw_y = $signed({2'b00, block_band, 3'd0}) + 13'(rounded_y * 4);
  assign limit_x = $signed({2'b00, frame_width}) - 13'sd32;
  assign limit_y = $signed({2'b00, frame_height}) - (block_short ? 13'sd4 : 13'sd8);

  // Fetch addresses
  logic [14:0] line_blocks;
  logic [22:0] block_offset;
  logic [31:0] row_address;
  logic [2:0]  rows_left;

  assign rq_valid = fetch_state == FETCH_ISSUE;
  assign rq_addr = row_address;
  assign rq_beats = 8'd8;

  always_ff @(posedge clk) begin
    case (fetch_state)
      FETCH_PLACE: begin
        if (raw_x < 0) begin
          origin_x <= 11'd0;
        end else if (raw_x > limit_x) begin
          origin_x <= limit_x[10:0];
        end else begin
          origin_x <= raw_x[10:0];
        end
        if (raw_y < 0) begin
          origin_y <= 11'd0;
        end else if (raw_y > limit_y) begin
          origin_y <= limit_y[10:0];
        end else begin
          origin_y <= raw_y[10:0];
        end
        rows_left <= block_short ? 3'd3 : 3'd7;
      end
      FETCH_MULTIPLY: begin
        line_blocks <= origin_y[10:2] * frame_width[10:5];
      end
      FETCH_OFFSET: begin
        block_offset <= {line_blocks, 8'd0} + {11'd0, origin_x, 1'b0};
      end
      FETCH_ADDRESS: begin
        row_address <= frame_base + {9'd0, block_offset};
      end
      FETCH_ISSUE: begin
        if (rq_ready) begin
          row_address <= row_address + {20'd0, frame_width, 1'b0};
          rows_left <= rows_left - 3'd1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (mv_take & !mv_no_reference) begin
            fetch_state <= FETCH_PLACE;
          end
        end
        FETCH_PLACE: begin
          fetch_state <= FETCH_MULTIPLY;
        end
        FETCH_MULTIPLY: begin
          fetch_state <= FETCH_OFFSET;
        end
        FETCH_OFFSET: begin
          fetch_state <= FETCH_ADDRESS;
        end
        FETCH_ADDRESS: begin
          fetch_state <= FETCH_ISSUE;
        end
        FETCH_ISSUE: begin
          if (rq_ready & (rows_left == 3'd0)) begin
            fetch_state <= FETCH_IDLE;
          end
        end
        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

  // Fetched slots in request order
  logic [2:0] receive_queue [SLOTS];
  logic [2:0] receive_write;
  logic [2:0] receive_read;
  logic [3:0] receive_count;
  logic [2:0] receive_slot;
  logic [5:0] receive_beat;
  logic       receive_push;
  logic       receive_done;
  logic       rs_take;

  assign receive_push = fetch_state == FETCH_ADDRESS;
  assign receive_slot = receive_queue[receive_read];
  assign rs_take = rs_valid & rs_ready;
  assign receive_done = rs_take & (receive_beat == (slot_short[receive_slot] ? 6'd31 : 6'd63));

  always_ff @(posedge clk) begin
    if (receive_push) begin
      receive_queue[receive_write] <= fetch_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_write <= 3'd0;
      receive_read <= 3'd0;
      receive_count <= 4'd0;
      receive_beat <= 6'd0;
      rs_ready <= 1'b0;
    end else begin
      rs_ready <= 1'b1;
      if (receive_push) begin
        receive_write <= receive_write + 3'd1;
      end
      if (receive_done) begin
        receive_read <= receive_read + 3'd1;
      end
      receive_count <= receive_count + 4'(receive_push) - 4'(receive_done);
      if (receive_done) begin
        receive_beat <= 6'd0;
      end else if (rs_take) begin
        receive_beat <= receive_beat + 6'd1;
      end
    end
  end

  // On frames in flight, from their start at the strip buffer to the landing
  // of their last fetch. A new off frame's first write waits for all of them,
  // so it never replaces a reference that an earlier on frame still needs.
  logic [1:0] open_frames;
  logic       frame_ends_fetched;
  logic       frame_ends_unfetched;

  assign frame_ends_fetched = receive_done & slot_eof[receive_slot];
  assign frame_ends_unfetched = mv_take & mv_eof & mv_no_reference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_frames <= 2'd0;
    end else begin
      open_frames <= open_frames + 2'(on_frame_start) - 2'(frame_ends_fetched) - 2'(frame_ends_unfetched);
    end
  end

  assign fetch_open = open_frames != 2'd0;

  // SRAM writes
  logic        write_enable;
  logic [8:0]  write_address;
  logic [23:0] write_pair0;
  logic [23:0] write_pair1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= rs_take;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rs_take) begin
      write_address <= {receive_slot, receive_beat};
      write_pair0 <= {rs_data[27:16], rs_data[11:0]};
      write_pair1 <= {rs_data[59:48], rs_data[43:32]};
    end
  end

  // Slot bookkeeping
  logic [2:0] read_slot;
  logic [6:0] read_index;
  logic       read_issue;
  logic [2:0] queue_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_slot <= 3'd0;
      slots_used <= 4'd0;
      slot_filled <= '0;
      slot_short <= '0;
      slot_eof <= '0;
      slot_no_reference <= '0;
    end else begin
      if (mv_take) begin
        alloc_slot <= alloc_slot + 3'd1;
        slot_short[alloc_slot] <= mv_short;
        slot_eof[alloc_slot] <= mv_eof;
        slot_no_reference[alloc_slot] <= mv_no_reference;
      end
      slots_used <= slots_used + 4'(mv_take) - 4'(slot_release);
      for (int s = 0; s < SLOTS; s++) begin
        if (mv_take && (alloc_slot == 3'(s))) begin
          slot_filled[s] <= mv_no_reference;
        end else if (receive_done && (receive_slot == 3'(s))) begin
          slot_filled[s] <= 1'b1;
        end else if (slot_release && (read_slot == 3'(s))) begin
          slot_filled[s] <= 1'b0;
        end
      end
    end
  end

  // Read-back into the off queue. A read is issued only when the queue has room
  // for it and for every read still in flight, because SRAM data cannot wait.
  logic        read_enable;
  logic [8:0]  read_address;
  logic        flight1_select;
  logic        flight1_zero;
  logic        flight2_select;
  logic        flight2_zero;

  assign read_issue = (slots_used != 4'd0)
                    & slot_filled[read_slot]
                    & ((3'(flight1_valid) + 3'(flight2_valid) + queue_count) < 3'(QUEUE_DEPTH));
  assign slot_release = read_issue & (read_index == (slot_short[read_slot] ? 7'd63 : 7'd127));
  assign read_enable = read_issue & !slot_no_reference[read_slot];
  assign read_address = {read_slot, read_index[6:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 3'd0;
      read_index <= 7'd0;
      flight1_valid <= 1'b0;
      flight2_valid <= 1'b0;
    end else begin
      if (slot_release) begin
        read_slot <= read_slot + 3'd1;
        read_index <= 7'd0;
      end else if (read_issue) begin
        read_index <= read_index + 7'd1;
      end
      flight1_valid <= read_issue;
      flight2_valid <= flight1_valid;
    end
  end

  always_ff @(posedge clk) begin
    flight1_select <= read_index[0];
    flight1_zero <= slot_no_reference[read_slot];
    flight2_select <= flight1_select;
    flight2_zero <= flight1_zero;
  end

  // Fetched-block SRAMs: pixels 0-1 of a beat in u_sram[0], 2-3 in u_sram[1]
  logic [63:0] read_words;

  sram_2p_512x32 u_sram [1:0] (
    .clk(clk),
    .write_enable(write_enable),
    .write_addr(write_address),
    .wdata({8'd0, write_pair1, 8'd0, write_pair0}),
    .read_enable(read_enable),
    .read_addr(read_address),
    .rdata(read_words)
  );

  // Read capture
  logic [23:0] read_pair0;
  logic [23:0] read_pair1;

  always_ff @(posedge gated_clk) begin
    read_pair0 <= read_words[23:0];
    read_pair1 <= read_words[55:32];
  end

  // Off queue
  logic [23:0] queue_pairs [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [23:0] off_pair;
  logic        queue_pop;
  logic        ir_in_ready;

  always_ff @(posedge gated_clk) begin
    if (flight2_valid) begin
      if (flight2_zero) begin
        queue_pairs[queue_write] <= 24'd0;
      end else if (flight2_select) begin
        queue_pairs[queue_write] <= read_pair1;
      end else begin
        queue_pairs[queue_write] <= read_pair0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (flight2_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(flight2_valid) - 3'(queue_pop);
    end
  end

  assign off_pair = queue_pairs[queue_read];

  // Subtract
  logic [11:0] ir_even;
  logic [11:0] ir_odd;

  assign ir_even = (ob_data[11:0] > off_pair[11:0]) ? (ob_data[11:0] - off_pair[11:0]) : 12'd0;
  assign ir_odd = (ob_data[23:12] > off_pair[23:12]) ? (ob_data[23:12] - off_pair[23:12]) : 12'd0;

  assign ob_ready = (queue_count != 3'd0) & ir_in_ready;
  assign queue_pop = ob_valid & ob_ready;

  // IR skid
  skid_buffer #(
    .WIDTH(26)
  ) u_ir_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_data({ob_sof, ob_last, ir_odd, ir_even}),
    .in_valid(ob_valid & (queue_count != 3'd0)),
    .in_ready(ir_in_ready),
    .out_data({ir_sof, ir_eob, ir_data}),
    .out_valid(ir_valid),
    .out_ready(ir_ready)
  );

endmodule
