// Window columns of off frames. Output row y reads lines y-2 to y+1, one word
// of all four lines in one cycle, into a ring of one group that is refilled as
// the pairs go out, and line y+2 comes from the input pair. Rows are mirrored at
// the top and bottom, and the last two rows go out after the frame's input has
// ended while the reads already move on to the next frame. Even rows also bin
// their lines y and y+1 into luma, eight bytes to a beat of the luma queue.
module strip_window (
  input  logic          clk,
  input  logic          rst_n,

  // Frame hand-off
  input  logic          push,
  input  logic [4:0]    push_first_line,
  input  logic [2:0]    push_first_rotation,
  input  logic [10:0]   push_width,
  input  logic [10:0]   push_height,
  input  logic [23:0]   push_coef,
  output logic          next_full,

  // Written lines
  input  logic [4:0]    lines_written,
  input  logic [8:0]    words_written,

  // SRAM reads, which take precedence over every other access
  output logic          read_valid,
  output logic [4:0]    read_mask,
  output logic [49:0]   read_address,
  input  logic [319:0]  read_data,

  // Luma queue writes
  output logic          luma_write_valid,
  output logic [2:0]    luma_write_sram,
  output logic [9:0]    luma_write_address,
  output logic [63:0]   luma_write_data,
  input  logic          luma_write_grant,
  input  logic          luma_full,

  // Input coupling
  output logic          window_ready,
  input  logic          pair_take,
  input  logic [23:0]   pair_data,

  // Slot release
  output logic [15:0]   release_mask,

  // Window columns
  output logic [119:0]  cw_data,
  output logic          cw_valid,
  input  logic          cw_ready,
  output logic          cw_sof,
  output logic          cw_eol,
  output logic          cw_eof,
  output logic [23:0]   cw_coef,
  output logic [10:0]   cw_height
);

  // Next frame
  logic        next_valid;
  logic        next_read;
  logic [4:0]  next_line;
  logic [2:0]  next_rotation;
  logic [6:0]  next_last_group;
  logic [10:0] next_height;
  logic [23:0] next_coef;
  logic        read_start;
  logic        start;

  // Read pointer: line j of the window is line read_line + j, in SRAM read_base + j.
  logic        read_active;
  logic [6:0]  read_last_group;
  logic [10:0] read_height;
  logic [10:0] read_row;
  logic        read_last_row;
  logic [6:0]  read_group;
  logic [1:0]  read_word;
  logic [8:0]  read_index;
  logic [5:0]  read_quotient;
  logic [2:0]  read_remainder;
  logic [2:0]  read_base;
  logic [4:0]  read_line;
  logic [2:0]  read_rotation;
  logic [4:0]  check_line;
  logic [4:0]  check_distance;
  logic        lines_ready;
  logic        ring_ready;
  logic [1:0]  ring_slot;
  logic        read_issue;
  logic [2:0]  line_offset [5];
  logic [1:0]  read_slot;
  logic [2:0]  read_slot_base;
  logic [5:0]  read_slot_quotient;
  logic [4:0]  read_slot_line;
  logic [2:0]  return_valid;
  logic [1:0]  return_slot [3];
  logic [2:0]  return_base [3];
  logic [255:0] return_words;
  logic [95:0] ring_pairs;

  // Emission
  logic        active;
  logic [6:0]  last_group;
  logic [10:0] height;
  logic [23:0] coef;
  logic [4:0]  line;
  logic [10:0] row;
  logic [10:0] next_row;
  logic [6:0]  group;
  logic        last_of_row;
  logic [2:0]  pair;
  logic        flush_row;
  logic        top_row;
  logic        second_row;
  logic        next_to_last_row;
  logic        last_row;
  logic        pairs_ready;
  logic        held_valid;
  logic [23:0] held_pair;
  logic        emit;
  logic        row_done;
  logic [23:0] line_pair [4];
  logic [23:0] window_pair [5];

  // Binned luma
  logic        luma_ok;
  logic        luma_emit;
  logic        luma_step;
  logic [23:0] luma_upper;
  logic [23:0] luma_lower;
  logic [2:0]  luma_pair;
  logic [13:0] luma_sum;
  logic [55:0] luma_bytes;
  logic [5:0]  queue_quotient;

  // Frame hand-off: the reads move on to the next frame while this one's last rows go out.
  assign next_full = next_valid;
  assign read_start = !read_active & next_valid & !next_read;
  assign start = (!active | (row_done & last_row)) & next_valid & (next_read | read_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_read <= 1'b0;
    end else if (push) begin
      next_valid <= 1'b1;
    end else if (start) begin
      next_valid <= 1'b0;
      next_read <= 1'b0;
    end else if (read_start) begin
      next_read <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!next_valid) begin
      next_line <= push_first_line;
      next_rotation <= push_first_rotation;
      next_last_group <= push_width[10:4] - 7'd1;
      next_height <= push_height;
      next_coef <= push_coef;
    end
  end

  // Reads wait until the newest line of the window has its word written.
  assign check_line = read_line + (read_last_row ? 5'd2 : 5'd3);
  assign check_distance = lines_written - check_line;
  assign lines_ready = ((check_distance != 5'd0) & (check_distance <= 5'd16)) | ((check_distance == 5'd0) & (read_index < words_written));
  assign read_issue = read_active & ring_ready & lines_ready;

  // The request is registered so that the arbiter sees it from a flop. The ring
  // hands out a slot in the cycle in which its last pair goes, which makes up for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
    end
  end

  // The request is granted in the cycle after the decision, the only cycle in which it is read.
  always_ff @(posedge clk) begin
    read_slot <= ring_slot;
    read_slot_base <= read_base;
    read_slot_quotient <= read_quotient;
    read_slot_line <= read_line;
    for (int s = 0; s < 5; s++) begin
      read_mask[s] <= (3'(s) != add_mod5(read_base, 3'd4));
    end
  end

  // SRAM s holds line (s - base) mod 5 of the window, and the fifth is idle.
  always_comb begin
    for (int s = 0; s < 5; s++) begin
      line_offset[s] = (3'(s) >= read_slot_base) ? 3'(s) - read_slot_base : 3'(s) + 3'd5 - read_slot_base;
      read_address[10*s +: 10] = {read_slot_quotient, 4'(read_slot_line + 5'(line_offset[s]))};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_last_group <= 7'd0;
      read_height <= 11'd0;
      read_row <= 11'd0;
      read_last_row <= 1'b0;
      read_group <= 7'd0;
      read_word <= 2'd0;
      read_index <= 9'd0;
      read_quotient <= 6'd0;
      read_remainder <= 3'd0;
      read_base <= 3'd0;
      read_line <= 5'd0;
      read_rotation <= 3'd0;
      return_valid <= 3'd0;
    end else begin
      return_valid <= {return_valid[1:0], read_valid};

      if (read_start) begin
        read_active <= 1'b1;
        read_last_group <= next_last_group;
        read_height <= next_height;
        read_row <= 11'd0;
        read_last_row <= 1'b0;
        read_group <= 7'd0;
        read_word <= 2'd0;
        read_index <= 9'd0;
        read_quotient <= 6'd0;
        read_remainder <= 3'd0;
        read_base <= add_mod5(next_rotation, 3'd3);
        read_line <= next_line - 5'd2;
        read_rotation <= add_mod5(next_rotation, 3'd3);
      end else if (read_issue) begin
        read_word <= (read_word == 2'd2) ? 2'd0 : read_word + 2'd1;
        read_index <= read_index + 9'd1;
        read_base <= add_mod5(read_base, 3'd1);
        if (read_remainder == 3'd4) begin
          read_quotient <= read_quotient + 6'd1;
          read_remainder <= 3'd0;
        end else begin
          read_remainder <= read_remainder + 3'd1;
        end

        if (read_word == 2'd2) begin
          read_group <= read_group + 7'd1;
        end

        if (read_word == 2'd2 && read_group == read_last_group) begin
          read_group <= 7'd0;
          read_row <= read_row + 11'd1;
          read_last_row <= (read_row + 11'd2 == read_height);
          read_index <= 9'd0;
          read_quotient <= 6'd0;
          read_remainder <= 3'd0;
          read_line <= read_line + 5'd1;
          read_rotation <= add_mod5(read_rotation, 3'd1);
          read_base <= add_mod5(read_rotation, 3'd1);
          if (read_last_row) begin
            read_active <= 1'b0;
          end
        end
      end
    end
  end

  // Returned words
  always_ff @(posedge clk) begin
    return_slot[0] <= read_slot;
    return_base[0] <= read_slot_base;
    for (int i = 1; i < 3; i++) begin
      return_slot[i] <= return_slot[i-1];
      return_base[i] <= return_base[i-1];
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      case (add_mod5(return_base[2], 3'(j)))
        3'd0: return_words[64*j +: 64] = read_data[63:0];
        3'd1: return_words[64*j +: 64] = read_data[127:64];
        3'd2: return_words[64*j +: 64] = read_data[191:128];
        3'd3: return_words[64*j +: 64] = read_data[255:192];
        default: return_words[64*j +: 64] = read_data[319:256];
      endcase
    end
  end

  strip_ring #(
    .ROWS(4)
  ) u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .issue_ready(ring_ready),
    .issue_slot(ring_slot),
    .issue(read_issue),
    .load(return_valid[2]),
    .load_slot(return_slot[2]),
    .load_data(return_words),
    .pair(pair),
    .pair_ready(pairs_ready),
    .pair_data(ring_pairs),
    .consume(emit)
  );

  // Emission
  // The beat is formed from the ring and the held input pair, which stay as they
  // are until the beat is taken. The held pair is a one-pair buffer of its own,
  // so the next frame's first pair can wait there while the last rows go out.
  assign luma_ok = row[0] | (pair != 3'd7) | (!luma_write_valid & !luma_full);
  assign cw_valid = active & pairs_ready & luma_ok & (flush_row | held_valid);
  assign emit = cw_valid & cw_ready;
  assign window_ready = !held_valid | (emit & !flush_row);
  assign luma_emit = emit & !row[0];
  assign row_done = emit & (pair == 3'd7) & last_of_row;

  for (genvar j = 0; j < 4; j++) begin : g_pair
    assign line_pair[j] = ring_pairs[24*j +: 24];
  end

  // Mirrored rows: row -2 reads line 2, row -1 line 1, row H line H-2, row H+1 line H-3.
  assign window_pair[0] = top_row ? held_pair : (second_row ? line_pair[2] : line_pair[0]);
  assign window_pair[1] = top_row ? line_pair[3] : line_pair[1];
  assign window_pair[2] = line_pair[2];
  assign window_pair[3] = last_row ? line_pair[1] : line_pair[3];
  assign window_pair[4] = next_to_last_row ? line_pair[2] : (last_row ? line_pair[0] : held_pair);

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      cw_data[12*r +: 12] = window_pair[r][11:0];
      cw_data[60 + 12*r +: 12] = window_pair[r][23:12];
    end
  end

  assign cw_sof = top_row & (group == 7'd0) & (pair == 3'd0);
  assign cw_eol = last_of_row & (pair == 3'd7);
  assign cw_eof = last_row & cw_eol;
  assign cw_coef = coef;
  assign cw_height = height;

  // Held input pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (pair_take) begin
      held_valid <= 1'b1;
    end else if (emit && !flush_row) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_take) begin
      held_pair <= pair_data;
    end
  end

  // Binned luma: row 2r holds lines 2r and 2r + 1 as its lines 2 and 3. Their
  // pairs are registered before the sum, because the pair select before them
  // already takes half the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_step <= 1'b0;
    end else begin
      luma_step <= luma_emit;
    end
  end

  always_ff @(posedge clk) begin
    luma_upper <= line_pair[2];
    luma_lower <= line_pair[3];
    luma_pair <= pair;
  end

  assign luma_sum = {2'b0, luma_upper[11:0]} + {2'b0, luma_upper[23:12]} + {2'b0, luma_lower[11:0]} + {2'b0, luma_lower[23:12]};

  always_ff @(posedge clk) begin
    if (luma_step) begin
      for (int b = 0; b < 7; b++) begin
        if (luma_pair == 3'(b)) begin
          luma_bytes[8*b +: 8] <= luma_sum[13:6];
        end
      end
      if (luma_pair == 3'd7) begin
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
      if (luma_step && luma_pair == 3'd7) begin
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

  // Row state
  assign next_row = row + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      last_group <= 7'd0;
      height <= 11'd0;
      coef <= 24'd0;
      line <= 5'd0;
      row <= 11'd0;
      group <= 7'd0;
      last_of_row <= 1'b0;
      pair <= 3'd0;
      flush_row <= 1'b0;
      top_row <= 1'b0;
      second_row <= 1'b0;
      next_to_last_row <= 1'b0;
      last_row <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      last_group <= next_last_group;
      height <= next_height;
      coef <= next_coef;
      line <= next_line - 5'd2;
      row <= 11'd0;
      group <= 7'd0;
      last_of_row <= 1'b0;
      pair <= 3'd0;
      flush_row <= 1'b0;
      top_row <= 1'b1;
      second_row <= 1'b0;
      next_to_last_row <= 1'b0;
      last_row <= 1'b0;
    end else if (emit) begin
      pair <= pair + 3'd1;
      // A row has at least four groups, so the last group of a row is never its first.
      if (pair == 3'd7) begin
        group <= last_of_row ? 7'd0 : group + 7'd1;
        last_of_row <= !last_of_row & (group + 7'd1 == last_group);
      end

      if (row_done) begin
        row <= next_row;
        line <= line + 5'd1;
        top_row <= 1'b0;
        second_row <= top_row;
        flush_row <= (next_row + 11'd2 >= height);
        next_to_last_row <= (next_row + 11'd2 == height);
        last_row <= (next_row + 11'd1 == height);
        if (last_row) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Lines leave the window once row y is done: line y-2, and at the last row the last three.
  always_comb begin
    release_mask = 16'd0;
    if (row_done && !top_row && !second_row) begin
      release_mask[line[3:0]] = 1'b1;
    end
    if (row_done && last_row) begin
      release_mask[4'(line + 5'd1)] = 1'b1;
      release_mask[4'(line + 5'd2)] = 1'b1;
    end
  end

  function automatic logic [2:0] add_mod5(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : sum[2:0];
  endfunction

endmodule
