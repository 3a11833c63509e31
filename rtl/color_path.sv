// Demosaic and crosstalk removal of off frames, two pixels a cycle. The last
// three window-column beats are kept, and when a beat arrives the 5x5 windows
// of the previous beat's two centres are formed, mirrored at the line ends and
// colored by the pixels they read. After a line's last beat one extra window is
// formed from the held beats, in the same cycle as the next line's first beat.
module color_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [119:0] cw_data,
  input  logic         cw_valid,
  output logic         cw_ready,
  input  logic         cw_sof,
  input  logic         cw_eol,
  input  logic         cw_eof,
  input  logic [23:0]  cw_coef,
  input  logic [10:0]  cw_height,
  output logic [59:0]  rgb_data,
  output logic         rgb_valid,
  input  logic         rgb_ready,
  output logic         rgb_sof,
  output logic         rgb_eol
);

  localparam logic [1:0] RED = 2'd0;
  localparam logic [1:0] GREEN = 2'd1;
  localparam logic [1:0] BLUE = 2'd2;
  localparam logic [1:0] INFRARED = 2'd3;

  // Pipeline advance
  logic advance;
  logic accept;
  logic line_first;
  logic flush_pending;
  logic flush;
  logic shift;
  logic window_load;
  logic window_valid;
  logic estimate_valid;
  logic correct_valid;
  logic output_ready;

  assign advance = output_ready;
  assign cw_ready = advance;
  assign accept = cw_valid & advance;
  assign flush = flush_pending & advance;
  assign shift = accept | flush;
  assign window_load = (accept & !line_first) | flush;

  // Datapath clock
  logic datapath_clk;
  logic datapath_enable;

  assign datapath_enable = advance & (cw_valid | flush_pending | window_valid | estimate_valid | correct_valid);

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // Line and row position
  logic        at_line_start;
  logic        beat_odd;
  logic        previous_first;
  logic        previous_sof;
  logic [10:0] row;
  logic [10:0] row_next;
  logic [1:0]  row_phase;
  logic        mirror_below_one;
  logic        mirror_below_two;

  assign line_first = cw_sof | at_line_start;
  assign row_next = cw_sof ? 11'd0 : row + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_line_start <= 1'b1;
      beat_odd <= 1'b0;
      previous_first <= 1'b0;
      previous_sof <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (accept) begin
        at_line_start <= cw_eol;
        beat_odd <= !line_first & !beat_odd;
        previous_first <= line_first;
        previous_sof <= cw_sof;
      end
      if (accept & cw_eol) begin
        flush_pending <= 1'b1;
      end else if (flush) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // The bottom two output rows read row H mirrored to H - 2, whose even
  // columns swap R and B against the pattern, so the row's height is needed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 11'd0;
      row_phase <= 2'd0;
      mirror_below_one <= 1'b0;
      mirror_below_two <= 1'b0;
    end else if (accept & line_first) begin
      row <= row_next;
      row_phase <= row_next[1:0];
      mirror_below_one <= (row_next + 11'd1) == cw_height;
      mirror_below_two <= (row_next + 11'd2) == cw_height;
    end
  end

  // Coefficient copies
  logic [23:0] coefficients_pending;
  logic [23:0] coefficients;

  always_ff @(posedge datapath_clk) begin
    if (accept & cw_sof) begin
      coefficients_pending <= cw_coef;
    end
  end

  // Window columns
  logic [119:0] beat_held [3];
  logic         window_centre_odd;
  logic         window_left;
  logic         window_right;
  logic [1:0]   window_row_phase;
  logic         window_below_one;
  logic         window_below_two;
  logic         window_sof;
  logic         window_eol;

  always_ff @(posedge datapath_clk) begin
    if (shift) begin
      beat_held[0] <= beat_held[1];
      beat_held[1] <= beat_held[2];
      beat_held[2] <= cw_data;
      window_centre_odd <= beat_odd;
      window_left <= !flush & previous_first;
      window_right <= flush;
      window_row_phase <= row_phase;
      window_below_one <= mirror_below_one;
      window_below_two <= mirror_below_two;
      window_sof <= !flush & previous_sof;
      window_eol <= flush;
    end
  end

  // Horizontal mirroring
  logic [59:0] column [6];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      column[k] = beat_held[k / 2][60 * (k % 2) +: 60];
    end
    if (window_left) begin
      column[0] = beat_held[2][59:0];
      column[1] = beat_held[1][119:60];
    end
    if (window_right) begin
      column[4] = beat_held[1][59:0];
      column[5] = beat_held[0][119:60];
    end
  end

  // Colors of the positions read
  logic [1:0] column_phase [6];
  logic [1:0] row_position_phase [5];
  logic [1:0] position_color [6][5];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      column_phase[k] = {window_centre_odd, 1'b0} + 2'(k) - 2'd2;
    end
    if (window_right) begin
      column_phase[4] = 2'd2;
    end

    for (int r = 0; r < 5; r++) begin
      row_position_phase[r] = window_row_phase + 2'(r) - 2'd2;
    end
    if (window_below_two) begin
      row_position_phase[4] = 2'd2;
    end
    if (window_below_one) begin
      row_position_phase[3] = 2'd2;
    end

    for (int k = 0; k < 6; k++) begin
      for (int r = 0; r < 5; r++) begin
        if (column_phase[k][0] & row_position_phase[r][0]) begin
          position_color[k][r] = INFRARED;
        end else if (column_phase[k][0] | row_position_phase[r][0]) begin
          position_color[k][r] = GREEN;
        end else if (column_phase[k][1] == row_position_phase[r][1]) begin
          position_color[k][r] = BLUE;
        end else begin
          position_color[k][r] = RED;
        end
      end
    end
  end

  // Windows of the two centres
  logic [299:0] centre_window [2];
  logic [49:0]  centre_colors [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int dy = 0; dy < 5; dy++) begin
        for (int dx = 0; dx < 5; dx++) begin
          centre_window[c][12 * (5 * dy + dx) +: 12] = column[c + dx][12 * dy +: 12];
          centre_colors[c][2 * (5 * dy + dx) +: 2] = position_color[c + dx][dy];
        end
      end
    end
  end

  // Plane estimates
  logic [47:0] primary [2];
  logic [35:0] secondary [2];
  logic [2:0]  directional [2];
  logic [12:0] gradient_h [2];
  logic [12:0] gradient_v [2];
  logic        estimate_sof;
  logic        estimate_eol;

  for (genvar c = 0; c < 2; c++) begin : g_interpolate
    color_interpolate u_interpolate (
      .clk(datapath_clk),
      .window(centre_window[c]),
      .colors(centre_colors[c]),
      .primary(primary[c]),
      .secondary(secondary[c]),
      .directional(directional[c]),
      .gradient_h(gradient_h[c]),
      .gradient_v(gradient_v[c])
    );
  end

  // The new frame's coefficients take over when its first window enters the
  // estimate stage, behind the previous frame's last line.
  always_ff @(posedge datapath_clk) begin
    estimate_sof <= window_sof;
    estimate_eol <= window_eol;
    if (window_valid & window_sof) begin
      coefficients <= coefficients_pending;
    end
  end

  // Crosstalk removal
  logic [29:0] rgb_next [2];
  logic        correct_sof;
  logic        correct_eol;

  for (genvar c = 0; c < 2; c++) begin : g_crosstalk
    color_crosstalk u_crosstalk (
      .clk(datapath_clk),
      .primary(primary[c]),
      .secondary(secondary[c]),
      .directional(directional[c]),
      .gradient_h(gradient_h[c]),
      .gradient_v(gradient_v[c]),
      .coefficients(coefficients),
      .rgb(rgb_next[c])
    );
  end

  always_ff @(posedge datapath_clk) begin
    correct_sof <= estimate_sof;
    correct_eol <= estimate_eol;
  end

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      estimate_valid <= 1'b0;
      correct_valid <= 1'b0;
    end else if (advance) begin
      window_valid <= window_load;
      estimate_valid <= window_valid;
      correct_valid <= estimate_valid;
    end
  end

  // Output skid
  logic [61:0] output_data;

  skid_buffer #(
    .WIDTH(62)
  ) u_output_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_data({correct_sof, correct_eol, rgb_next[1], rgb_next[0]}),
    .in_valid(correct_valid),
    .in_ready(output_ready),
    .out_data(output_data),
    .out_valid(rgb_valid),
    .out_ready(rgb_ready)
  );

  assign rgb_sof = output_data[61];
  assign rgb_eol = output_data[60];
  assign rgb_data = output_data[59:0];

endmodule
