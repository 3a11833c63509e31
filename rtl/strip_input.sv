// Input side of the strip buffer. Every accepted pair is packed into its line
// slot, three words for each eight pairs, through one write register, and a
// pair is taken only when every unit that needs it can take it too.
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
  output logic         on_frame_start,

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
  input  logic         write_grant
);

  // Frame and line state
  logic        frame_on;
  logic [10:0] line;
  logic        line_open;
  logic [3:0]  line_slot;
  logic [2:0]  line_rotation;
  logic [4:0]  next_line;
  logic [2:0]  next_rotation;
  logic [2:0]  pair;

  // Acceptance
  logic        beat_on;
  logic [10:0] beat_line;
  logic        line_start;
  logic        slot_ok;
  logic        handoff_ok;
  logic        word_ends;
  logic        write_ok;
  logic        window_ok;
  logic        take;

  // Word packing
  logic [55:0] stage;
  logic [63:0] word_data;
  logic        word_done;
  logic        line_begun;
  logic        word_moved;
  logic [5:0]  word_quotient;
  logic [2:0]  word_remainder;
  logic [2:0]  word_sram;
  logic        write_last;

  assign beat_on = px_sof ? px_on : frame_on;
  assign beat_line = px_sof ? 11'd0 : line;
  assign line_start = px_sof | !line_open;

  // An off frame holds at most seven slots, so line L waits for line L-7.
  assign slot_ok = !slot_busy[next_line[3:0]] & (beat_on | (beat_line < 11'd7) | !slot_busy[next_line[3:0] - 4'd7]);
  assign handoff_ok = !px_sof | (px_on ? !on_stage_full : !off_stages_full);
  assign word_ends = (pair == 3'd2) | (pair == 3'd5) | (pair == 3'd7);
  assign write_ok = !word_ends | !write_valid | write_grant;
  assign window_ok = beat_on | (beat_line < 11'd2) | window_ready;
  assign px_ready = handoff_ok & (!line_start | slot_ok) & write_ok & window_ok;
  assign take = px_valid & px_ready;

  // Slot allocation and hand-off
  assign allocate_valid = take & line_start;
  assign allocate_slot = next_line[3:0];
  assign allocate_off = !beat_on;
  assign on_frame_start = push_on;
  assign frame_error_valid = take & px_eof & !beat_on;
  assign frame_error = px_error;
  assign window_take = take & !beat_on & (beat_line >= 11'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_on <= 1'b0;
      line <= 11'd0;
      line_open <= 1'b0;
      line_slot <= 4'd0;
      line_rotation <= 3'd0;
      next_line <= 5'd0;
      next_rotation <= 3'd0;
      pair <= 3'd0;
      push_off <= 1'b0;
      push_on <= 1'b0;
      first_line <= 5'd0;
      first_rotation <= 3'd0;
    end else begin
      // A frame is handed over in the cycle after its px_sof beat is taken, the
      // first cycle in which the pixel input shows that frame's settings on fd_*.
      push_off <= take & px_sof & !px_on;
      push_on <= take & px_sof & px_on;
      if (take && px_sof) begin
        first_line <= next_line;
        first_rotation <= next_rotation;
      end

      if (take) begin
        pair <= pair + 3'd1;

        if (px_sof) begin
          frame_on <= px_on;
          line <= 11'd0;
        end

        if (line_start) begin
          line_open <= 1'b1;
          line_slot <= next_line[3:0];
          line_rotation <= next_rotation;
          next_line <= next_line + 5'd1;
          next_rotation <= (next_rotation == 3'd4) ? 3'd0 : next_rotation + 3'd1;
        end

        // A line of at least 32 pairs never starts and ends on one beat.
        if (px_eol) begin
          line_open <= 1'b0;
          line <= line + 11'd1;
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
  // The word position moves one cycle after its word, which keeps the counters off
  // the acceptance. Words are at least two pairs apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_begun <= 1'b0;
      word_moved <= 1'b0;
      word_quotient <= 6'd0;
      word_remainder <= 3'd0;
      word_sram <= 3'd0;
      write_valid <= 1'b0;
    end else begin
      line_begun <= take & line_start;
      word_moved <= word_done;

      if (line_begun) begin
        word_quotient <= 6'd0;
        word_remainder <= 3'd0;
        word_sram <= line_rotation;
      end else if (word_moved) begin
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

  // The write register loads whenever it is free at a word's last pair, taken or
  // not, which keeps the acceptance off its 78 enables. Only write_valid waits for
  // the pair to be taken.
  always_ff @(posedge clk) begin
    if (word_ends && (!write_valid || write_grant)) begin
      write_data <= word_data;
      write_sram <= word_sram;
      write_address <= {word_quotient, line_slot};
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

endmodule
