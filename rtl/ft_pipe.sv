// Feedthrough register slices on ft_clk, one behind each pin edge
module ft_pipe (
  input  logic         ft_clk,
  input  logic         ft_rst_n,
  input  logic [127:0] ft_in_data,
  input  logic [29:0]  ft_in_ctrl,
  input  logic         ft_in_valid,
  output logic         ft_in_ready,
  output logic [127:0] ft_out_data,
  output logic [29:0]  ft_out_ctrl,
  output logic         ft_out_valid,
  input  logic         ft_out_ready
);

  localparam int WIDTH = 158;

  logic [WIDTH-1:0] middle_data;
  logic             middle_valid;
  logic             middle_ready;

  // North slice
  skid_buffer #(
    .WIDTH(WIDTH)
  ) u_north_slice (
    .clk(ft_clk),
    .rst_n(ft_rst_n),
    .in_data({ft_in_ctrl, ft_in_data}),
    .in_valid(ft_in_valid),
    .in_ready(ft_in_ready),
    .out_data(middle_data),
    .out_valid(middle_valid),
    .out_ready(middle_ready)
  );

  // South slice
  skid_buffer #(
    .WIDTH(WIDTH)
  ) u_south_slice (
    .clk(ft_clk),
    .rst_n(ft_rst_n),
    .in_data(middle_data),
    .in_valid(middle_valid),
    .in_ready(middle_ready),
    .out_data({ft_out_ctrl, ft_out_data}),
    .out_valid(ft_out_valid),
    .out_ready(ft_out_ready)
  );

endmodule
