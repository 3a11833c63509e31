// Gradient choice and IR crosstalk removal for one centre. The IR estimate is
// ready at the stage input, so the three coefficient products run beside the
// gradient compare and are registered with the chosen color estimates; the
// subtract, clamp and 10-bit cut follow the register.
module color_crosstalk (
  input  logic        clk,
  input  logic [47:0] primary,
  input  logic [35:0] secondary,
  input  logic [2:0]  directional,
  input  logic [12:0] gradient_h,
  input  logic [12:0] gradient_v,
  input  logic [23:0] coefficients,
  output logic [29:0] rgb
);

  // Gradient compare
  logic h_smaller;
  logic v_smaller;

  assign h_smaller = gradient_h < gradient_v;
  assign v_smaller = gradient_v < gradient_h;

  // Color estimates
  logic [2:0][11:0] estimate_next;

  always_comb begin
    for (int plane = 0; plane < 3; plane++) begin
      logic [11:0] along_row;
      logic [11:0] along_column;
      logic [12:0] both;
      along_row = primary[12*plane +: 12];
      along_column = secondary[12*plane +: 12];
      both = {1'b0, along_row} + {1'b0, along_column};
      if (!directional[plane] || h_smaller) begin
        estimate_next[plane] = along_row;
      end else if (v_smaller) begin
        estimate_next[plane] = along_column;
      end else begin
        estimate_next[plane] = both[12:1];
      end
    end
  end

  // Crosstalk products
  logic [11:0] infrared;
  logic [2:0][11:0] crosstalk_next;

  assign infrared = primary[47:36];

  always_comb begin
    for (int plane = 0; plane < 3; plane++) begin
      logic [19:0] product;
      product = coefficients[8*plane +: 8] * infrared;
      crosstalk_next[plane] = product[19:8];
    end
  end

  // Stage registers
  logic [2:0][11:0] estimate;
  logic [2:0][11:0] crosstalk;

  always_ff @(posedge clk) begin
    estimate <= estimate_next;
    crosstalk <= crosstalk_next;
  end

  // Subtract and clamp
  always_comb begin
    for (int plane = 0; plane < 3; plane++) begin
      logic [12:0] difference;
      difference = {1'b0, estimate[plane]} - {1'b0, crosstalk[plane]};
      rgb[10*(2-plane) +: 10] = difference[12] ? 10'd0 : difference[11:2];
    end
  end

endmodule
