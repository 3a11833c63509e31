// Window columns of off frames. Output row y reads lines y-2 to y+1 from the
// SRAMs, one word of all four lines in one cycle, into a one-group buffer that
// is refilled word by word as the pairs go out; line y+2 comes from the input
// pair. Rows are mirrored at the top and bottom, and the last two rows are sent
// after the frame's input has ended.
module strip_window (
  input  logic          clk,
  input  logic          rst_n,

  // Frame hand-off
  input  logic          push,
  input  logic [4:0]    push_first_slot,
  input  logic [10:0]   push_width,
  input  logic [10:0]   push_height,
  input  logic [23:0]   push_coef,
  output logic          next_full,

  // Written lines
  input  logic [15:0]   slot_written,
  input  logic [15:0]   slot_epoch,
  input  logic [4:0]    writing_line,
  input  logic [8:0]    writing_words,

  // SRAM reads
  output logic          read_valid,
  output logic [4:0]    read_mask,
  output logic [49:0]   read_address,
  input  logic          read_grant,
  input  logic [319:0]  read_data,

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

  // Frame settings
  logic        active;
  logic [3:0]  first_slot;
  logic [6:0]  last_group;
  logic [10:0] height;
  logic [23:0] coef;
  logic        next_valid;
  logic [4:0]  next_first_slot;
  logic [10:0] next_width;
  logic [10:0] next_height;
  logic [23:0] next_coef;
  logic        next_read;
  logic        start;
  logic        read_start;
  logic [4:0]  read_first_slot;
  logic [6:0]  read_final_group;
  logic [10:0] read_height;

  // Read pointer
  logic        read_active;
  logic [10:0] read_row;
  logic [6:0]  read_group;
  logic [1:0]  read_word;
  logic [8:0]  read_index;
  logic [3:0]  line_ready;
  logic        lines_ready;
  logic        read_moved;
  logic [5:0]  read_quotient;
  logic [2:0]  read_remainder;
  logic [2:0]  read_rotation;
  logic [2:0]  base_sram;
  logic [2:0]  line_sram [4];
  logic [9:0]  line_address [4];
  logic [4:0]  line_slot [4];
  logic        read_group_end;
  logic        read_last_row;

  // Read-ahead buffer of four lines
  logic        issue_ready;
  logic [1:0]  issue_slot;
  logic [2:0]  return_valid;
  logic [1:0]  return_slot [3];
  logic [2:0]  return_base [3];
  logic [255:0] return_data;
  logic [95:0] buffer_pair;

  // Emission
  logic [10:0] row;
  logic [6:0]  group;
  logic [2:0]  pair;
  logic        flush_row;
  logic        top_row;
  logic        second_row;
  logic        next_to_last_row;
  logic        last_row;
  logic        words_ready;
  logic        skid_ready;
  logic        emit;
  logic        row_done;
  logic [23:0] line_pair [4];
  logic [23:0] window_pair [5];
  logic [119:0] beat_data;
  logic [10:0] next_row;

  // Frame hand-off: the reads move on to the next frame while this one's last pairs go out.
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
    if (push) begin
      next_first_slot <= push_first_slot;
      next_width <= push_width;
      next_height <= push_height;
      next_coef <= push_coef;
    end

    if (start) begin
      first_slot <= next_first_slot[3:0];
      last_group <= next_width[10:4] - 7'd1;
      height <= next_height;
      coef <= next_coef;
    end

    if (read_start) begin
      read_first_slot <= next_first_slot;
      read_final_group <= next_width[10:4] - 7'd1;
      read_height <= next_height;
    end
  end

  function automatic logic [2:0] add_mod5(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : sum[2:0];
  endfunction

  // Read addresses: line j of the window is line read_row-2+j.

  for (genvar j = 0; j < 4; j++) begin : g_line
    logic in_frame;
    logic word_ready;

    assign line_slot[j] = read_first_slot + 5'(read_row) + 5'(j) - 5'd2;
    assign in_frame = ({1'b0, read_row} + 12'(j) >= 12'd2) & ({1'b0, read_row} + 12'(j) < {1'b0, read_height} + 12'd2);
    assign line_ready[j] = !in_frame | word_ready;
    assign line_sram[j] = add_mod5(base_sram, 3'(j));

    strip_word_ready u_ready (
      .line(line_slot[j]),
      .word(read_index),
      .slot_written(slot_written),
      .slot_epoch(slot_epoch),
      .writing_line(writing_line),
      .writing_words(writing_words),
      .ready(word_ready)
    );

    strip_locate u_locate (
      .slot(line_slot[j][3:0]),
      .rotation(add_mod5(read_rotation, 3'(j))),
      .word_quotient(read_quotient),
      .word_remainder(read_remainder),
      .sram(),
      .address(line_address[j])
    );
  end

  always_comb begin
    read_mask = 5'd0;
    read_address = 50'd0;
    for (int j = 0; j < 4; j++) begin
      read_mask[line_sram[j]] = 1'b1;
      read_address[10*line_sram[j] +: 10] = line_address[j];
    end
  end

  // Line readiness is registered to keep it off the grant chain, so it is
  // stale for one cycle after the pointer moves and a read then waits.
  assign read_valid = read_active & issue_ready & lines_ready & !read_moved;
  assign read_group_end = (read_group == read_final_group);
  assign read_last_row = (read_row == read_height - 11'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_row <= 11'd0;
      read_group <= 7'd0;
      read_word <= 2'd0;
      read_index <= 9'd0;
      read_quotient <= 6'd0;
      read_remainder <= 3'd0;
      read_rotation <= 3'd0;
      base_sram <= 3'd0;
      return_valid <= 3'd0;
      lines_ready <= 1'b0;
      read_moved <= 1'b0;
    end else begin
      return_valid <= {return_valid[1:0], read_grant};
      lines_ready <= (line_ready == 4'b1111);
      read_moved <= read_grant | read_start;

      if (read_start) begin
        read_active <= 1'b1;
        read_row <= 11'd0;
        read_group <= 7'd0;
        read_word <= 2'd0;
        read_index <= 9'd0;
        read_quotient <= 6'd0;
        read_remainder <= 3'd0;
        read_rotation <= 3'd3;
        base_sram <= 3'd3;
      end else if (read_grant) begin
        read_word <= (read_word == 2'd2) ? 2'd0 : read_word + 2'd1;
        read_index <= read_index + 9'd1;
        base_sram <= add_mod5(base_sram, 3'd1);
        if (read_remainder == 3'd4) begin
          read_quotient <= read_quotient + 6'd1;
          read_remainder <= 3'd0;
        end else begin
          read_remainder <= read_remainder + 3'd1;
        end

        if (read_word == 2'd2) begin
          read_group <= read_group + 7'd1;
        end

        if (read_word == 2'd2 && read_group_end) begin
          read_group <= 7'd0;
          read_row <= read_row + 11'd1;
          read_index <= 9'd0;
          read_rotation <= add_mod5(read_rotation, 3'd1);
          base_sram <= add_mod5(read_rotation, 3'd1);
          read_quotient <= 6'd0;
          read_remainder <= 3'd0;
          if (read_last_row) begin
            read_active <= 1'b0;
          end
        end
      end
    end
  end

  // Returned words
  always_ff @(posedge clk) begin
    return_slot[0] <= issue_slot;
    return_base[0] <= base_sram;
    return_slot[1] <= return_slot[0];
    return_base[1] <= return_base[0];
    return_slot[2] <= return_slot[1];
    return_base[2] <= return_base[1];
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      return_data[64*j +: 64] = read_data[64*add_mod5(return_base[2], 3'(j)) +: 64];
    end
  end

  strip_group_buffer #(
    .ROWS(4)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .issue_ready(issue_ready),
    .issue_slot(issue_slot),
    .issue(read_grant),
    .load(return_valid[2]),
    .load_slot(return_slot[2]),
    .load_data(return_data),
    .pair(pair),
    .pair_ready(words_ready),
    .pair_data(buffer_pair),
    .consume(emit)
  );

  // Emission

  assign window_ready = active & !flush_row & words_ready & skid_ready;
  assign emit = active & words_ready & skid_ready & (flush_row | pair_take);
  assign row_done = emit & (pair == 3'd7) & (group == last_group);

  for (genvar j = 0; j < 4; j++) begin : g_pair
    assign line_pair[j] = buffer_pair[24*j +: 24];
  end

  // Mirrored rows: row -2 reads line 2, row -1 line 1, row H line H-2, row H+1 line H-3.
  assign window_pair[0] = top_row ? pair_data : (second_row ? line_pair[2] : line_pair[0]);
  assign window_pair[1] = top_row ? line_pair[3] : line_pair[1];
  assign window_pair[2] = line_pair[2];
  assign window_pair[3] = last_row ? line_pair[1] : line_pair[3];
  assign window_pair[4] = next_to_last_row ? line_pair[2] : (last_row ? line_pair[0] : pair_data);

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      beat_data[12*r +: 12] = window_pair[r][11:0];
      beat_data[60 + 12*r +: 12] = window_pair[r][23:12];
    end
  end

  skid_buffer #(
    .WIDTH(158)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_data({height, coef, last_row & (group == last_group) & (pair == 3'd7), (group == last_group) & (pair == 3'd7), top_row & (group == 7'd0) & (pair == 3'd0), beat_data}),
    .in_valid(emit),
    .in_ready(skid_ready),
    .out_data({cw_height, cw_coef, cw_eof, cw_eol, cw_sof, cw_data}),
    .out_valid(cw_valid),
    .out_ready(cw_ready)
  );

  // Row state
  assign next_row = row + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      row <= 11'd0;
      group <= 7'd0;
      pair <= 3'd0;
      flush_row <= 1'b0;
      top_row <= 1'b0;
      second_row <= 1'b0;
      next_to_last_row <= 1'b0;
      last_row <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      row <= 11'd0;
      group <= 7'd0;
      pair <= 3'd0;
      flush_row <= 1'b0;
      top_row <= 1'b1;
      second_row <= 1'b0;
      next_to_last_row <= 1'b0;
      last_row <= 1'b0;
    end else if (emit) begin
      pair <= pair + 3'd1;
      if (pair == 3'd7) begin
        group <= (group == last_group) ? 7'd0 : group + 7'd1;
      end

      if (row_done) begin
        row <= next_row;
        top_row <= 1'b0;
        second_row <= (row == 11'd0);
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
    if (row_done && row >= 11'd2) begin
      release_mask[first_slot + 4'(row) - 4'd2] = 1'b1;
    end
    if (row_done && last_row) begin
      release_mask[first_slot + 4'(row) - 4'd1] = 1'b1;
      release_mask[first_slot + 4'(row)] = 1'b1;
    end
  end

endmodule
