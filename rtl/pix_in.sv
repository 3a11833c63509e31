// Pixel input. Pairs enter a two-entry input buffer, and a repair stage turns
// the sensor stream into complete frames of W/2 pairs a line and H lines:
// short lines and short frames are padded with zero pairs while pix_ready is
// held low, and pairs beyond a line or a frame are dropped. The frame settings
// are copied from the registers when a frame starts and are valid on fd_*
// from that frame's first beat at the output.
module pix_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] pix_data,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_emitter_on,
  input  logic        reg_enable,
  input  logic [10:0] reg_width,
  input  logic [10:0] reg_height,
  input  logic [31:0] reg_raw_base,
  input  logic [31:0] reg_luma_base,
  input  logic [23:0] reg_coef,
  output logic [23:0] px_data,
  output logic        px_valid,
  input  logic        px_ready,
  output logic        px_sof,
  output logic        px_eol,
  output logic        px_eof,
  output logic        px_on,
  output logic        px_error,
  output logic [10:0] fd_width,
  output logic [10:0] fd_height,
  output logic [31:0] fd_raw_base,
  output logic [31:0] fd_luma_base,
  output logic [23:0] fd_coef,
  output logic        st_frame_start,
  output logic        st_line_error,
  output logic        st_frame_error
);

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    DROP,
    PAD
  } state_t;

  // Input entries: {emitter_on, eol, sof, data}
  logic [26:0] head;
  logic        head_valid;
  logic [26:0] spare;
  logic        spare_valid;
  logic        spare_next;
  logic        head_free;
  logic        accept;
  logic [23:0] head_data;
  logic        head_sof;
  logic        head_eol;
  logic        head_on;

  // Repair state
  state_t      state;
  state_t      state_next;
  logic [9:0]  x;
  logic [9:0]  x_next;
  logic [10:0] y;
  logic [10:0] y_next;
  logic [9:0]  last_x;
  logic [10:0] last_y;
  logic        frame_on;
  logic        error_armed;
  logic        error_armed_next;
  logic        frame_done;
  logic        frame_done_next;
  logic        pad_frame;
  logic        pad_frame_next;
  logic        at_line_end;
  logic        at_frame_end;
  logic        consume;
  logic        start;
  logic        line_error;
  logic        frame_error;

  // Beat to the output buffer: {error, on, eof, eol, sof, data}
  logic        emit;
  logic [28:0] emit_beat;
  logic        emit_ready;
  logic [28:0] out_beat;

  // Settings of the frame being repaired
  logic [10:0] next_width;
  logic [10:0] next_height;
  logic [28:0] next_raw_base;
  logic [28:0] next_luma_base;
  logic [23:0] next_coef;

  assign head_data = head[23:0];
  assign head_sof = head[24];
  assign head_eol = head[25];
  assign head_on = head[26];

  assign at_line_end = (x == last_x);
  assign at_frame_end = at_line_end & (y == last_y);

  // Repair decisions
  always_comb begin
    state_next = state;
    x_next = x;
    y_next = y;
    error_armed_next = error_armed;
    frame_done_next = frame_done;
    pad_frame_next = pad_frame;
    consume = 1'b0;
    start = 1'b0;
    emit = 1'b0;
    line_error = 1'b0;
    frame_error = 1'b0;
    emit_beat = {1'b0, frame_on, at_frame_end, at_line_end, 1'b0, head_data};

    case (state)
      IDLE: begin
        if (head_valid && head_sof && reg_enable) begin
          if (emit_ready) begin
            consume = 1'b1;
            start = 1'b1;
            emit = 1'b1;
            emit_beat = {1'b0, head_on, 1'b0, 1'b0, 1'b1, head_data};
            x_next = 10'd1;
            y_next = 11'd0;
            error_armed_next = 1'b0;
            state_next = ACTIVE;
            if (head_eol) begin
              line_error = 1'b1;
              pad_frame_next = 1'b0;
              state_next = PAD;
            end
          end
        end else if (head_valid) begin
          consume = 1'b1;
          error_armed_next = 1'b0;
          frame_error = error_armed & !head_sof;
        end
      end

      ACTIVE: begin
        if (head_valid && head_sof) begin
          line_error = (x != 10'd0);
          frame_error = 1'b1;
          pad_frame_next = 1'b1;
          state_next = PAD;
        end else if (head_valid && emit_ready) begin
          consume = 1'b1;
          emit = 1'b1;
          x_next = x + 10'd1;
          if (at_line_end) begin
            x_next = 10'd0;
            y_next = y + 11'd1;
            if (!head_eol) begin
              line_error = 1'b1;
              frame_done_next = at_frame_end;
              state_next = DROP;
            end else if (at_frame_end) begin
              error_armed_next = 1'b1;
              state_next = IDLE;
            end
          end else if (head_eol) begin
            line_error = 1'b1;
            pad_frame_next = 1'b0;
            state_next = PAD;
          end
        end
      end

      DROP: begin
        if (head_valid && head_sof) begin
          if (frame_done) begin
            state_next = IDLE;
          end else begin
            frame_error = 1'b1;
            pad_frame_next = 1'b1;
            state_next = PAD;
          end
        end else if (head_valid) begin
          consume = 1'b1;
          if (head_eol) begin
            error_armed_next = frame_done;
            state_next = frame_done ? IDLE : ACTIVE;
          end
        end
      end

      PAD: begin
        emit_beat = {pad_frame & at_frame_end, frame_on, at_frame_end, at_line_end, 1'b0, 24'd0};
        if (emit_ready) begin
          emit = 1'b1;
          x_next = x + 10'd1;
          if (at_line_end) begin
            x_next = 10'd0;
            y_next = y + 11'd1;
            if (at_frame_end) begin
              error_armed_next = !pad_frame;
              state_next = IDLE;
            end else if (!pad_frame) begin
              state_next = ACTIVE;
            end
          end
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Input buffer
  assign accept = pix_valid & pix_ready;
  assign head_free = !head_valid | consume;
  assign spare_next = !head_free & (spare_valid | accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      pix_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | accept;
      end
      spare_valid <= spare_next;
      pix_ready <= !spare_next & (state_next != PAD);
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (spare_valid) begin
        head <= spare;
      end else if (accept) begin
        head <= {pix_emitter_on, pix_eol, pix_sof, pix_data};
      end
    end else if (accept) begin
      spare <= {pix_emitter_on, pix_eol, pix_sof, pix_data};
    end
  end

  // Repair state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      x <= 10'd0;
      y <= 11'd0;
      error_armed <= 1'b0;
      frame_done <= 1'b0;
      pad_frame <= 1'b0;
      st_frame_start <= 1'b0;
      st_line_error <= 1'b0;
      st_frame_error <= 1'b0;
    end else begin
      state <= state_next;
      x <= x_next;
      y <= y_next;
      error_armed <= error_armed_next;
      frame_done <= frame_done_next;
      pad_frame <= pad_frame_next;
      st_frame_start <= start;
      st_line_error <= line_error;
      st_frame_error <= frame_error;
    end
  end

  // Frame settings at the start of the frame
  always_ff @(posedge clk) begin
    if (start) begin
      last_x <= reg_width[10:1] - 10'd1;
      last_y <= reg_height - 11'd1;
      frame_on <= head_on;
      next_width <= reg_width;
      next_height <= reg_height;
      next_raw_base <= reg_raw_base[31:3];
      next_luma_base <= reg_luma_base[31:3];
      next_coef <= reg_coef;
    end
  end

  // Output buffer
  skid_buffer #(
    .WIDTH(29)
  ) u_out_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(emit_beat),
    .in_valid(emit),
    .in_ready(emit_ready),
    .out_data(out_beat),
    .out_valid(px_valid),
    .out_ready(px_ready)
  );

  assign px_data = out_beat[23:0];
  assign px_sof = out_beat[24];
  assign px_eol = out_beat[25];
  assign px_eof = out_beat[26];
  assign px_on = out_beat[27];
  assign px_error = out_beat[28];

  // Settings of the latest frame started. A frame is far longer than the
  // output buffer, so they hold from its first beat until the next frame's.
  assign fd_width = next_width;
  assign fd_height = next_height;
  assign fd_raw_base = {next_raw_base, 3'd0};
  assign fd_luma_base = {next_luma_base, 3'd0};
  assign fd_coef = next_coef;

endmodule
