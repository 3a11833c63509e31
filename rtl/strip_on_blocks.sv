// On-block stream of on frames. It walks the same blocks as the luma blocks,
// never ahead of them, and sends each block's raw pixels row by row, two a
// beat, through a ring of one group. A band's slots are released when its last
// beat is taken.
module strip_on_blocks (
  input  logic          clk,
  input  logic          rst_n,

  // Frame hand-off
  input  logic          push,
  input  logic [4:0]    push_first_line,
  input  logic [2:0]    push_first_rotation,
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

  // Next frame
  logic        next_valid;
  logic [4:0]  next_line;
  logic [2:0]  next_rotation;
  logic [10:0] next_width;
  logic [10:0] next_height;
  logic        start;
  logic [6:0]  permits;
  logic        permit_used;

  // Read pointer
  logic        read_active;
  logic [5:0]  last_block;
  logic [10:0] read_rows_left;
  logic [4:0]  read_band_line;
  logic [2:0]  read_band_rotation;
  logic [5:0]  read_block;
  logic [2:0]  read_row;
  logic [2:0]  read_word;
  logic        read_last_row;
  logic        read_block_start;
  logic [5:0]  block_quotient;
  logic [2:0]  block_remainder;
  logic [2:0]  block_sram;
  logic [2:0]  row_sram;
  logic [5:0]  word_quotient;
  logic [2:0]  word_remainder;
  logic [2:0]  word_sram;
  logic        read_issue;
  logic [1:0]  read_slot;

  // Ring
  logic        ring_ready;
  logic [1:0]  ring_slot;
  logic [2:0]  return_valid;
  logic [1:0]  return_slot [3];
  logic [2:0]  return_sram [3];
  logic [63:0] return_word;
  logic [23:0] ring_pair;
  logic        pair_ready;

  // Emission
  logic        active;
  logic [10:0] rows_left;
  logic [4:0]  band_line;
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
      next_line <= push_first_line;
      next_rotation <= push_first_rotation;
      next_width <= push_width;
      next_height <= push_height;
    end

    if (start) begin
      last_block <= next_width[10:5] - 6'd1;
    end
  end

  // Reads: the first word of a block waits for the luma blocks to have sent that block.
  assign read_last_row = (read_rows_left == 11'd4) ? (read_row == 3'd3) : (read_row == 3'd7);
  assign read_block_start = (read_row == 3'd0) & (read_word == 3'd0);
  assign read_issue = read_active & ring_ready & !read_valid & (!read_block_start | (permits != 7'd0));

  // The request waits in flops until it is granted, so no ready signal of the
  // stream reaches the arbiter. A block start uses its permit one cycle late,
  // which is safe because no further request can be made while one waits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      permit_used <= 1'b0;
      permits <= 7'd0;
    end else begin
      if (read_issue) begin
        read_valid <= 1'b1;
      end else if (read_grant) begin
        read_valid <= 1'b0;
      end
      permit_used <= read_issue & read_block_start;
      permits <= permits + {6'd0, block_permit} - {6'd0, permit_used};
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_sram <= word_sram;
      read_address <= {word_quotient, read_band_line[3:0] + {1'b0, read_row}};
      read_slot <= ring_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_rows_left <= 11'd0;
      read_band_line <= 5'd0;
      read_band_rotation <= 3'd0;
      read_block <= 6'd0;
      read_row <= 3'd0;
      read_word <= 3'd0;
      block_quotient <= 6'd0;
      block_remainder <= 3'd0;
      block_sram <= 3'd0;
      row_sram <= 3'd0;
      word_quotient <= 6'd0;
      word_remainder <= 3'd0;
      word_sram <= 3'd0;
      return_valid <= 3'd0;
    end else begin
      return_valid <= {return_valid[1:0], read_grant};

      if (start) begin
        read_active <= 1'b1;
        read_rows_left <= next_height;
        read_band_line <= next_line;
        read_band_rotation <= next_rotation;
        read_block <= 6'd0;
        read_row <= 3'd0;
        read_word <= 3'd0;
        block_quotient <= 6'd0;
        block_remainder <= 3'd0;
        block_sram <= next_rotation;
        row_sram <= next_rotation;
        word_quotient <= 6'd0;
        word_remainder <= 3'd0;
        word_sram <= next_rotation;
      end else if (read_issue) begin
        // Six words a block row, then the same words of the next line, one SRAM on.
        read_word <= read_word + 3'd1;
        word_sram <= add_mod5(word_sram, 3'd1);
        if (word_remainder == 3'd4) begin
          word_quotient <= word_quotient + 6'd1;
          word_remainder <= 3'd0;
        end else begin
          word_remainder <= word_remainder + 3'd1;
        end

        if (read_word == 3'd5) begin
          read_word <= 3'd0;
          read_row <= read_row + 3'd1;
          row_sram <= add_mod5(row_sram, 3'd1);
          word_sram <= add_mod5(row_sram, 3'd1);
          word_quotient <= block_quotient;
          word_remainder <= block_remainder;

          if (read_last_row) begin
            read_row <= 3'd0;
            read_block <= read_block + 6'd1;
            block_sram <= add_mod5(block_sram, 3'd1);
            row_sram <= add_mod5(block_sram, 3'd1);
            word_sram <= add_mod5(block_sram, 3'd1);
            if (block_remainder == 3'd4) begin
              block_quotient <= block_quotient + 6'd2;
              block_remainder <= 3'd0;
              word_quotient <= block_quotient + 6'd2;
              word_remainder <= 3'd0;
            end else begin
              block_quotient <= block_quotient + 6'd1;
              block_remainder <= block_remainder + 3'd1;
              word_quotient <= block_quotient + 6'd1;
              word_remainder <= block_remainder + 3'd1;
            end

            if (read_block == last_block) begin
              read_block <= 6'd0;
              read_rows_left <= read_rows_left - 11'd8;
              read_band_line <= read_band_line + 5'd8;
              read_band_rotation <= add_mod5(read_band_rotation, 3'd3);
              block_quotient <= 6'd0;
              block_remainder <= 3'd0;
              block_sram <= add_mod5(read_band_rotation, 3'd3);
              row_sram <= add_mod5(read_band_rotation, 3'd3);
              word_quotient <= 6'd0;
              word_remainder <= 3'd0;
              word_sram <= add_mod5(read_band_rotation, 3'd3);
              if (read_rows_left <= 11'd8) begin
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
    return_slot[0] <= read_slot;
    return_sram[0] <= read_sram;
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

  // The on-block reads come last in the arbitration, so their ring keeps a cycle to spare.
  strip_ring #(
    .ROWS(1),
    .EARLY(1'b1)
  ) u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .issue_ready(ring_ready),
    .issue_slot(ring_slot),
    .issue(read_issue),
    .load(return_valid[2]),
    .load_slot(return_slot[2]),
    .load_data(return_word),
    .pair(pair),
    .pair_ready(pair_ready),
    .pair_data(ring_pair),
    .consume(emit)
  );

  // Emission
  assign short_band = (rows_left == 11'd4);
  assign last_band = (rows_left <= 11'd8);
  assign last_row = short_band ? (row == 3'd3) : (row == 3'd7);
  assign block_end = last_row & half & (pair == 3'd7);
  assign band_end = block_end & (block == last_block);
  // The beat comes straight from the ring, which holds it until it is taken.
  assign ob_valid = active & pair_ready;
  assign ob_data = ring_pair;
  assign ob_first = (row == 3'd0) & !half & (pair == 3'd0);
  assign ob_last = block_end;
  assign ob_sof = frame_first;
  assign ob_eof = band_end & last_band;
  assign emit = ob_valid & ob_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      rows_left <= 11'd0;
      band_line <= 5'd0;
      block <= 6'd0;
      row <= 3'd0;
      half <= 1'b0;
      pair <= 3'd0;
      frame_first <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      rows_left <= next_height;
      band_line <= next_line;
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
          rows_left <= rows_left - 11'd8;
          band_line <= band_line + 5'd8;
          if (last_band) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  // Band release, in the cycle that the band's last beat is taken
  always_comb begin
    release_mask = 16'd0;
    for (int r = 0; r < 8; r++) begin
      if (emit && band_end && (r < 4 || !short_band)) begin
        release_mask[4'(band_line + 5'(r))] = 1'b1;
      end
    end
  end

  function automatic logic [2:0] add_mod5(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : sum[2:0];
  endfunction

endmodule
