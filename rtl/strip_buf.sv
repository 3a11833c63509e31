// Strip buffer: sixteen line slots of 1600 pixels in five single-port SRAMs,
// 16 pixels packed in 3 words. Lines are numbered in the order they arrive,
// and word i of line n lies in SRAM (i + n) mod 5, at address 16 * floor(i/5)
// plus the slot n mod 16, so any five consecutive lines can be read in one
// cycle. Slots are freed when every reader of the line is done with it.
module strip_buf (
  input  logic          clk,
  input  logic          rst_n,

  // Pixel pairs
  input  logic [23:0]   px_data,
  input  logic          px_valid,
  output logic          px_ready,
  input  logic          px_sof,
  input  logic          px_eol,
  input  logic          px_eof,
  input  logic          px_on,
  input  logic          px_error,
  input  logic [10:0]   fd_width,
  input  logic [10:0]   fd_height,
  input  logic [31:0]   fd_raw_base,
  input  logic [31:0]   fd_luma_base,
  input  logic [23:0]   fd_coef,

  // Window columns
  output logic [119:0]  cw_data,
  output logic          cw_valid,
  input  logic          cw_ready,
  output logic          cw_sof,
  output logic          cw_eol,
  output logic          cw_eof,
  output logic [23:0]   cw_coef,
  output logic [10:0]   cw_height,

  // Memory writes
  output logic [31:0]   wr_addr,
  output logic [63:0]   wr_data,
  output logic          wr_valid,
  input  logic          wr_ready,
  output logic          wr_last,
  output logic          wr_sof,
  output logic          wr_eof,
  output logic [31:0]   wr_ref_raw_base,
  output logic [31:0]   wr_ref_luma_base,
  output logic [10:0]   wr_ref_width,
  output logic [10:0]   wr_ref_height,
  output logic          wr_ref_error,
  output logic          on_frame_start,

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
  output logic [10:0]   lb_height,

  // On blocks
  output logic [23:0]   ob_data,
  output logic          ob_valid,
  input  logic          ob_ready,
  output logic          ob_first,
  output logic          ob_last,
  output logic          ob_sof,
  output logic          ob_eof
);

  // SRAM ports
  logic [4:0]   sram_enable;
  logic [4:0]   sram_write;
  logic [49:0]  sram_address;
  logic [63:0]  sram_wdata;
  logic [319:0] sram_rdata;
  logic [319:0] read_data;

  // Slot table
  logic [15:0]  need_window;
  logic [15:0]  need_raw;
  logic [15:0]  need_block;
  logic [15:0]  slot_busy;
  logic         allocate_valid;
  logic [3:0]   allocate_slot;
  logic         allocate_off;
  logic [15:0]  window_release;
  logic         raw_release_valid;
  logic [3:0]   raw_release_slot;
  logic [15:0]  block_release;
  logic [4:0]   lines_written;
  logic [8:0]   words_written;

  // Frame hand-off
  logic         push_off;
  logic         push_on;
  logic [4:0]   first_line;
  logic [2:0]   first_rotation;
  logic         window_next_full;
  logic         stream_next_full;
  logic         blocks_next_full;
  logic         frame_error_valid;
  logic         frame_error;
  logic         on_push;
  logic [4:0]   on_first_line;
  logic [2:0]   on_first_rotation;
  logic [10:0]  on_width;
  logic [10:0]  on_height;
  logic         on_next_full;
  logic         block_done;

  // Requests
  logic         window_valid;
  logic [4:0]   window_mask;
  logic [49:0]  window_address;
  logic         write_valid;
  logic [2:0]   write_sram;
  logic [9:0]   write_address;
  logic [63:0]  write_data;
  logic         write_grant;
  logic         luma_write_valid;
  logic [2:0]   luma_write_sram;
  logic [9:0]   luma_write_address;
  logic [63:0]  luma_write_data;
  logic         luma_write_grant;
  logic         luma_full;
  logic         stream_valid;
  logic [2:0]   stream_sram;
  logic [9:0]   stream_address;
  logic         stream_grant;
  logic         on_read_valid;
  logic [2:0]   on_read_sram;
  logic [9:0]   on_read_address;
  logic         on_read_grant;
  logic         block_read_valid;
  logic [2:0]   block_read_sram_a;
  logic [9:0]   block_read_address_a;
  logic [2:0]   block_read_sram_b;
  logic [9:0]   block_read_address_b;
  logic         block_read_grant;

  // Grants
  logic [4:0]   write_mask;
  logic [4:0]   luma_write_mask;
  logic [4:0]   stream_mask;
  logic [4:0]   on_read_mask;
  logic [4:0]   block_mask_a;
  logic [4:0]   block_mask_b;
  logic [4:0]   asked_window;
  logic [4:0]   asked_write;
  logic [4:0]   asked_luma_write;
  logic [4:0]   asked_stream;
  logic [4:0]   asked_on;
  logic [4:0]   taken;

  // Stage links
  logic         window_ready;
  logic         window_take;

  // SRAMs
  sram_sp_1024x64 u_sram [4:0] (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .addr(sram_address),
    .wdata({5{sram_wdata}}),
    .rdata(sram_rdata)
  );

  // Read data goes straight into flops, because the macros leave little of the cycle.
  always_ff @(posedge clk) begin
    read_data <= sram_rdata;
  end

  // Arbitration in a fixed order. Every request comes from flops, and a request
  // waits for any request before it on the same SRAM, granted or not, so each
  // grant is one level of logic. The window never waits and the line write waits
  // at most one cycle for it. A read granted in cycle c is in read_data in cycle c + 3.
  assign write_mask = 5'd1 << write_sram;
  assign luma_write_mask = 5'd1 << luma_write_sram;
  assign stream_mask = 5'd1 << stream_sram;
  assign on_read_mask = 5'd1 << on_read_sram;
  assign block_mask_a = 5'd1 << block_read_sram_a;
  assign block_mask_b = 5'd1 << block_read_sram_b;

  assign asked_window = window_valid ? window_mask : 5'd0;
  assign asked_write = asked_window | (write_valid ? write_mask : 5'd0);
  assign asked_luma_write = asked_write | (luma_write_valid ? luma_write_mask : 5'd0);
  assign asked_stream = asked_luma_write | (stream_valid ? stream_mask : 5'd0);
  assign asked_on = asked_stream | (on_read_valid ? on_read_mask : 5'd0);

  assign write_grant = write_valid & ((write_mask & asked_window) == 5'd0);

  // Both writes share the write data register.
  assign luma_write_grant = luma_write_valid & !write_valid & ((luma_write_mask & asked_write) == 5'd0);
  assign stream_grant = stream_valid & ((stream_mask & asked_luma_write) == 5'd0);
  assign on_read_grant = on_read_valid & ((on_read_mask & asked_stream) == 5'd0);
  assign block_read_grant = block_read_valid & (((block_mask_a | block_mask_b) & asked_on) == 5'd0);

  assign taken = asked_window
               | (write_grant ? write_mask : 5'd0)
               | (luma_write_grant ? luma_write_mask : 5'd0)
               | (stream_grant ? stream_mask : 5'd0)
               | (on_read_grant ? on_read_mask : 5'd0)
               | (block_read_grant ? (block_mask_a | block_mask_b) : 5'd0);

  // SRAM inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 5'd0;
      sram_write <= 5'd0;
    end else begin
      sram_enable <= taken;
      sram_write <= (write_grant ? write_mask : 5'd0) | (luma_write_grant ? luma_write_mask : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 5; s++) begin
      if (window_valid && window_mask[s]) begin
        sram_address[10*s +: 10] <= window_address[10*s +: 10];
      end else if (write_grant && write_mask[s]) begin
        sram_address[10*s +: 10] <= write_address;
      end else if (luma_write_grant && luma_write_mask[s]) begin
        sram_address[10*s +: 10] <= luma_write_address;
      end else if (stream_grant && stream_mask[s]) begin
        sram_address[10*s +: 10] <= stream_address;
      end else if (on_read_grant && on_read_mask[s]) begin
        sram_address[10*s +: 10] <= on_read_address;
      end else if (block_read_grant && block_mask_a[s]) begin
        sram_address[10*s +: 10] <= block_read_address_a;
      end else if (block_read_grant && block_mask_b[s]) begin
        sram_address[10*s +: 10] <= block_read_address_b;
      end
    end

    sram_wdata <= write_grant ? write_data : luma_write_data;
  end

  // Slot table
  assign slot_busy = need_window | need_raw | need_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_window <= 16'd0;
      need_raw <= 16'd0;
      need_block <= 16'd0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (allocate_valid && allocate_slot == 4'(s)) begin
          need_window[s] <= allocate_off;
          need_raw[s] <= allocate_off;
          need_block[s] <= !allocate_off;
        end else begin
          if (window_release[s]) begin
            need_window[s] <= 1'b0;
          end
          if (raw_release_valid && raw_release_slot == 4'(s)) begin
            need_raw[s] <= 1'b0;
          end
          if (block_release[s]) begin
            need_block[s] <= 1'b0;
          end
        end
      end
    end
  end

  strip_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .px_data(px_data),
    .px_valid(px_valid),
    .px_ready(px_ready),
    .px_sof(px_sof),
    .px_eol(px_eol),
    .px_eof(px_eof),
    .px_on(px_on),
    .px_error(px_error),
    .on_frame_start(on_frame_start),
    .slot_busy(slot_busy),
    .allocate_valid(allocate_valid),
    .allocate_slot(allocate_slot),
    .allocate_off(allocate_off),
    .lines_written(lines_written),
    .words_written(words_written),
    .off_stages_full(window_next_full | stream_next_full),
    .on_stage_full(blocks_next_full),
    .push_off(push_off),
    .push_on(push_on),
    .first_line(first_line),
    .first_rotation(first_rotation),
    .frame_error_valid(frame_error_valid),
    .frame_error(frame_error),
    .window_ready(window_ready),
    .window_take(window_take),
    .write_valid(write_valid),
    .write_sram(write_sram),
    .write_address(write_address),
    .write_data(write_data),
    .write_grant(write_grant)
  );

  strip_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .push(push_off),
    .push_first_line(first_line),
    .push_first_rotation(first_rotation),
    .push_width(fd_width),
    .push_height(fd_height),
    .push_coef(fd_coef),
    .next_full(window_next_full),
    .lines_written(lines_written),
    .words_written(words_written),
    .read_valid(window_valid),
    .read_mask(window_mask),
    .read_address(window_address),
    .read_data(read_data),
    .luma_write_valid(luma_write_valid),
    .luma_write_sram(luma_write_sram),
    .luma_write_address(luma_write_address),
    .luma_write_data(luma_write_data),
    .luma_write_grant(luma_write_grant),
    .luma_full(luma_full),
    .window_ready(window_ready),
    .pair_take(window_take),
    .pair_data(px_data),
    .release_mask(window_release),
    .cw_data(cw_data),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_sof(cw_sof),
    .cw_eol(cw_eol),
    .cw_eof(cw_eof),
    .cw_coef(cw_coef),
    .cw_height(cw_height)
  );

  strip_write_stream u_write_stream (
    .clk(clk),
    .rst_n(rst_n),
    .push(push_off),
    .push_raw_base(fd_raw_base),
    .push_luma_base(fd_luma_base),
    .push_width(fd_width),
    .push_height(fd_height),
    .push_first_line(first_line),
    .push_first_rotation(first_rotation),
    .next_full(stream_next_full),
    .error_valid(frame_error_valid),
    .error_value(frame_error),
    .lines_written(lines_written),
    .luma_written(luma_write_grant),
    .luma_full(luma_full),
    .release_valid(raw_release_valid),
    .release_slot(raw_release_slot),
    .read_valid(stream_valid),
    .read_sram(stream_sram),
    .read_address(stream_address),
    .read_grant(stream_grant),
    .read_data(read_data),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_last(wr_last),
    .wr_sof(wr_sof),
    .wr_eof(wr_eof),
    .wr_ref_raw_base(wr_ref_raw_base),
    .wr_ref_luma_base(wr_ref_luma_base),
    .wr_ref_width(wr_ref_width),
    .wr_ref_height(wr_ref_height),
    .wr_ref_error(wr_ref_error)
  );

  strip_luma_blocks u_luma_blocks (
    .clk(clk),
    .rst_n(rst_n),
    .push(push_on),
    .push_first_line(first_line),
    .push_first_rotation(first_rotation),
    .push_width(fd_width),
    .push_height(fd_height),
    .next_full(blocks_next_full),
    .on_push(on_push),
    .on_first_line(on_first_line),
    .on_first_rotation(on_first_rotation),
    .on_width(on_width),
    .on_height(on_height),
    .on_next_full(on_next_full),
    .block_done(block_done),
    .lines_written(lines_written),
    .read_valid(block_read_valid),
    .read_sram_a(block_read_sram_a),
    .read_address_a(block_read_address_a),
    .read_sram_b(block_read_sram_b),
    .read_address_b(block_read_address_b),
    .read_grant(block_read_grant),
    .read_data(read_data),
    .lb_data(lb_data),
    .lb_valid(lb_valid),
    .lb_ready(lb_ready),
    .lb_first(lb_first),
    .lb_last(lb_last),
    .lb_sof(lb_sof),
    .lb_eof(lb_eof),
    .lb_bx(lb_bx),
    .lb_band(lb_band),
    .lb_short(lb_short),
    .lb_width(lb_width),
    .lb_height(lb_height)
  );

  strip_on_blocks u_on_blocks (
    .clk(clk),
    .rst_n(rst_n),
    .push(on_push),
    .push_first_line(on_first_line),
    .push_first_rotation(on_first_rotation),
    .push_width(on_width),
    .push_height(on_height),
    .next_full(on_next_full),
    .block_permit(block_done),
    .read_valid(on_read_valid),
    .read_sram(on_read_sram),
    .read_address(on_read_address),
    .read_grant(on_read_grant),
    .read_data(read_data),
    .release_mask(block_release),
    .ob_data(ob_data),
    .ob_valid(ob_valid),
    .ob_ready(ob_ready),
    .ob_first(ob_first),
    .ob_last(ob_last),
    .ob_sof(ob_sof),
    .ob_eof(ob_eof)
  );

endmodule
