// Memory write stream of off frames. Raw beats and binned luma beats of one
// frame are merged in runs of consecutive addresses, eight raw beats or four
// luma beats, each closed by wr_last. A luma run starts only when all four of
// its beats are queued, so that no run waits on the input.
module strip_write_stream (
  input  logic         clk,
  input  logic         rst_n,

  // Frame hand-off
  input  logic         push,
  input  logic [31:0]  push_raw_base,
  input  logic [31:0]  push_luma_base,
  input  logic [10:0]  push_width,
  input  logic [10:0]  push_height,
  output logic         next_full,
  input  logic         error_valid,
  input  logic         error_value,

  // Luma beats
  input  logic         luma_valid,
  input  logic [63:0]  luma_data,
  input  logic         luma_last,
  output logic         luma_room,

  // Raw beats
  input  logic         raw_valid,
  input  logic [63:0]  raw_data,
  input  logic         raw_last,
  output logic         raw_ready,

  // Memory writes
  output logic [31:0]  wr_addr,
  output logic [63:0]  wr_data,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic         wr_last,
  output logic         wr_sof,
  output logic         wr_eof,
  output logic [31:0]  wr_ref_raw_base,
  output logic [31:0]  wr_ref_luma_base,
  output logic [10:0]  wr_ref_width,
  output logic [10:0]  wr_ref_height,
  output logic         wr_ref_error
);

  localparam logic [1:0] RUN_NONE = 2'd0;
  localparam logic [1:0] RUN_RAW = 2'd1;
  localparam logic [1:0] RUN_LUMA = 2'd2;

  // Frame settings
  logic        active;
  logic        next_valid;
  logic [31:0] next_raw_base;
  logic [31:0] next_luma_base;
  logic [10:0] next_width;
  logic [10:0] next_height;
  logic        next_error;
  logic        start;
  logic        first_beat;
  logic        raw_done;
  logic        luma_done;
  logic [28:0] raw_address;
  logic [28:0] luma_address;

  // Luma queue
  logic [63:0] queue_data [8];
  logic        queue_last [8];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;

  // Runs
  logic [1:0]  run;
  logic [2:0]  run_beat;
  logic        pick_luma;
  logic        pick_raw;
  logic        take_luma;
  logic        take_raw;
  logic        load;
  logic        out_free;
  logic        frame_done;

  // Frame hand-off
  assign next_full = next_valid;
  assign start = !active & next_valid;
  assign frame_done = wr_valid & wr_ready & wr_eof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      active <= 1'b0;
    end else begin
      if (push) begin
        next_valid <= 1'b1;
      end else if (start) begin
        next_valid <= 1'b0;
      end

      if (start) begin
        active <= 1'b1;
      end else if (frame_done) begin
        active <= 1'b0;
      end
    end
  end

  // The frame error comes with the frame's last pair, after its settings were handed over.
  always_ff @(posedge clk) begin
    if (push) begin
      next_raw_base <= push_raw_base;
      next_luma_base <= push_luma_base;
      next_width <= push_width;
      next_height <= push_height;
      next_error <= 1'b0;
    end else if (error_valid && next_valid) begin
      next_error <= error_value;
    end

    if (start) begin
      wr_ref_raw_base <= next_raw_base;
      wr_ref_luma_base <= next_luma_base;
      wr_ref_width <= next_width;
      wr_ref_height <= next_height;
      wr_ref_error <= error_valid ? error_value : next_error;
    end else if (error_valid && !next_valid) begin
      wr_ref_error <= error_value;
    end
  end

  // Luma queue
  assign luma_room = (queue_count != 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_write <= queue_write + {2'd0, luma_valid};
      queue_read <= queue_read + {2'd0, take_luma};
      queue_count <= queue_count + {3'd0, luma_valid} - {3'd0, take_luma};
    end
  end

  always_ff @(posedge clk) begin
    if (luma_valid) begin
      queue_data[queue_write] <= luma_data;
      queue_last[queue_write] <= luma_last;
    end
  end

  // Run selection
  assign out_free = !wr_valid | wr_ready;
  assign pick_luma = (run == RUN_LUMA) | ((run == RUN_NONE) & active & !luma_done & (queue_count >= 4'd4));
  assign pick_raw = (run == RUN_RAW) | ((run == RUN_NONE) & active & !raw_done & raw_valid & !pick_luma);
  assign take_luma = out_free & pick_luma & (queue_count != 4'd0);
  assign take_raw = out_free & pick_raw & raw_valid;
  assign load = take_luma | take_raw;
  assign raw_ready = take_raw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= RUN_NONE;
      run_beat <= 3'd0;
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
      wr_sof <= 1'b0;
      wr_eof <= 1'b0;
      first_beat <= 1'b0;
      raw_done <= 1'b0;
      luma_done <= 1'b0;
    end else begin
      if (start) begin
        first_beat <= 1'b1;
        raw_done <= 1'b0;
        luma_done <= 1'b0;
      end

      if (load) begin
        wr_valid <= 1'b1;
        wr_sof <= first_beat;
        first_beat <= 1'b0;
        run_beat <= run_beat + 3'd1;
        if (take_luma) begin
          wr_last <= (run_beat == 3'd3);
          wr_eof <= queue_last[queue_read] & raw_done;
          run <= (run_beat == 3'd3) ? RUN_NONE : RUN_LUMA;
          if (run_beat == 3'd3) begin
            run_beat <= 3'd0;
          end
          if (queue_last[queue_read]) begin
            luma_done <= 1'b1;
          end
        end else begin
          wr_last <= (run_beat == 3'd7);
          wr_eof <= raw_last & luma_done;
          run <= (run_beat == 3'd7) ? RUN_NONE : RUN_RAW;
          if (raw_last) begin
            raw_done <= 1'b1;
          end
        end
      end else if (wr_ready) begin
        wr_valid <= 1'b0;
      end
    end
  end

  // Both buffers are contiguous, so each address steps by one beat.
  always_ff @(posedge clk) begin
    if (start) begin
      raw_address <= next_raw_base[31:3];
      luma_address <= next_luma_base[31:3];
    end else if (take_luma) begin
      luma_address <= luma_address + 29'd1;
    end else if (take_raw) begin
      raw_address <= raw_address + 29'd1;
    end

    if (take_luma) begin
      wr_data <= queue_data[queue_read];
      wr_addr <= {luma_address, 3'd0};
    end else if (take_raw) begin
      wr_data <= raw_data;
      wr_addr <= {raw_address, 3'd0};
    end
  end

endmodule
