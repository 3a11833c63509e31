// Memory write stream of off frames. It reads the raw lines back from their
// slots once they are written, and the luma beats from the luma queue in the
// spare SRAM rows, in runs of six words for eight raw beats or four words for
// four luma beats, each run closed by wr_last. Raw words are repacked into
// beats of four 16-bit containers on the way out.
module strip_write_stream (
  input  logic          clk,
  input  logic          rst_n,

  // Frame hand-off
  input  logic          push,
  input  logic [31:0]   push_raw_base,
  input  logic [31:0]   push_luma_base,
  input  logic [10:0]   push_width,
  input  logic [10:0]   push_height,
  input  logic [4:0]    push_first_line,
  input  logic [2:0]    push_first_rotation,
  output logic          next_full,
  input  logic          error_valid,
  input  logic          error_value,

  // Written lines and luma queue
  input  logic [4:0]    lines_written,
  input  logic          luma_written,
  output logic          luma_full,

  // Slot release
  output logic          release_valid,
  output logic [3:0]    release_slot,

  // SRAM reads
  output logic          read_valid,
  output logic [2:0]    read_sram,
  output logic [9:0]    read_address,
  input  logic          read_grant,
  input  logic [319:0]  read_data,

  // Memory writes
  output logic [31:0]   wr_addr,
  output logic [63:0]   wr_data,
  output logic          wr_valid,
  input  logic          wr_ready,
  output logic          wr_last,
  output logic          wr_sof,
  output logic          wr_eof,
  output logic [31:0]   wr_ref_raw_base,
  output logic [31:0]   wr_ref_luma_base,
  output logic [10:0]   wr_ref_width,
  output logic [10:0]   wr_ref_height,
  output logic          wr_ref_error
);

  // Next frame
  logic        next_valid;
  logic [28:0] next_raw_base;
  logic [28:0] next_luma_base;
  logic [10:0] next_width;
  logic [10:0] next_height;
  logic [4:0]  next_line;
  logic [2:0]  next_rotation;
  logic        next_error;
  logic        start;
  logic        frame_done;

  // Frame
  logic        active;
  logic        first_beat;
  logic [28:0] raw_base;
  logic [28:0] luma_base;

  // Raw reads
  logic [10:0] raw_count;
  logic [4:0]  raw_line;
  logic [2:0]  raw_rotation;
  logic [2:0]  raw_sram;
  logic [5:0]  raw_quotient;
  logic [2:0]  raw_remainder;
  logic [5:0]  raw_run;
  logic        raw_done;
  logic [4:0]  raw_distance;
  logic        raw_ready;
  logic        raw_line_end;
  logic        raw_frame_end;

  // Luma reads
  logic [8:0]  luma_count;
  logic [5:0]  queue_quotient;
  logic [2:0]  queue_sram;
  logic [6:0]  luma_column;
  logic [9:0]  luma_row;
  logic        luma_done;
  logic        luma_column_end;
  logic        luma_frame_end;
  logic        luma_take;

  // Runs
  logic        run_active;
  logic        run_luma;
  logic [2:0]  run_word;
  logic        run_end;
  logic [1:0]  reserved;

  // Returned words
  logic [2:0]  return_valid;
  logic [2:0]  return_sram [3];
  logic [2:0]  return_flags [3];
  logic [63:0] return_word;

  // Word queue
  logic [63:0] queue_data [3];
  logic [2:0]  queue_flags [3];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_head;
  logic [1:0]  queue_count;
  logic [63:0] head_data;
  logic [2:0]  head_flags;
  logic        queue_pop;

  // Repacking
  logic [1:0]  rest_parts;
  logic [47:0] rest;
  logic        rest_last;
  logic        rest_eof;
  logic [47:0] pixels;
  logic        rest_beat;
  logic        beat_take;
  logic        beat_luma;
  logic [28:0] raw_address;
  logic [28:0] luma_address;

  // Frame hand-off
  assign next_full = next_valid;
  assign start = !active & next_valid;
  assign frame_done = beat_take & wr_eof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      active <= 1'b0;
    end else begin
      if (push) begin
        next_valid <= 1'b1;
      end else if (start) begin
        next_valid <= 1'b0;
      end

      if (start) begin
        active <= 1'b1;
      end else if (frame_done) begin
        active <= 1'b0;
      end
    end
  end

  // The frame error comes with the frame's last pair, after its settings were handed over.
  always_ff @(posedge clk) begin
    if (!next_valid) begin
      next_raw_base <= push_raw_base[31:3];
      next_luma_base <= push_luma_base[31:3];
      next_width <= push_width;
      next_height <= push_height;
      next_line <= push_first_line;
      next_rotation <= push_first_rotation;
      next_error <= 1'b0;
    end else if (error_valid) begin
      next_error <= error_value;
    end

    if (start) begin
      raw_base <= next_raw_base;
      luma_base <= next_luma_base;
      wr_ref_width <= next_width;
      wr_ref_height <= next_height;
      wr_ref_error <= error_valid ? error_value : next_error;
    end else if (error_valid && !next_valid) begin
      wr_ref_error <= error_value;
    end
  end

  assign wr_ref_raw_base = {raw_base, 3'd0};
  assign wr_ref_luma_base = {luma_base, 3'd0};

  // Run choice: a luma run once four beats are queued, else a raw run of a written line.
  assign raw_distance = lines_written - raw_line;
  // A line is written once the count of written lines has passed it, by 1 to 16 lines, as many as there are slots.
  assign raw_ready = (raw_distance != 5'd0) & (raw_distance <= 5'd16);
  assign luma_take = read_grant & run_luma;
  assign run_end = run_luma ? (run_word == 3'd3) : (run_word == 3'd5);
  assign raw_line_end = (raw_run + 6'd1 == wr_ref_width[10:5]);
  assign raw_frame_end = raw_line_end & (raw_count + 11'd1 == wr_ref_height);
  assign luma_column_end = (luma_column + 7'd1 == wr_ref_width[10:4]);
  assign luma_frame_end = luma_column_end & (luma_row + 10'd1 == wr_ref_height[10:1]);

  assign read_valid = run_active & (reserved != 2'd3);
  assign read_sram = run_luma ? queue_sram : raw_sram;
  assign read_address = run_luma ? {4'b1111, queue_quotient} : {raw_quotient, raw_line[3:0]};
  assign release_valid = read_grant & !run_luma & run_end & raw_line_end;
  assign release_slot = raw_line[3:0];
  assign luma_full = (luma_count >= 9'd320);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_luma <= 1'b0;
      run_word <= 3'd0;
      raw_count <= 11'd0;
      raw_line <= 5'd0;
      raw_rotation <= 3'd0;
      raw_sram <= 3'd0;
      raw_quotient <= 6'd0;
      raw_remainder <= 3'd0;
      raw_run <= 6'd0;
      raw_done <= 1'b0;
      luma_count <= 9'd0;
      queue_quotient <= 6'd0;
      queue_sram <= 3'd0;
      luma_column <= 7'd0;
      luma_row <= 10'd0;
      luma_done <= 1'b0;
    end else begin
      luma_count <= luma_count + {8'd0, luma_written} - {8'd0, luma_take};

      if (start) begin
        raw_count <= 11'd0;
        raw_line <= next_line;
        raw_rotation <= next_rotation;
        raw_sram <= next_rotation;
        raw_quotient <= 6'd0;
        raw_remainder <= 3'd0;
        raw_run <= 6'd0;
        raw_done <= 1'b0;
        luma_column <= 7'd0;
        luma_row <= 10'd0;
        luma_done <= 1'b0;
      end

      if (!run_active) begin
        if (active && !luma_done && luma_count >= 9'd4) begin
          run_active <= 1'b1;
          run_luma <= 1'b1;
        end else if (active && !raw_done && raw_ready) begin
          run_active <= 1'b1;
          run_luma <= 1'b0;
        end
        run_word <= 3'd0;
      end else if (read_grant) begin
        run_word <= run_word + 3'd1;
        if (run_end) begin
          run_active <= 1'b0;
        end

        if (run_luma) begin
          if (queue_sram == 3'd4) begin
            queue_sram <= 3'd0;
            queue_quotient <= queue_quotient + 6'd1;
          end else begin
            queue_sram <= queue_sram + 3'd1;
          end
          if (luma_column_end) begin
            luma_column <= 7'd0;
            luma_row <= luma_row + 10'd1;
          end else begin
            luma_column <= luma_column + 7'd1;
          end
          if (luma_frame_end) begin
            luma_done <= 1'b1;
          end
        end else begin
          raw_sram <= (raw_sram == 3'd4) ? 3'd0 : raw_sram + 3'd1;
          if (raw_remainder == 3'd4) begin
            raw_quotient <= raw_quotient + 6'd1;
            raw_remainder <= 3'd0;
          end else begin
            raw_remainder <= raw_remainder + 3'd1;
          end
          if (run_end) begin
            raw_run <= raw_run + 6'd1;
          end
          if (run_end && raw_line_end) begin
            raw_run <= 6'd0;
            raw_count <= raw_count + 11'd1;
            raw_line <= raw_line + 5'd1;
            raw_rotation <= (raw_rotation == 3'd4) ? 3'd0 : raw_rotation + 3'd1;
            raw_sram <= (raw_rotation == 3'd4) ? 3'd0 : raw_rotation + 3'd1;
            raw_quotient <= 6'd0;
            raw_remainder <= 3'd0;
            if (raw_frame_end) begin
              raw_done <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Returned words carry their kind, the end of their run and the end of the frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 3'd0;
    end else begin
      return_valid <= {return_valid[1:0], read_grant};
    end
  end

  always_ff @(posedge clk) begin
    return_sram[0] <= read_sram;
    return_flags[0] <= {run_luma, run_end, run_end & (run_luma ? luma_frame_end & raw_done : raw_frame_end & luma_done)};
    for (int i = 1; i < 3; i++) begin
      return_sram[i] <= return_sram[i-1];
      return_flags[i] <= return_flags[i-1];
    end
  end

  always_comb begin
    case (return_sram[2])
      3'd0: return_word = read_data[63:0];
      3'd1: return_word = read_data[127:64];
      3'd2: return_word = read_data[191:128];
      3'd3: return_word = read_data[255:192];
      default: return_word = read_data[319:256];
    endcase
  end

  // Word queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_head <= 3'd1;
      queue_count <= 2'd0;
      reserved <= 2'd0;
    end else begin
      if (return_valid[2]) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
        queue_head <= {queue_head[1:0], queue_head[2]};
      end
      queue_count <= queue_count + {1'b0, return_valid[2]} - {1'b0, queue_pop};
      reserved <= reserved + {1'b0, read_grant} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (return_valid[2] && queue_write == 2'(e)) begin
        queue_data[e] <= return_word;
        queue_flags[e] <= return_flags[2];
      end
    end
  end

  // The head is chosen by a one-hot copy of the read pointer, because the beat leaves through logic.
  always_comb begin
    {head_flags, head_data} = 67'd0;
    for (int e = 0; e < 3; e++) begin
      {head_flags, head_data} = {head_flags, head_data} | ({queue_flags[e], queue_data[e]} & {67{queue_head[e]}});
    end
  end

  // Repacking: three raw words give four beats of 48 pixel bits, leaving 16, 32,
  // 48 and 0 bits. The beat is formed from the queue head and the rest, which
  // stay as they are until it is taken.
  assign rest_beat = (rest_parts == 2'd3);
  assign beat_luma = !rest_beat & head_flags[2];
  assign wr_valid = rest_beat | (queue_count != 2'd0);
  assign wr_last = rest_beat ? rest_last : head_flags[2] & head_flags[1];
  assign wr_eof = rest_beat ? rest_eof : head_flags[2] & head_flags[0];
  assign wr_sof = first_beat;
  assign beat_take = wr_valid & wr_ready;
  assign queue_pop = beat_take & !rest_beat;

  always_comb begin
    case (rest_parts)
      2'd0: pixels = head_data[47:0];
      2'd1: pixels = {head_data[31:0], rest[15:0]};
      2'd2: pixels = {head_data[15:0], rest[31:0]};
      default: pixels = rest;
    endcase

    if (beat_luma) begin
      wr_data = head_data;
    end else begin
      for (int i = 0; i < 4; i++) begin
        wr_data[16*i +: 16] = {4'd0, pixels[12*i +: 12]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rest_parts <= 2'd0;
      first_beat <= 1'b0;
    end else begin
      if (start) begin
        first_beat <= 1'b1;
      end else if (beat_take) begin
        first_beat <= 1'b0;
      end

      if (beat_take && !beat_luma) begin
        rest_parts <= rest_parts + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      case (rest_parts)
        2'd0: rest <= {32'd0, head_data[63:48]};
        2'd1: rest <= {16'd0, head_data[63:32]};
        default: rest <= head_data[63:16];
      endcase

      if (rest_parts == 2'd2) begin
        rest_last <= head_flags[1];
        rest_eof <= head_flags[0];
      end
    end
  end

  // Both buffers are contiguous, so each address steps by one beat when it is taken.
  assign wr_addr = {beat_luma ? luma_address : raw_address, 3'd0};

  always_ff @(posedge clk) begin
    if (start) begin
      raw_address <= next_raw_base;
      luma_address <= next_luma_base;
    end else if (beat_take) begin
      if (beat_luma) begin
        luma_address <= luma_address + 29'd1;
      end else begin
        raw_address <= raw_address + 29'd1;
      end
    end
  end

endmodule
