// Reference rows of the binned luma for the motion search. Eleven rows of
// W/2 bytes sit in two SRAMs, row r in slot r mod 11, with the even 8-byte
// words of a row in SRAM 0 and the odd ones in SRAM 1, so one 16-byte read
// takes a word from each. Rows are fetched from memory one request a row, as
// far ahead as the band that the search asks for allows, and a search read
// always wins the SRAMs over a fill write.
module ref_rows (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_start,
  input  logic [10:0]  width,
  input  logic [10:0]  height,
  input  logic [31:0]  ref_luma_base,
  input  logic [7:0]   need_band,
  input  logic         need_valid,
  output logic         band_ready,
  input  logic         rd_valid,
  input  logic [9:0]   rd_row,
  input  logic [5:0]   rd_word,
  output logic [127:0] rd_data,
  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [31:0]  rq_addr,
  output logic [7:0]   rq_beats,
  input  logic [63:0]  rs_data,
  input  logic         rs_valid,
  output logic         rs_ready,
  input  logic         rs_last,
  input  logic         rs_error
);

  localparam int SLOTS = 11;

  // Frame geometry
  logic [9:0] row_bytes;
  logic [9:0] frame_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_bytes <= '0;
      frame_rows <= '0;
      rq_beats <= '0;
    end else if (frame_start) begin
      row_bytes <= width[10:1];
      frame_rows <= height[10:1];
      rq_beats <= {1'b0, width[10:5], 1'b0};
    end
  end

  // Band the search asks for
  logic [7:0]  held_band;
  logic [10:0] request_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_band <= '0;
    end else if (frame_start) begin
      held_band <= '0;
    end else if (need_valid) begin
      held_band <= need_band;
    end
  end

  // Rows up to 4n + 8 may replace the rows below 4n - 2
  assign request_limit = {1'b0, held_band, 2'b00} + 11'd9;

  // Row requests
  logic [9:0] request_row;
  logic       request_fire;
  logic [9:0] next_request_row;

  assign request_fire = rq_valid & rq_ready;
  assign next_request_row = request_row + 10'(request_fire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_row <= '0;
      rq_valid <= 1'b0;
      rq_addr <= '0;
    end else if (frame_start) begin
      request_row <= '0;
      rq_valid <= 1'b0;
      rq_addr <= ref_luma_base;
    end else begin
      request_row <= next_request_row;
      if (request_fire) begin
        rq_addr <= rq_addr + 32'(row_bytes);
      end
      if (!rq_valid || rq_ready) begin
        rq_valid <= (next_request_row < frame_rows) && (11'(next_request_row) < request_limit);
      end
    end
  end

  // Row fill
  logic [9:0] stored_rows;
  logic [3:0] fill_slot;
  logic [6:0] fill_beat;
  logic       fill_fire;

  assign rs_ready = !rd_valid;
  assign fill_fire = rs_valid & rs_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_rows <= '0;
      fill_slot <= '0;
      fill_beat <= '0;
    end else if (frame_start) begin
      stored_rows <= '0;
      fill_slot <= '0;
      fill_beat <= '0;
    end else if (fill_fire) begin
      if (rs_last) begin
        stored_rows <= stored_rows + 10'd1;
        fill_slot <= (fill_slot == 4'(SLOTS - 1)) ? 4'd0 : fill_slot + 4'd1;
        fill_beat <= '0;
      end else begin
        fill_beat <= fill_beat + 7'd1;
      end
    end
  end

  // Band readiness
  logic [10:0] band_end;
  logic [10:0] band_rows;

  assign band_end = {1'b0, need_band, 2'b00} + 11'd5;
  assign band_rows = (band_end < 11'(frame_rows)) ? band_end : 11'(frame_rows);
  assign band_ready = need_valid && !frame_start && (11'(stored_rows) >= band_rows);

  // Slot of the row read
  // Row r mod 11 from the residues of its bits (1, 2, 4, 8, 5, 10, 9, 7, 3, 6).
  logic [5:0] residue_sum;
  logic [3:0] read_slot;

  assign residue_sum = 6'(rd_row[3:0]) + (rd_row[4] ? 6'd5 : 6'd0) + (rd_row[5] ? 6'd10 : 6'd0) +
                       (rd_row[6] ? 6'd9 : 6'd0) + (rd_row[7] ? 6'd7 : 6'd0) + (rd_row[8] ? 6'd3 : 6'd0) +
                       (rd_row[9] ? 6'd6 : 6'd0);

  always_comb begin
    if (residue_sum >= 6'd44) begin
      read_slot = 4'(residue_sum - 6'd44);
    end else if (residue_sum >= 6'd33) begin
      read_slot = 4'(residue_sum - 6'd33);
    end else if (residue_sum >= 6'd22) begin
      read_slot = 4'(residue_sum - 6'd22);
    end else if (residue_sum >= 6'd11) begin
      read_slot = 4'(residue_sum - 6'd11);
    end else begin
      read_slot = 4'(residue_sum);
    end
  end

  // Reference SRAMs
  logic [9:0]       sram_addr;
  logic [1:0]       sram_write;
  logic [1:0][63:0] sram_rdata;

  assign sram_addr = rd_valid ? {read_slot, rd_word} : {fill_slot, fill_beat[6:1]};
  assign sram_write[0] = fill_fire & !fill_beat[0];
  assign sram_write[1] = fill_fire & fill_beat[0];

  for (genvar i = 0; i < 2; i++) begin : g_sram
    sram_sp_1024x64 u_sram (
      .clk(clk),
      .enable(rd_valid | sram_write[i]),
      .write(sram_write[i]),
      .addr(sram_addr),
      .wdata(rs_data),
      .rdata(sram_rdata[i])
    );
  end

  // Read capture straight from the SRAM outputs
  always_ff @(posedge clk) begin
    rd_data <= {sram_rdata[1], sram_rdata[0]};
  end

endmodule
