// On-block stream of on frames. It walks the same blocks as the luma blocks,
// never ahead of them, and sends each block's raw pixels row by row, two a
// beat, from a one-group buffer that is refilled word by word. A band's slots
// are released with its last beat.
module strip_on_blocks (
  input  logic          clk,
  input  logic          rst_n,

  // Frame hand-off
  input  logic          push,
  input  logic [3:0]    push_first_slot,
  input  logic [10:0]   push_width,
  input  logic [10:0]   push_height,
  output logic          next_full,
  input  logic          block_permit,

  // SRAM reads
  output logic          read_valid,
  output logic [2:0]    read_sram,
  output logic [9:0]    read_address,
  input  logic          read_grant,
  input  logic [319:0]  read_data,

  // Slot release
  output logic [15:0]   release_mask,

  // On blocks
  output logic [23:0]   ob_data,
  output logic          ob_valid,
  input  logic          ob_ready,
  output logic          ob_first,
  output logic          ob_last,
  output logic          ob_sof,
  output logic          ob_eof
);

  // Frame settings
  logic        active;
  logic [5:0]  last_block;
  logic [10:0] height;
  logic        next_valid;
  logic [3:0]  next_first_slot;
  logic [10:0] next_width;
  logic [10:0] next_height;
  logic        start;
  logic [7:0]  permits;

  // Read pointer
  logic        read_active;
  logic [10:0] read_band_line;
  logic [3:0]  read_band_slot;
  logic [2:0]  read_band_rotation;
  logic [5:0]  read_block;
  logic [5:0]  read_block_quotient;
  logic [2:0]  read_block_remainder;
  logic [2:0]  read_row;
  logic [2:0]  read_word;
  logic [5:0]  read_quotient;
  logic [2:0]  read_remainder;
  logic        read_short;
  logic        read_last_row;
  logic        read_block_start;
  logic [3:0]  read_slot;
  logic [2:0]  read_rotation;

  // Read-ahead buffer
  logic        issue_ready;
  logic [1:0]  issue_slot;
  logic [2:0]  return_valid;
  logic [1:0]  return_slot [3];
  logic [2:0]  return_sram [3];
  logic [23:0] buffer_pair;

  // Emission
  logic [10:0] band_line;
  logic [3:0]  band_slot;
  logic [5:0]  block;
  logic [2:0]  row;
  logic        half;
  logic [2:0]  pair;
  logic        short_band;
  logic        last_row;
  logic        last_band;
  logic        block_end;
  logic        band_end;
  logic        frame_first;
  logic        words_ready;
  logic        skid_ready;
  logic        emit;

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
      last_block <= next_width[10:5] - 6'd1;
      height <= next_height;
    end
  end

  // Reads: the first word of a block waits for the luma blocks to have sent that block.
  assign read_short = (height - read_band_line == 11'd4);
  assign read_last_row = read_short ? (read_row == 3'd3) : (read_row == 3'd7);
  assign read_block_start = (read_row == 3'd0) & (read_word == 3'd0);
  assign read_slot = read_band_slot + {1'b0, read_row};
  assign read_rotation = add_mod5(read_band_rotation, read_row);
  assign read_valid = active & read_active & issue_ready & (!read_block_start | (permits != 8'd0));

  strip_locate u_locate (
    .slot(read_slot),
    .rotation(read_rotation),
    .word_quotient(read_quotient),
    .word_remainder(read_remainder),
    .sram(read_sram),
    .address(read_address)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      permits <= 8'd0;
    end else begin
      permits <= permits + {7'd0, block_permit} - {7'd0, read_grant & read_block_start};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_band_line <= 11'd0;
      read_band_slot <= 4'd0;
      read_band_rotation <= 3'd0;
      read_block <= 6'd0;
      read_block_quotient <= 6'd0;
      read_block_remainder <= 3'd0;
      read_row <= 3'd0;
      read_word <= 3'd0;
      read_quotient <= 6'd0;
      read_remainder <= 3'd0;
      return_valid <= 3'd0;
    end else begin
      return_valid <= {return_valid[1:0], read_grant};

      if (start) begin
        read_active <= 1'b1;
        read_band_line <= 11'd0;
        read_band_slot <= next_first_slot;
        read_band_rotation <= 3'd0;
        read_block <= 6'd0;
        read_block_quotient <= 6'd0;
        read_block_remainder <= 3'd0;
        read_row <= 3'd0;
        read_word <= 3'd0;
        read_quotient <= 6'd0;
        read_remainder <= 3'd0;
      end else if (read_grant) begin
        // Six words a block row, then the same words of the next row.
        read_word <= read_word + 3'd1;
        if (read_remainder == 3'd4) begin
          read_quotient <= read_quotient + 6'd1;
          read_remainder <= 3'd0;
        end else begin
          read_remainder <= read_remainder + 3'd1;
        end

        if (read_word == 3'd5) begin
          read_word <= 3'd0;
          read_row <= read_row + 3'd1;
          read_quotient <= read_block_quotient;
          read_remainder <= read_block_remainder;
          if (read_last_row) begin
            read_row <= 3'd0;
            read_block <= read_block + 6'd1;
            if (read_block_remainder >= 3'd4) begin
              read_block_quotient <= read_block_quotient + 6'd2;
              read_block_remainder <= read_block_remainder - 3'd4;
              read_quotient <= read_block_quotient + 6'd2;
              read_remainder <= read_block_remainder - 3'd4;
            end else begin
              read_block_quotient <= read_block_quotient + 6'd1;
              read_block_remainder <= read_block_remainder + 3'd1;
              read_quotient <= read_block_quotient + 6'd1;
              read_remainder <= read_block_remainder + 3'd1;
            end
            if (read_block == last_block) begin
              read_block <= 6'd0;
              read_block_quotient <= 6'd0;
              read_block_remainder <= 3'd0;
              read_quotient <= 6'd0;
              read_remainder <= 3'd0;
              read_band_line <= read_band_line + 11'd8;
              read_band_slot <= read_band_slot + 4'd8;
              read_band_rotation <= add_mod5(read_band_rotation, 3'd3);
              if (height - read_band_line <= 11'd8) begin
                read_active <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

  // Returned words
  always_ff @(posedge clk) begin
    return_slot[0] <= issue_slot;
    return_sram[0] <= read_sram;
    for (int i = 1; i < 3; i++) begin
      return_slot[i] <= return_slot[i-1];
      return_sram[i] <= return_sram[i-1];
    end
  end

  strip_group_buffer #(
    .ROWS(1)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .clear(start),
    .issue_ready(issue_ready),
    .issue_slot(issue_slot),
    .issue(read_grant),
    .load(return_valid[2]),
    .load_slot(return_slot[2]),
    .load_data(read_data[64*return_sram[2] +: 64]),
    .pair(pair),
    .pair_ready(words_ready),
    .pair_data(buffer_pair),
    .consume(emit)
  );

  // Emission

  assign short_band = (height - band_line == 11'd4);
  assign last_band = (height - band_line <= 11'd8);
  assign last_row = short_band ? (row == 3'd3) : (row == 3'd7);
  assign block_end = last_row & half & (pair == 3'd7);
  assign band_end = block_end & (block == last_block);
  assign emit = active & words_ready & skid_ready;

  skid_buffer #(
    .WIDTH(28)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_data({band_end & last_band, frame_first, block_end, (row == 3'd0) & !half & (pair == 3'd0), buffer_pair}),
    .in_valid(emit),
    .in_ready(skid_ready),
    .out_data({ob_eof, ob_sof, ob_last, ob_first, ob_data}),
    .out_valid(ob_valid),
    .out_ready(ob_ready)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      band_line <= 11'd0;
      band_slot <= 4'd0;
      block <= 6'd0;
      row <= 3'd0;
      half <= 1'b0;
      pair <= 3'd0;
      frame_first <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      band_line <= 11'd0;
      band_slot <= next_first_slot;
      block <= 6'd0;
      row <= 3'd0;
      half <= 1'b0;
      pair <= 3'd0;
      frame_first <= 1'b1;
    end else if (emit) begin
      frame_first <= 1'b0;
      pair <= pair + 3'd1;
      if (pair == 3'd7) begin
        half <= !half;
        if (half) begin
          row <= last_row ? 3'd0 : row + 3'd1;
        end
      end

      if (block_end) begin
        block <= block + 6'd1;
        if (block == last_block) begin
          block <= 6'd0;
          band_line <= band_line + 11'd8;
          band_slot <= band_slot + 4'd8;
          if (last_band) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  // Band release
  always_comb begin
    release_mask = 16'd0;
    for (int r = 0; r < 8; r++) begin
      if (band_end && (r < 4 || !short_band)) begin
        release_mask[band_slot + 4'(r)] = 1'b1;
      end
    end
  end

  // Both operands may reach 7, so the sum may need two steps of 5.
  function automatic logic [2:0] add_mod5(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 4'd10) begin
      return 3'(sum - 4'd10);
    end
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : sum[2:0];
  endfunction

endmodule
