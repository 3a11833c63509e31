// Gradients and plane estimates for one centre of the 5x5 window. Each plane
// takes the centre, the mean of its row or column positions, or the mean of its
// diagonals, chosen from the position colors that come with the window. Planes
// with both row and column positions keep both means, and the next stage picks
// one by the gradient compare.
module color_interpolate (
  input  logic         clk,
  input  logic [299:0] window,
  input  logic [49:0]  colors,
  output logic [47:0]  primary,
  output logic [35:0]  secondary,
  output logic [2:0]   directional,
  output logic [12:0]  gradient_h,
  output logic [12:0]  gradient_v
);

  localparam logic [1:0] RED = 2'd0;
  localparam logic [1:0] GREEN = 2'd1;
  localparam logic [1:0] BLUE = 2'd2;
  localparam logic [1:0] INFRARED = 2'd3;

  function automatic int position(input int dx, input int dy);
    return (dy + 2) * 5 + dx + 2;
  endfunction

  function automatic logic [11:0] absolute_difference(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] forward;
    logic [12:0] backward;
    forward = {1'b0, a} - {1'b0, b};
    backward = {1'b0, b} - {1'b0, a};
    return forward[12] ? backward[11:0] : forward[11:0];
  endfunction

  // Window values
  logic [11:0] value [25];
  logic [1:0]  color [25];

  always_comb begin
    for (int i = 0; i < 25; i++) begin
      value[i] = window[12*i +: 12];
      color[i] = colors[2*i +: 2];
    end
  end

  logic [11:0] centre;
  logic [11:0] row_far_left;
  logic [11:0] row_near_left;
  logic [11:0] row_near_right;
  logic [11:0] row_far_right;
  logic [11:0] column_far_up;
  logic [11:0] column_near_up;
  logic [11:0] column_near_down;
  logic [11:0] column_far_down;
  logic [11:0] diagonal_up_left;
  logic [11:0] diagonal_up_right;
  logic [11:0] diagonal_down_left;
  logic [11:0] diagonal_down_right;

  assign centre = value[position(0, 0)];
  assign row_far_left = value[position(-2, 0)];
  assign row_near_left = value[position(-1, 0)];
  assign row_near_right = value[position(1, 0)];
  assign row_far_right = value[position(2, 0)];
  assign column_far_up = value[position(0, -2)];
  assign column_near_up = value[position(0, -1)];
  assign column_near_down = value[position(0, 1)];
  assign column_far_down = value[position(0, 2)];
  assign diagonal_up_left = value[position(-1, -1)];
  assign diagonal_up_right = value[position(1, -1)];
  assign diagonal_down_left = value[position(-1, 1)];
  assign diagonal_down_right = value[position(1, 1)];

  // Pair sums for every plane
  logic [12:0] row_near_sum;
  logic [12:0] row_far_sum;
  logic [12:0] column_near_sum;
  logic [12:0] column_far_sum;
  logic [12:0] diagonal_main_sum;
  logic [12:0] diagonal_anti_sum;
  logic [13:0] diagonal_sum;

  assign row_near_sum = {1'b0, row_near_left} + {1'b0, row_near_right};
  assign row_far_sum = {1'b0, row_far_left} + {1'b0, row_far_right};
  assign column_near_sum = {1'b0, column_near_up} + {1'b0, column_near_down};
  assign column_far_sum = {1'b0, column_far_up} + {1'b0, column_far_down};
  assign diagonal_main_sum = {1'b0, diagonal_up_left} + {1'b0, diagonal_down_right};
  assign diagonal_anti_sum = {1'b0, diagonal_up_right} + {1'b0, diagonal_down_left};
  assign diagonal_sum = {1'b0, diagonal_main_sum} + {1'b0, diagonal_anti_sum};

  // Gradients
  logic [12:0] gradient_h_next;
  logic [12:0] gradient_v_next;

  assign gradient_h_next = {1'b0, absolute_difference(row_near_left, row_near_right)} + {1'b0, absolute_difference(row_far_left, row_far_right)};
  assign gradient_v_next = {1'b0, absolute_difference(column_near_up, column_near_down)} + {1'b0, absolute_difference(column_far_up, column_far_down)};

  // Position sets of each plane
  logic [3:0]  centre_match;
  logic [3:0]  has_row;
  logic [3:0]  has_column;
  logic [3:0]  has_diagonal;
  logic [11:0] row_mean [4];
  logic [11:0] column_mean [4];
  logic [11:0] diagonal_mean [4];

  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      logic in_far_left;
      logic in_near_left;
      logic in_near_right;
      logic in_far_right;
      logic in_far_up;
      logic in_near_up;
      logic in_near_down;
      logic in_far_down;
      logic in_up_left;
      logic in_up_right;
      logic in_down_left;
      logic in_down_right;
      logic row_far;
      logic row_left;
      logic row_right;
      logic column_far;
      logic column_up;
      logic column_down;
      logic [12:0] row_sum;
      logic [11:0] row_left_value;
      logic [11:0] row_right_value;
      logic [12:0] column_sum;
      logic [11:0] column_up_value;
      logic [11:0] column_down_value;

      centre_match[plane] = color[position(0, 0)] == 2'(plane);
      in_far_left = color[position(-2, 0)] == 2'(plane);
      in_near_left = color[position(-1, 0)] == 2'(plane);
      in_near_right = color[position(1, 0)] == 2'(plane);
      in_far_right = color[position(2, 0)] == 2'(plane);
      in_far_up = color[position(0, -2)] == 2'(plane);
      in_near_up = color[position(0, -1)] == 2'(plane);
      in_near_down = color[position(0, 1)] == 2'(plane);
      in_far_down = color[position(0, 2)] == 2'(plane);
      in_up_left = color[position(-1, -1)] == 2'(plane);
      in_up_right = color[position(1, -1)] == 2'(plane);
      in_down_left = color[position(-1, 1)] == 2'(plane);
      in_down_right = color[position(1, 1)] == 2'(plane);

      // A color keeps one parity along a row or column, so one pair at most
      row_far = in_far_left | in_far_right;
      row_left = row_far ? in_far_left : in_near_left;
      row_right = row_far ? in_far_right : in_near_right;
      row_sum = row_far ? row_far_sum : row_near_sum;
      row_left_value = row_far ? row_far_left : row_near_left;
      row_right_value = row_far ? row_far_right : row_near_right;
      row_mean[plane] = (row_left & row_right) ? row_sum[12:1] : (row_left ? row_left_value : row_right_value);
      has_row[plane] = row_left | row_right;

      column_far = in_far_up | in_far_down;
      column_up = column_far ? in_far_up : in_near_up;
      column_down = column_far ? in_far_down : in_near_down;
      column_sum = column_far ? column_far_sum : column_near_sum;
      column_up_value = column_far ? column_far_up : column_near_up;
      column_down_value = column_far ? column_far_down : column_near_down;
      column_mean[plane] = (column_up & column_down) ? column_sum[12:1] : (column_up ? column_up_value : column_down_value);
      has_column[plane] = column_up | column_down;

      // Two diagonals of one color that are not a main or anti pair come
      // from mirroring and read the same pixel, so either one is their mean.
      has_diagonal[plane] = in_up_left | in_up_right | in_down_left | in_down_right;
      if (in_up_left & in_up_right & in_down_left & in_down_right) begin
        diagonal_mean[plane] = diagonal_sum[13:2];
      end else if (in_up_left & in_down_right & !in_up_right & !in_down_left) begin
        diagonal_mean[plane] = diagonal_main_sum[12:1];
      end else if (in_up_right & in_down_left & !in_up_left & !in_down_right) begin
        diagonal_mean[plane] = diagonal_anti_sum[12:1];
      end else if (in_up_left) begin
        diagonal_mean[plane] = diagonal_up_left;
      end else if (in_up_right) begin
        diagonal_mean[plane] = diagonal_up_right;
      end else begin
        diagonal_mean[plane] = diagonal_down_left;
      end
    end
  end

  // Rules in order
  logic [11:0] primary_next [4];
  logic [11:0] secondary_next [3];
  logic [2:0]  directional_next;

  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      if (centre_match[plane]) begin
        primary_next[plane] = centre;
      end else if (has_row[plane]) begin
        primary_next[plane] = row_mean[plane];
      end else if (has_column[plane]) begin
        primary_next[plane] = column_mean[plane];
      end else if (has_diagonal[plane]) begin
        primary_next[plane] = diagonal_mean[plane];
      end else begin
        primary_next[plane] = centre;
      end
    end

    // IR lies on odd rows and odd columns, so an IR plane with both row and
    // column positions has an IR centre, and IR never needs the compare.
    for (int plane = 0; plane < 3; plane++) begin
      secondary_next[plane] = column_mean[plane];
      directional_next[plane] = !centre_match[plane] & has_row[plane] & has_column[plane];
    end
  end

  // Stage registers
  always_ff @(posedge clk) begin
    primary <= {primary_next[INFRARED], primary_next[BLUE], primary_next[GREEN], primary_next[RED]};
    secondary <= {secondary_next[BLUE], secondary_next[GREEN], secondary_next[RED]};
    directional <= directional_next;
    gradient_h <= gradient_h_next;
    gradient_v <= gradient_v_next;
  end

endmodule
