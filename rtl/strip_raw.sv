// Raw write-back of off frames. Each line is read back from its slot once it
// is fully written, and the words are repacked into beats of four 16-bit
// containers. A line slot is released when its last word has been read.
module strip_raw (
  input  logic          clk,
  input  logic          rst_n,

  // Frame hand-off
  input  logic          push,
  input  logic [4:0]    push_first_slot,
  input  logic [10:0]   push_width,
  input  logic [10:0]   push_height,
  output logic          next_full,

  // Slot table
  input  logic [15:0]   slot_written,
  input  logic [15:0]   slot_epoch,
  input  logic [4:0]    writing_line,
  input  logic [8:0]    writing_words,
  output logic          release_valid,
  output logic [3:0]    release_slot,

  // SRAM reads
  output logic          read_valid,
  output logic [2:0]    read_sram,
  output logic [9:0]    read_address,
  input  logic          read_grant,
  input  logic [319:0]  read_data,

  // Raw beats
  output logic          beat_valid,
  output logic [63:0]   beat_data,
  output logic          beat_last,
  input  logic          beat_ready
);

  // Frame settings
  logic        active;
  logic [8:0]  last_word;
  logic [10:0] height;
  logic        next_valid;
  logic [4:0]  next_first_slot;
  logic [10:0] next_width;
  logic [10:0] next_height;
  logic        start;

  // Read pointer
  logic [10:0] line;
  logic [4:0]  line_slot;
  logic        word_ready;
  logic [2:0]  line_rotation;
  logic [8:0]  word;
  logic [5:0]  word_quotient;
  logic [2:0]  word_remainder;
  logic [2:0]  word_sram;
  logic        line_end;
  logic        frame_end;
  logic [2:0]  in_flight;
  logic [2:0]  return_valid;
  logic [2:0]  return_sram [3];
  logic [2:0]  return_last;

  // Word queue
  logic [63:0] queue_data [4];
  logic        queue_last [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_pop;

  // Repacking
  logic [1:0]  rest_parts;
  logic [47:0] rest;
  logic        rest_last;
  logic [47:0] pixels;
  logic        load_beat;
  logic        beat_free;

  // Frame hand-off
  assign next_full = next_valid;
  assign start = !active & next_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (push) begin
      next_valid <= 1'b1;
    end else if (start) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      next_first_slot <= push_first_slot;
      next_width <= push_width;
      next_height <= push_height;
    end

    if (start) begin
      last_word <= {1'b0, next_width[10:4], 1'b0} + {2'b0, next_width[10:4]} - 9'd1;
      height <= next_height;
    end
  end

  // Line reads
  strip_locate u_locate (
    .slot(line_slot[3:0]),
    .rotation(line_rotation),
    .word_quotient(word_quotient),
    .word_remainder(word_remainder),
    .sram(),
    .address(read_address)
  );

  strip_word_ready u_ready (
    .line(line_slot),
    .word(word),
    .slot_written(slot_written),
    .slot_epoch(slot_epoch),
    .writing_line(writing_line),
    .writing_words(writing_words),
    .ready(word_ready)
  );

  // The SRAM index steps with the word, so that no sum of rotation and word sits on the grant chain.
  assign read_sram = word_sram;
  assign read_valid = active & word_ready & ((queue_count + in_flight) < 3'd4);
  assign line_end = (word == last_word);
  assign frame_end = line_end & (line == height - 11'd1);
  assign release_valid = read_grant & line_end;
  assign release_slot = line_slot[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      line <= 11'd0;
      line_slot <= 5'd0;
      line_rotation <= 3'd0;
      word <= 9'd0;
      word_quotient <= 6'd0;
      word_remainder <= 3'd0;
      word_sram <= 3'd0;
      in_flight <= 3'd0;
      return_valid <= 3'd0;
      return_last <= 3'd0;
    end else begin
      return_valid <= {return_valid[1:0], read_grant};
      return_last <= {return_last[1:0], read_grant & frame_end};
      in_flight <= in_flight + {2'd0, read_grant} - {2'd0, return_valid[2]};

      if (start) begin
        active <= 1'b1;
        line <= 11'd0;
        line_slot <= next_first_slot;
        line_rotation <= 3'd0;
        word <= 9'd0;
        word_quotient <= 6'd0;
        word_remainder <= 3'd0;
        word_sram <= 3'd0;
      end else if (read_grant) begin
        if (line_end) begin
          line <= line + 11'd1;
          line_slot <= line_slot + 5'd1;
          line_rotation <= (line_rotation == 3'd4) ? 3'd0 : line_rotation + 3'd1;
          word_sram <= (line_rotation == 3'd4) ? 3'd0 : line_rotation + 3'd1;
          word <= 9'd0;
          word_quotient <= 6'd0;
          word_remainder <= 3'd0;
          if (frame_end) begin
            active <= 1'b0;
          end
        end else begin
          word <= word + 9'd1;
          word_sram <= (word_sram == 3'd4) ? 3'd0 : word_sram + 3'd1;
          if (word_remainder == 3'd4) begin
            word_quotient <= word_quotient + 6'd1;
            word_remainder <= 3'd0;
          end else begin
            word_remainder <= word_remainder + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    return_sram[0] <= read_sram;
    return_sram[1] <= return_sram[0];
    return_sram[2] <= return_sram[1];
  end

  // Word queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_write <= queue_write + {1'b0, return_valid[2]};
      queue_read <= queue_read + {1'b0, queue_pop};
      queue_count <= queue_count + {2'd0, return_valid[2]} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid[2]) begin
      queue_data[queue_write] <= read_data[64*return_sram[2] +: 64];
      queue_last[queue_write] <= return_last[2];
    end
  end

  // Repacking: three words give four beats of 48 pixel bits, leaving 16, 32, 48 and 0 bits.
  assign beat_free = !beat_valid | beat_ready;
  assign load_beat = beat_free & ((rest_parts == 2'd3) | (queue_count != 3'd0));
  assign queue_pop = load_beat & (rest_parts != 2'd3);

  always_comb begin
    case (rest_parts)
      2'd0: pixels = queue_data[queue_read][47:0];
      2'd1: pixels = {queue_data[queue_read][31:0], rest[15:0]};
      2'd2: pixels = {queue_data[queue_read][15:0], rest[31:0]};
      default: pixels = rest;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rest_parts <= 2'd0;
      rest_last <= 1'b0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else if (load_beat) begin
      rest_parts <= rest_parts + 2'd1;
      if (queue_pop) begin
        rest_last <= queue_last[queue_read];
      end
      beat_valid <= 1'b1;
      beat_last <= (rest_parts == 2'd3) & rest_last;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      case (rest_parts)
        2'd0: rest <= {32'd0, queue_data[queue_read][63:48]};
        2'd1: rest <= {16'd0, queue_data[queue_read][63:32]};
        2'd2: rest <= queue_data[queue_read][63:16];
        default: rest <= 48'd0;
      endcase

      for (int i = 0; i < 4; i++) begin
        beat_data[16*i +: 16] <= {4'd0, pixels[12*i +: 12]};
      end
    end
  end

endmodule
