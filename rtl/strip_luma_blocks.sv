// Luma blocks of on frames. Once a band is written, each of its blocks is read
// two raw lines at a time: a beat reads one 16-pixel group of both lines, one
// word of each line a cycle, and bins each word into the beat as it lands. A
// block's beats run row by row, 8 beats a block or 4 in a short band.
module strip_luma_blocks (
  input  logic          clk,
  input  logic          rst_n,

  // Frame hand-off
  input  logic          push,
  input  logic [4:0]    push_first_line,
  input  logic [2:0]    push_first_rotation,
  input  logic [10:0]   push_width,
  input  logic [10:0]   push_height,
  output logic          next_full,

  // Hand-off to the on-block reader
  output logic          on_push,
  output logic [4:0]    on_first_line,
  output logic [2:0]    on_first_rotation,
  output logic [10:0]   on_width,
  output logic [10:0]   on_height,
  input  logic          on_next_full,
  output logic          block_done,

  // Written lines
  input  logic [4:0]    lines_written,

  // SRAM reads
  output logic          read_valid,
  output logic [2:0]    read_sram_a,
  output logic [9:0]    read_address_a,
  output logic [2:0]    read_sram_b,
  output logic [9:0]    read_address_b,
  input  logic          read_grant,
  input  logic [319:0]  read_data,

  // Luma blocks
  output logic [63:0]   lb_data,
  output logic          lb_valid,
  input  logic          lb_ready,
  output logic          lb_first,
  output logic          lb_last,
  output logic          lb_sof,
  output logic          lb_eof,
  output logic [5:0]    lb_bx,
  output logic [7:0]    lb_band,
  output logic          lb_short,
  output logic [10:0]   lb_width,
  output logic [10:0]   lb_height
);

  // Next frame
  logic        next_valid;
  logic [4:0]  next_line;
  logic [2:0]  next_rotation;
  logic [10:0] next_width;
  logic [10:0] next_height;
  logic        start;

  // Position
  logic        active;
  logic [5:0]  last_block;
  logic [10:0] rows_left;
  logic        last_band;
  logic [4:0]  band_line;
  logic [2:0]  band_rotation;
  logic [2:0]  beat;
  logic        last_beat;
  logic [4:0]  band_distance;
  logic        band_written;
  logic        band_ready;
  logic        take;

  // Word pointer: block_* is the block's first word, word_* the next read.
  logic [5:0]  block_quotient;
  logic [2:0]  block_remainder;
  logic [2:0]  block_sram;
  logic [2:0]  pair_sram;
  logic [5:0]  word_quotient;
  logic [2:0]  word_remainder;
  logic [2:0]  word_sram;
  logic [1:0]  read_word;
  logic [3:0]  line_a;

  // Binning
  logic [2:0]  return_valid;
  logic [1:0]  return_word [3];
  logic [2:0]  return_sram [2];
  logic [4:0]  return_mask_a;
  logic [4:0]  return_mask_b;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [15:0] carry_a;
  logic [15:0] carry_b;
  logic [2:0]  word_select;
  logic [23:0] bin_a [3];
  logic [23:0] bin_b [3];
  logic [7:0]  binned [3];

  // Frame hand-off
  assign next_full = next_valid;
  assign start = !active & next_valid & !on_next_full;
  assign on_push = start;
  assign on_first_line = next_line;
  assign on_first_rotation = next_rotation;
  assign on_width = next_width;
  assign on_height = next_height;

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
    if (!next_valid) begin
      next_line <= push_first_line;
      next_rotation <= push_first_rotation;
      next_width <= push_width;
      next_height <= push_height;
    end

    if (start) begin
      last_block <= next_width[10:5] - 6'd1;
      lb_width <= next_width;
      lb_height <= next_height;
    end
  end

  // Band state
  assign lb_short = (rows_left == 11'd4);
  assign last_band = (rows_left <= 11'd8);
  assign last_beat = lb_short ? (beat == 3'd3) : (beat == 3'd7);
  assign band_distance = lines_written - band_line;
  assign band_written = lb_short ? (band_distance >= 5'd4) & (band_distance <= 5'd16) : (band_distance >= 5'd8) & (band_distance <= 5'd16);

  // Beat flags hold while the beat waits, because the position moves only when it is taken.
  assign lb_first = (beat == 3'd0);
  assign lb_last = last_beat;
  assign lb_sof = (lb_band == 8'd0) & (lb_bx == 6'd0);
  assign lb_eof = last_band & (lb_bx == last_block);
  assign take = lb_valid & lb_ready;
  assign block_done = take & last_beat;

  // Reads: beat j reads group 2k + (j mod 2) of band lines 2(j/2) and 2(j/2) + 1.
  assign line_a = band_line[3:0] + {1'b0, beat[2:1], 1'b0};
  assign read_valid = active & band_ready & !lb_valid & (read_word != 2'd3);
  assign read_sram_a = word_sram;
  assign read_sram_b = (word_sram == 3'd4) ? 3'd0 : word_sram + 3'd1;
  assign read_address_a = {word_quotient, line_a};
  assign read_address_b = {word_quotient, line_a + 4'd1};

  // Band readiness is registered to keep it off the grant chain, and cleared whenever the band moves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_ready <= 1'b0;
    end else if (start || (take && last_beat && lb_bx == last_block)) begin
      band_ready <= 1'b0;
    end else if (band_written) begin
      band_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      rows_left <= 11'd0;
      band_line <= 5'd0;
      band_rotation <= 3'd0;
      lb_band <= 8'd0;
      lb_bx <= 6'd0;
      beat <= 3'd0;
      read_word <= 2'd0;
      block_quotient <= 6'd0;
      block_remainder <= 3'd0;
      block_sram <= 3'd0;
      pair_sram <= 3'd0;
      word_quotient <= 6'd0;
      word_remainder <= 3'd0;
      word_sram <= 3'd0;
    end else if (start) begin
      active <= 1'b1;
      rows_left <= next_height;
      band_line <= next_line;
      band_rotation <= next_rotation;
      lb_band <= 8'd0;
      lb_bx <= 6'd0;
      beat <= 3'd0;
      read_word <= 2'd0;
      block_quotient <= 6'd0;
      block_remainder <= 3'd0;
      block_sram <= next_rotation;
      pair_sram <= next_rotation;
      word_quotient <= 6'd0;
      word_remainder <= 3'd0;
      word_sram <= next_rotation;
    end else begin
      if (read_grant) begin
        read_word <= read_word + 2'd1;
        word_sram <= add_mod5(word_sram, 3'd1);
        if (word_remainder == 3'd4) begin
          word_quotient <= word_quotient + 6'd1;
          word_remainder <= 3'd0;
        end else begin
          word_remainder <= word_remainder + 3'd1;
        end
      end

      if (take) begin
        read_word <= 2'd0;
        beat <= beat + 3'd1;

        // The next line pair starts again at the block's first word, two SRAMs on.
        if (beat[0]) begin
          word_quotient <= block_quotient;
          word_remainder <= block_remainder;
          word_sram <= add_mod5(pair_sram, 3'd2);
          pair_sram <= add_mod5(pair_sram, 3'd2);
        end

        if (last_beat) begin
          beat <= 3'd0;
          lb_bx <= lb_bx + 6'd1;
          block_sram <= add_mod5(block_sram, 3'd1);
          pair_sram <= add_mod5(block_sram, 3'd1);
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

          if (lb_bx == last_block) begin
            lb_bx <= 6'd0;
            lb_band <= lb_band + 8'd1;
            rows_left <= rows_left - 11'd8;
            band_line <= band_line + 5'd8;
            band_rotation <= add_mod5(band_rotation, 3'd3);
            block_quotient <= 6'd0;
            block_remainder <= 3'd0;
            block_sram <= add_mod5(band_rotation, 3'd3);
            pair_sram <= add_mod5(band_rotation, 3'd3);
            word_quotient <= 6'd0;
            word_remainder <= 3'd0;
            word_sram <= add_mod5(band_rotation, 3'd3);
            if (last_band) begin
              active <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Returned words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 3'd0;
      lb_valid <= 1'b0;
    end else begin
      return_valid <= {return_valid[1:0], read_grant};
      if (return_valid[2] && return_word[2] == 2'd2) begin
        lb_valid <= 1'b1;
      end else if (lb_ready) begin
        lb_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    return_word[0] <= read_word;
    return_sram[0] <= word_sram;
    return_word[1] <= return_word[0];
    return_sram[1] <= return_sram[0];
    return_word[2] <= return_word[1];
    word_select <= 3'd1 << return_word[1];
    return_mask_a <= 5'd1 << return_sram[1];
    return_mask_b <= 5'd1 << add_mod5(return_sram[1], 3'd1);
  end

  // The SRAM of each line is decoded a cycle ahead, so the select is a plain and-or.
  assign word_a = select_word(read_data, return_mask_a);
  assign word_b = select_word(read_data, return_mask_b);

  // 2x2 binning: each landing word completes two or three pairs of both lines,
  // and the 16 or 8 bits that pairs 2 and 5 need of the word before are carried.
  // Three adders serve the three words, chosen by a one-hot word register.
  always_comb begin
    bin_a[0] = ({24{word_select[0]}} & word_a[23:0]) | ({24{word_select[1]}} & {word_a[7:0], carry_a}) | ({24{word_select[2]}} & {word_a[15:0], carry_a[7:0]});
    bin_b[0] = ({24{word_select[0]}} & word_b[23:0]) | ({24{word_select[1]}} & {word_b[7:0], carry_b}) | ({24{word_select[2]}} & {word_b[15:0], carry_b[7:0]});
    bin_a[1] = ({24{word_select[0]}} & word_a[47:24]) | ({24{word_select[1]}} & word_a[31:8]) | ({24{word_select[2]}} & word_a[39:16]);
    bin_b[1] = ({24{word_select[0]}} & word_b[47:24]) | ({24{word_select[1]}} & word_b[31:8]) | ({24{word_select[2]}} & word_b[39:16]);
    bin_a[2] = ({24{word_select[1]}} & word_a[55:32]) | ({24{word_select[2]}} & word_a[63:40]);
    bin_b[2] = ({24{word_select[1]}} & word_b[55:32]) | ({24{word_select[2]}} & word_b[63:40]);
  end

  for (genvar c = 0; c < 3; c++) begin : g_bin
    logic [13:0] sum;
    assign sum = {2'd0, bin_a[c][11:0]} + {2'd0, bin_a[c][23:12]} + {2'd0, bin_b[c][11:0]} + {2'd0, bin_b[c][23:12]};
    assign binned[c] = sum[13:6];
  end

  always_ff @(posedge clk) begin
    if (return_valid[2]) begin
      case (return_word[2])
        2'd0: begin
          lb_data[15:0] <= {binned[1], binned[0]};
          carry_a <= word_a[63:48];
          carry_b <= word_b[63:48];
        end
        2'd1: begin
          lb_data[39:16] <= {binned[2], binned[1], binned[0]};
          carry_a[7:0] <= word_a[63:56];
          carry_b[7:0] <= word_b[63:56];
        end
        default: begin
          lb_data[63:40] <= {binned[2], binned[1], binned[0]};
        end
      endcase
    end
  end

  function automatic logic [2:0] add_mod5(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : sum[2:0];
  endfunction

  function automatic logic [63:0] select_word(input logic [319:0] data, input logic [4:0] mask);
    logic [63:0] word;
    word = 64'd0;
    for (int i = 0; i < 5; i++) begin
      word = word | (data[64*i +: 64] & {64{mask[i]}});
    end
    return word;
  endfunction

endmodule
