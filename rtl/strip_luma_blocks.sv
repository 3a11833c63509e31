// Luma blocks of on frames. Once a band is written, each of its blocks is read
// two raw lines at a time, one 16-pixel group of both lines for every beat, and
// binned 2x2 into eight luma bytes. A block's beats run row by row, 8 beats a
// block or 4 in a short band.
module strip_luma_blocks (
  input  logic          clk,
  input  logic          rst_n,

  // Frame hand-off
  input  logic          push,
  input  logic [4:0]    push_first_slot,
  input  logic [10:0]   push_width,
  input  logic [10:0]   push_height,
  output logic          next_full,

  // Hand-off to the on-block reader
  output logic          on_push,
  output logic [3:0]    on_first_slot,
  output logic [10:0]   on_width,
  output logic [10:0]   on_height,
  input  logic          on_next_full,
  output logic          block_done,

  // Slot table
  input  logic [15:0]   slot_written,
  input  logic [15:0]   slot_epoch,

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

  // Frame settings
  logic        active;
  logic [5:0]  last_block;
  logic [10:0] width;
  logic [10:0] height;
  logic        next_valid;
  logic [4:0]  next_first_slot;
  logic [10:0] next_width;
  logic [10:0] next_height;
  logic        start;

  // Position
  logic [7:0]  band;
  logic [10:0] band_line;
  logic [4:0]  band_slot;
  logic [4:0]  band_last_line;
  logic [2:0]  band_rotation;
  logic        short_band;
  logic        last_band;
  logic        band_written;
  logic [5:0]  block;
  logic [5:0]  block_quotient;
  logic [2:0]  block_remainder;
  logic [2:0]  beat;
  logic [1:0]  read_word;
  logic        last_beat;

  // Word placement
  logic [2:0]  offset;
  logic [3:0]  offset_sum;
  logic [5:0]  word_quotient;
  logic [2:0]  word_remainder;
  logic [3:0]  slot_a;
  logic [3:0]  slot_b;
  logic [2:0]  rotation_a;
  logic [2:0]  rotation_b;
  logic [2:0]  sram_a;
  logic [2:0]  sram_b;
  logic [9:0]  address_a;
  logic [9:0]  address_b;
  logic        request_stale;

  // Group buffer of two lines
  logic [63:0] words_a [3];
  logic [63:0] words_b [3];
  logic [2:0]  word_valid;
  logic [2:0]  return_valid;
  logic [1:0]  return_word [3];
  logic [2:0]  return_sram_a [3];
  logic [2:0]  return_sram_b [3];
  logic [191:0] group_a;
  logic [191:0] group_b;
  logic [63:0] binned;
  logic        skid_ready;
  logic        emit;

  // Frame hand-off
  assign next_full = next_valid;
  assign start = !active & next_valid & !on_next_full;
  assign on_push = start;
  assign on_first_slot = next_first_slot[3:0];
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
    if (push) begin
      next_first_slot <= push_first_slot;
      next_width <= push_width;
      next_height <= push_height;
    end

    if (start) begin
      last_block <= next_width[10:5] - 6'd1;
      width <= next_width;
      height <= next_height;
    end
  end

  // Band state
  assign short_band = (height - band_line == 11'd4);
  assign last_band = (height - band_line <= 11'd8);
  assign band_last_line = band_slot + (short_band ? 5'd3 : 5'd7);
  assign band_written = slot_written[band_last_line[3:0]] & (slot_epoch[band_last_line[3:0]] == band_last_line[4]);
  assign last_beat = short_band ? (beat == 3'd3) : (beat == 3'd7);

  // Beat j reads group 2k + (j mod 2) of band lines 2(j/2) and 2(j/2)+1.
  assign offset = beat[0] ? 3'(read_word) + 3'd3 : 3'(read_word);
  assign offset_sum = {1'b0, block_remainder} + {1'b0, offset};
  assign word_quotient = block_quotient + ((offset_sum >= 4'd5) ? 6'd1 : 6'd0);
  assign word_remainder = (offset_sum >= 4'd5) ? 3'(offset_sum - 4'd5) : offset_sum[2:0];
  assign slot_a = band_slot[3:0] + {1'b0, beat[2:1], 1'b0};
  assign slot_b = slot_a + 4'd1;
  assign rotation_a = add_mod5(band_rotation, {beat[2:1], 1'b0});
  assign rotation_b = add_mod5(rotation_a, 3'd1);

  strip_locate u_locate_a (
    .slot(slot_a),
    .rotation(rotation_a),
    .word_quotient(word_quotient),
    .word_remainder(word_remainder),
    .sram(sram_a),
    .address(address_a)
  );

  strip_locate u_locate_b (
    .slot(slot_b),
    .rotation(rotation_b),
    .word_quotient(word_quotient),
    .word_remainder(word_remainder),
    .sram(sram_b),
    .address(address_b)
  );

  // The request is registered to keep the word placement off the grant chain,
  // so it is stale, and waits, for one cycle after the pointer moves.
  assign read_valid = active & band_written & (read_word != 2'd3) & !request_stale;

  always_ff @(posedge clk) begin
    read_sram_a <= sram_a;
    read_sram_b <= sram_b;
    read_address_a <= address_a;
    read_address_b <= address_b;
  end
  assign emit = active & (word_valid == 3'b111) & skid_ready;
  assign block_done = emit & last_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      band <= 8'd0;
      band_line <= 11'd0;
      band_slot <= 5'd0;
      band_rotation <= 3'd0;
      block <= 6'd0;
      block_quotient <= 6'd0;
      block_remainder <= 3'd0;
      beat <= 3'd0;
      read_word <= 2'd0;
      word_valid <= 3'd0;
      return_valid <= 3'd0;
      request_stale <= 1'b1;
    end else begin
      return_valid <= {return_valid[1:0], read_grant};
      request_stale <= read_grant | emit | start;

      for (int k = 0; k < 3; k++) begin
        if (return_valid[2] && return_word[2] == 2'(k)) begin
          word_valid[k] <= 1'b1;
        end else if (emit) begin
          word_valid[k] <= 1'b0;
        end
      end

      if (start) begin
        active <= 1'b1;
        band <= 8'd0;
        band_line <= 11'd0;
        band_slot <= next_first_slot;
        band_rotation <= 3'd0;
        block <= 6'd0;
        block_quotient <= 6'd0;
        block_remainder <= 3'd0;
        beat <= 3'd0;
        read_word <= 2'd0;
      end else begin
        if (read_grant) begin
          read_word <= read_word + 2'd1;
        end

        if (emit) begin
          read_word <= 2'd0;
          beat <= beat + 3'd1;
          if (last_beat) begin
            beat <= 3'd0;
            block <= block + 6'd1;
            if (block_remainder >= 3'd4) begin
              block_quotient <= block_quotient + 6'd2;
              block_remainder <= block_remainder - 3'd4;
            end else begin
              block_quotient <= block_quotient + 6'd1;
              block_remainder <= block_remainder + 3'd1;
            end
            if (block == last_block) begin
              block <= 6'd0;
              block_quotient <= 6'd0;
              block_remainder <= 3'd0;
              band <= band + 8'd1;
              band_line <= band_line + 11'd8;
              band_slot <= band_slot + 5'd8;
              band_rotation <= add_mod5(band_rotation, 3'd3);
              if (last_band) begin
                active <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    return_word[0] <= read_word;
    return_sram_a[0] <= read_sram_a;
    return_sram_b[0] <= read_sram_b;
    for (int i = 1; i < 3; i++) begin
      return_word[i] <= return_word[i-1];
      return_sram_a[i] <= return_sram_a[i-1];
      return_sram_b[i] <= return_sram_b[i-1];
    end

    if (return_valid[2]) begin
      words_a[return_word[2]] <= read_data[64*return_sram_a[2] +: 64];
      words_b[return_word[2]] <= read_data[64*return_sram_b[2] +: 64];
    end
  end

  // 2x2 binning
  assign group_a = {words_a[2], words_a[1], words_a[0]};
  assign group_b = {words_b[2], words_b[1], words_b[0]};

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [13:0] sum;
      sum = {2'd0, group_a[24*c +: 12]} + {2'd0, group_a[24*c + 12 +: 12]} + {2'd0, group_b[24*c +: 12]} + {2'd0, group_b[24*c + 12 +: 12]};
      binned[8*c +: 8] = sum[13:6];
    end
  end

  skid_buffer #(
    .WIDTH(105)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_data({height, width, short_band, band, block, last_band & (block == last_block), (band == 8'd0) & (block == 6'd0), last_beat, beat == 3'd0, binned}),
    .in_valid(emit),
    .in_ready(skid_ready),
    .out_data({lb_height, lb_width, lb_short, lb_band, lb_bx, lb_eof, lb_sof, lb_last, lb_first, lb_data}),
    .out_valid(lb_valid),
    .out_ready(lb_ready)
  );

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
