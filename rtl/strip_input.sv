// Input side of the strip buffer. Every accepted pair is packed into its line
// slot, three words for each eight pairs, and the words are written through a
// two-entry queue. On off frames the last even line is read back in step with
// the odd line after it, so that each odd-line pair also gives one binned luma
// byte. A pair is taken only when every unit that needs it can take it too.
module strip_input (
  input  logic         clk,
  input  logic         rst_n,

  // Pixel pairs
  input  logic [23:0]  px_data,
  input  logic         px_valid,
  output logic         px_ready,
  input  logic         px_sof,
  input  logic         px_eol,
  input  logic         px_eof,
  input  logic         px_on,
  input  logic         px_error,
  input  logic [10:0]  fd_width,
  output logic         on_frame_start,

  // Slot table
  input  logic [15:0]  slot_busy,
  input  logic [15:0]  slot_written,
  input  logic [15:0]  slot_epoch,
  output logic         allocate_valid,
  output logic [4:0]   allocate_slot,
  output logic         allocate_off,
  output logic         line_written_valid,
  output logic [3:0]   line_written_slot,
  output logic [4:0]   writing_line,
  output logic [8:0]   writing_words,

  // Frame hand-off
  input  logic         off_stages_full,
  input  logic         on_stage_full,
  output logic         push_off,
  output logic         push_on,
  output logic [4:0]   first_slot,
  output logic         frame_error_valid,
  output logic         frame_error,

  // Window coupling
  input  logic         window_ready,
  output logic         window_take,

  // Line writes
  output logic         write_valid,
  output logic [2:0]   write_sram,
  output logic [9:0]   write_address,
  output logic [63:0]  write_data,
  input  logic         write_grant,

  // Even-line reads for luma
  output logic         luma_read_valid,
  output logic [2:0]   luma_read_sram,
  output logic [9:0]   luma_read_address,
  input  logic         luma_read_grant,
  input  logic [319:0] read_data,

  // Luma beats
  output logic         luma_beat_valid,
  output logic [63:0]  luma_beat_data,
  output logic         luma_beat_last,
  input  logic         luma_room
);

  // Frame and line state
  logic        frame_on;
  logic [10:0] line;
  logic [2:0]  line_rotation;
  logic        line_open;
  logic [4:0]  line_slot;
  logic [4:0]  next_slot;
  logic [2:0]  pair;
  logic [8:0]  words_per_line;
  logic [5:0]  word_quotient;
  logic [2:0]  word_remainder;
  logic [23:0] pairs [7];

  // Acceptance
  logic        beat_on;
  logic [10:0] beat_line;
  logic [2:0]  beat_rotation;
  logic        line_start;
  logic        slot_ok;
  logic        handoff_ok;
  logic        queue_ok;
  logic        window_ok;
  logic        luma_ok;
  logic        luma_pair_ready;
  logic        take;
  logic        luma_take;

  // Write queue
  logic [1:0]  queue_count;
  logic [63:0] queue_data [2];
  logic [2:0]  queue_sram [2];
  logic [9:0]  queue_address [2];
  logic [4:0]  queue_slot [2];
  logic        queue_last [2];
  logic        word_done;
  logic [63:0] word_data;
  logic [2:0]  word_sram;
  logic [9:0]  word_address;
  logic [1:0]  push_index;

  // Luma source reads
  logic        luma_active;
  logic [4:0]  luma_slot;
  logic [2:0]  luma_rotation;
  logic [5:0]  luma_quotient;
  logic [2:0]  luma_remainder;
  logic [2:0]  luma_sram;
  logic [8:0]  luma_index;
  logic        luma_word_ready;
  logic        luma_issue_ready;
  logic [1:0]  luma_issue_slot;
  logic [2:0]  return_valid;
  logic [1:0]  return_slot [3];
  logic [2:0]  return_sram [3];
  logic [23:0] luma_pair;
  logic [13:0] luma_sum;
  logic [63:0] luma_bytes;

  assign beat_on = px_sof ? px_on : frame_on;
  assign beat_line = px_sof ? 11'd0 : line;
  assign beat_rotation = px_sof ? 3'd0 : line_rotation;
  assign line_start = px_sof | !line_open;

  // An off frame holds at most seven slots, so line L waits for line L-7.
  assign slot_ok = !slot_busy[next_slot[3:0]] & (beat_on | (beat_line < 11'd7) | !slot_busy[next_slot[3:0] - 4'd7]);
  assign handoff_ok = !px_sof | (px_on ? !on_stage_full : !off_stages_full);
  assign queue_ok = (queue_count != 2'd2);
  assign window_ok = beat_on | (beat_line < 11'd2) | window_ready;
  assign luma_ok = beat_on | !beat_line[0] | (luma_pair_ready & (luma_room | (pair != 3'd7)));
  assign px_ready = handoff_ok & (!line_start | slot_ok) & queue_ok & window_ok & luma_ok;
  assign take = px_valid & px_ready;
  assign luma_take = take & !beat_on & beat_line[0];

  // Slot allocation and hand-off
  assign allocate_valid = take & line_start;
  assign allocate_slot = next_slot;
  assign allocate_off = !beat_on;
  assign push_off = take & px_sof & !px_on;
  assign push_on = take & px_sof & px_on;
  assign first_slot = next_slot;
  assign frame_error_valid = take & px_eof & !beat_on;
  assign frame_error = px_error;
  assign window_take = take & !beat_on & (beat_line >= 11'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_on <= 1'b0;
      line <= 11'd0;
      line_rotation <= 3'd0;
      line_open <= 1'b0;
      line_slot <= 5'd0;
      next_slot <= 5'd0;
      pair <= 3'd0;
      words_per_line <= 9'd0;
      word_quotient <= 6'd0;
      word_remainder <= 3'd0;
      on_frame_start <= 1'b0;
    end else begin
      on_frame_start <= push_on;

      if (take) begin
        pair <= pair + 3'd1;

        if (px_sof) begin
          frame_on <= px_on;
          words_per_line <= {1'b0, fd_width[10:4], 1'b0} + {2'b0, fd_width[10:4]};
          line <= 11'd0;
          line_rotation <= 3'd0;
        end

        if (line_start) begin
          line_open <= 1'b1;
          line_slot <= next_slot;
          next_slot <= next_slot + 5'd1;
          word_quotient <= 6'd0;
          word_remainder <= 3'd0;
        end else if (word_done) begin
          if (word_remainder == 3'd4) begin
            word_quotient <= word_quotient + 6'd1;
            word_remainder <= 3'd0;
          end else begin
            word_remainder <= word_remainder + 3'd1;
          end
        end

        if (px_eol) begin
          line_open <= 1'b0;
          line <= beat_line + 11'd1;
          line_rotation <= (beat_rotation == 3'd4) ? 3'd0 : beat_rotation + 3'd1;
        end
      end
    end
  end

  // Word packing
  always_ff @(posedge clk) begin
    if (take && pair != 3'd7) begin
      pairs[pair] <= px_data;
    end
  end

  assign word_done = take & ((pair == 3'd2) | (pair == 3'd5) | (pair == 3'd7));

  always_comb begin
    case (pair)
      3'd2: word_data = {px_data[15:0], pairs[1], pairs[0]};
      3'd5: word_data = {px_data[7:0], pairs[4], pairs[3], pairs[2][23:16]};
      default: word_data = {px_data, pairs[6], pairs[5][23:8]};
    endcase
  end

  strip_locate u_write_locate (
    .slot(line_slot[3:0]),
    .rotation(line_rotation),
    .word_quotient(word_quotient),
    .word_remainder(word_remainder),
    .sram(word_sram),
    .address(word_address)
  );

  // Write queue
  assign write_valid = (queue_count != 2'd0);
  assign write_sram = queue_sram[0];
  assign write_address = queue_address[0];
  assign write_data = queue_data[0];
  assign line_written_valid = write_grant & queue_last[0];
  assign line_written_slot = queue_slot[0][3:0];
  assign push_index = queue_count - {1'b0, write_grant};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, word_done} - {1'b0, write_grant};
    end
  end

  // Words written so far of the line being written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing_line <= 5'd0;
      writing_words <= 9'd0;
    end else if (write_grant) begin
      writing_line <= queue_slot[0];
      writing_words <= (queue_slot[0] == writing_line) ? writing_words + 9'd1 : 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant) begin
      queue_data[0] <= queue_data[1];
      queue_sram[0] <= queue_sram[1];
      queue_address[0] <= queue_address[1];
      queue_slot[0] <= queue_slot[1];
      queue_last[0] <= queue_last[1];
    end

    if (word_done) begin
      queue_data[push_index[0]] <= word_data;
      queue_sram[push_index[0]] <= word_sram;
      queue_address[push_index[0]] <= word_address;
      queue_slot[push_index[0]] <= line_slot;
      queue_last[push_index[0]] <= px_eol;
    end
  end

  // Luma source reads
  strip_locate u_luma_locate (
    .slot(luma_slot[3:0]),
    .rotation(luma_rotation),
    .word_quotient(luma_quotient),
    .word_remainder(luma_remainder),
    .sram(),
    .address(luma_read_address)
  );

  // A word of the even line is read only once its own write has been granted.
  strip_word_ready u_luma_ready (
    .line(luma_slot),
    .word(luma_index),
    .slot_written(slot_written),
    .slot_epoch(slot_epoch),
    .writing_line(writing_line),
    .writing_words(writing_words),
    .ready(luma_word_ready)
  );

  // The SRAM index steps with the word, so that no sum of rotation and word sits on the grant chain.
  assign luma_read_sram = luma_sram;
  assign luma_read_valid = luma_active & (luma_index != words_per_line) & luma_issue_ready & luma_word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_active <= 1'b0;
      luma_slot <= 5'd0;
      luma_rotation <= 3'd0;
      luma_quotient <= 6'd0;
      luma_remainder <= 3'd0;
      luma_sram <= 3'd0;
      luma_index <= 9'd0;
      return_valid <= 3'd0;
    end else begin
      return_valid <= {return_valid[1:0], luma_read_grant};

      if (take && line_start && !beat_on && !beat_line[0]) begin
        luma_active <= 1'b1;
        luma_slot <= next_slot;
        luma_rotation <= beat_rotation;
        luma_quotient <= 6'd0;
        luma_remainder <= 3'd0;
        luma_sram <= beat_rotation;
        luma_index <= 9'd0;
      end else begin
        if (luma_take && px_eol) begin
          luma_active <= 1'b0;
        end

        if (luma_read_grant) begin
          luma_index <= luma_index + 9'd1;
          luma_sram <= (luma_sram == 3'd4) ? 3'd0 : luma_sram + 3'd1;
          if (luma_remainder == 3'd4) begin
            luma_quotient <= luma_quotient + 6'd1;
            luma_remainder <= 3'd0;
          end else begin
            luma_remainder <= luma_remainder + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    return_slot[0] <= luma_issue_slot;
    return_sram[0] <= luma_read_sram;
    return_slot[1] <= return_slot[0];
    return_sram[1] <= return_sram[0];
    return_slot[2] <= return_slot[1];
    return_sram[2] <= return_sram[1];
  end

  strip_group_buffer #(
    .ROWS(1)
  ) u_luma_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .issue_ready(luma_issue_ready),
    .issue_slot(luma_issue_slot),
    .issue(luma_read_grant),
    .load(return_valid[2]),
    .load_slot(return_slot[2]),
    .load_data(read_data[64*return_sram[2] +: 64]),
    .pair(pair),
    .pair_ready(luma_pair_ready),
    .pair_data(luma_pair),
    .consume(luma_take)
  );

  // Binned luma
  assign luma_sum = {2'b0, px_data[11:0]} + {2'b0, px_data[23:12]} + {2'b0, luma_pair[11:0]} + {2'b0, luma_pair[23:12]};

  // The beat is registered before the luma queue to keep the sums off its inputs.
  always_ff @(posedge clk) begin
    if (luma_take) begin
      luma_bytes[8*pair +: 8] <= luma_sum[13:6];
      luma_beat_last <= px_eof;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_beat_valid <= 1'b0;
    end else begin
      luma_beat_valid <= luma_take & (pair == 3'd7);
    end
  end

  assign luma_beat_data = luma_bytes;

endmodule
