// Input side of the strip buffer. Every accepted pair is packed into its line
// slot, three words for each eight pairs, through one write register. On off
// frames each even line is read back through a ring of its own while the odd
// line after it arrives, so that each odd-line pair also gives one binned luma
// byte, and each eight bytes go to the luma queue in the spare SRAM rows.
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
  output logic         off_frame_start,

  // Slot table
  input  logic [15:0]  slot_busy,
  output logic         allocate_valid,
  output logic [3:0]   allocate_slot,
  output logic         allocate_off,

  // Written lines
  output logic [4:0]   lines_written,
  output logic [8:0]   words_written,

  // Frame hand-off
  input  logic         off_stages_full,
  input  logic         on_stage_full,
  output logic         push_off,
  output logic         push_on,
  output logic [4:0]   first_line,
  output logic [2:0]   first_rotation,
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

  // Luma queue writes
  output logic         luma_write_valid,
  output logic [2:0]   luma_write_sram,
  output logic [9:0]   luma_write_address,
  output logic [63:0]  luma_write_data,
  input  logic         luma_write_grant,
  input  logic         luma_full
);

  // Frame and line state
  logic        frame_on;
  logic [10:0] line;
  logic        line_open;
  logic [4:0]  line_id;
  logic [4:0]  next_line;
  logic [2:0]  next_rotation;
  logic [2:0]  pair;
  logic [8:0]  last_word;

  // Acceptance
  logic        beat_on;
  logic [10:0] beat_line;
  logic        line_start;
  logic        slot_ok;
  logic        handoff_ok;
  logic        word_ends;
  logic        write_ok;
  logic        window_ok;
  logic        luma_ok;
  logic        take;
  logic        luma_take;

  // Word packing
  logic [55:0] stage;
  logic [63:0] word_data;
  logic        word_done;
  logic [5:0]  word_quotient;
  logic [2:0]  word_remainder;
  logic [2:0]  word_sram;
  logic        write_last;

  // Luma source reads
  logic        source_active;
  logic [4:0]  source_line;
  logic [8:0]  source_index;
  logic [5:0]  source_quotient;
  logic [2:0]  source_remainder;
  logic [2:0]  source_sram;
  logic [4:0]  source_distance;
  logic        source_ready;
  logic        ring_ready;
  logic [1:0]  ring_slot;
  logic [2:0]  return_valid;
  logic [1:0]  return_slot [3];
  logic [2:0]  return_sram [3];
  logic [63:0] return_word;
  logic        luma_pair_ready;
  logic [23:0] luma_pair;

  // Binned luma
  logic [13:0] luma_sum;
  logic [55:0] luma_bytes;
  logic [5:0]  queue_quotient;

  assign beat_on = px_sof ? px_on : frame_on;
  assign beat_line = px_sof ? 11'd0 : line;
  assign line_start = px_sof | !line_open;

  // An off frame holds at most seven slots, so line L waits for line L-7.
  assign slot_ok = !slot_busy[next_line[3:0]] & (beat_on | (beat_line < 11'd7) | !slot_busy[next_line[3:0] - 4'd7]);
  assign handoff_ok = !px_sof | (px_on ? !on_stage_full : !off_stages_full);
  assign word_ends = (pair == 3'd2) | (pair == 3'd5) | (pair == 3'd7);
  assign write_ok = !word_ends | !write_valid | write_grant;
  assign window_ok = beat_on | (beat_line < 11'd2) | window_ready;
  assign luma_ok = beat_on | !beat_line[0] | (luma_pair_ready & ((pair != 3'd7) | (!luma_write_valid & !luma_full)));
  assign px_ready = handoff_ok & (!line_start | slot_ok) & write_ok & window_ok & luma_ok;
  assign take = px_valid & px_ready;
  assign luma_take = take & !beat_on & beat_line[0];

  // Slot allocation and hand-off
  assign allocate_valid = take & line_start;
  assign allocate_slot = next_line[3:0];
  assign allocate_off = !beat_on;
  assign push_off = take & px_sof & !px_on;
  assign push_on = take & px_sof & px_on;
  assign first_line = next_line;
  assign first_rotation = next_rotation;
  assign frame_error_valid = take & px_eof & !beat_on;
  assign frame_error = px_error;
  assign window_take = take & !beat_on & (beat_line >= 11'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_on <= 1'b0;
      line <= 11'd0;
      line_open <= 1'b0;
      line_id <= 5'd0;
      next_line <= 5'd0;
      next_rotation <= 3'd0;
      pair <= 3'd0;
      last_word <= 9'd0;
      off_frame_start <= 1'b0;
    end else begin
      off_frame_start <= push_off;

      if (take) begin
        pair <= pair + 3'd1;

        if (px_sof) begin
          frame_on <= px_on;
          last_word <= {1'b0, fd_width[10:4], 1'b0} + {2'b0, fd_width[10:4]} - 9'd1;
          line <= 11'd0;
        end

        if (line_start) begin
          line_open <= 1'b1;
          line_id <= next_line;
          next_line <= next_line + 5'd1;
          next_rotation <= (next_rotation == 3'd4) ? 3'd0 : next_rotation + 3'd1;
        end

        if (px_eol) begin
          line_open <= 1'b0;
          line <= beat_line + 11'd1;
        end
      end
    end
  end

  // Word packing: pairs wait in the stage until their word is complete.
  always_ff @(posedge clk) begin
    if (take) begin
      case (pair)
        3'd0: stage[23:0] <= px_data;
        3'd1: stage[47:24] <= px_data;
        3'd2: stage[7:0] <= px_data[23:16];
        3'd3: stage[31:8] <= px_data;
        3'd4: stage[55:32] <= px_data;
        3'd5: stage[15:0] <= px_data[23:8];
        3'd6: stage[39:16] <= px_data;
        default: ;
      endcase
    end
  end

  always_comb begin
    case (pair)
      3'd2: word_data = {px_data[15:0], stage[47:0]};
      3'd5: word_data = {px_data[7:0], stage[55:0]};
      default: word_data = {px_data, stage[39:0]};
    endcase
  end

  assign word_done = take & word_ends;

  // Word i of a line lies in SRAM (i + rotation) mod 5 at address 16 * floor(i/5) + slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_quotient <= 6'd0;
      word_remainder <= 3'd0;
      word_sram <= 3'd0;
      write_valid <= 1'b0;
    end else begin
      if (take && line_start) begin
        word_quotient <= 6'd0;
        word_remainder <= 3'd0;
        word_sram <= next_rotation;
      end else if (word_done) begin
        word_sram <= (word_sram == 3'd4) ? 3'd0 : word_sram + 3'd1;
        if (word_remainder == 3'd4) begin
          word_quotient <= word_quotient + 6'd1;
          word_remainder <= 3'd0;
        end else begin
          word_remainder <= word_remainder + 3'd1;
        end
      end

      if (word_done) begin
        write_valid <= 1'b1;
      end else if (write_grant) begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      write_data <= word_data;
      write_sram <= word_sram;
      write_address <= {word_quotient, line_id[3:0]};
      write_last <= px_eol;
    end
  end

  // Written lines: lines are written in order, so one line count and one word count tell every reader.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_written <= 5'd0;
      words_written <= 9'd0;
    end else if (write_grant) begin
      if (write_last) begin
        lines_written <= lines_written + 5'd1;
        words_written <= 9'd0;
      end else begin
        words_written <= words_written + 9'd1;
      end
    end
  end

  // Luma source reads
  assign source_distance = lines_written - source_line;
  assign source_ready = ((source_distance != 5'd0) & (source_distance <= 5'd16)) | ((source_distance == 5'd0) & (source_index < words_written));
  assign luma_read_valid = source_active & ring_ready & source_ready;
  assign luma_read_sram = source_sram;
  assign luma_read_address = {source_quotient, source_line[3:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_active <= 1'b0;
      source_line <= 5'd0;
      source_index <= 9'd0;
      source_quotient <= 6'd0;
      source_remainder <= 3'd0;
      source_sram <= 3'd0;
      return_valid <= 3'd0;
    end else begin
      return_valid <= {return_valid[1:0], luma_read_grant};

      if (take && line_start && !beat_on && !beat_line[0]) begin
        source_active <= 1'b1;
        source_line <= next_line;
        source_index <= 9'd0;
        source_quotient <= 6'd0;
        source_remainder <= 3'd0;
        source_sram <= next_rotation;
      end else if (luma_read_grant) begin
        source_index <= source_index + 9'd1;
        source_sram <= (source_sram == 3'd4) ? 3'd0 : source_sram + 3'd1;
        if (source_remainder == 3'd4) begin
          source_quotient <= source_quotient + 6'd1;
          source_remainder <= 3'd0;
        end else begin
          source_remainder <= source_remainder + 3'd1;
        end
        if (source_index == last_word) begin
          source_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    return_slot[0] <= ring_slot;
    return_sram[0] <= source_sram;
    for (int i = 1; i < 3; i++) begin
      return_slot[i] <= return_slot[i-1];
      return_sram[i] <= return_sram[i-1];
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

  // The landing word is usable at once, which gives the luma reads one more cycle behind the window and the writes.
  strip_ring #(
    .ROWS(1),
    .BYPASS(1'b1)
  ) u_luma_ring (
    .clk(clk),
    .rst_n(rst_n),
    .issue_ready(ring_ready),
    .issue_slot(ring_slot),
    .issue(luma_read_grant),
    .load(return_valid[2]),
    .load_slot(return_slot[2]),
    .load_data(return_word),
    .pair(pair),
    .pair_ready(luma_pair_ready),
    .pair_data(luma_pair),
    .consume(luma_take)
  );

  // Binned luma
  assign luma_sum = {2'b0, px_data[11:0]} + {2'b0, px_data[23:12]} + {2'b0, luma_pair[11:0]} + {2'b0, luma_pair[23:12]};

  always_ff @(posedge clk) begin
    if (luma_take) begin
      for (int b = 0; b < 7; b++) begin
        if (pair == 3'(b)) begin
          luma_bytes[8*b +: 8] <= luma_sum[13:6];
        end
      end
      if (pair == 3'd7) begin
        luma_write_data <= {luma_sum[13:6], luma_bytes};
      end
    end
  end

  // Luma queue: entry e lies in SRAM e mod 5 at address 960 + floor(e/5).
  assign luma_write_address = {4'b1111, queue_quotient};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_write_valid <= 1'b0;
      luma_write_sram <= 3'd0;
      queue_quotient <= 6'd0;
    end else begin
      if (luma_take && pair == 3'd7) begin
        luma_write_valid <= 1'b1;
      end else if (luma_write_grant) begin
        luma_write_valid <= 1'b0;
      end

      if (luma_write_grant) begin
        if (luma_write_sram == 3'd4) begin
          luma_write_sram <= 3'd0;
          queue_quotient <= queue_quotient + 6'd1;
        end else begin
          luma_write_sram <= luma_write_sram + 3'd1;
        end
      end
    end
  end

endmodule
