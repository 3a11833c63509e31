// Feedthrough slices: order, back-pressure, full rate and reset
module tb_ft_pipe;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 20000;

  logic         ft_clk;
  logic         ft_rst_n;
  logic [127:0] ft_in_data;
  logic [29:0]  ft_in_ctrl;
  logic         ft_in_valid;
  logic         ft_in_ready;
  logic [127:0] ft_out_data;
  logic [29:0]  ft_out_ctrl;
  logic         ft_out_valid;
  logic         ft_out_ready;

  ft_pipe dut (
    .ft_clk(ft_clk),
    .ft_rst_n(ft_rst_n),
    .ft_in_data(ft_in_data),
    .ft_in_ctrl(ft_in_ctrl),
    .ft_in_valid(ft_in_valid),
    .ft_in_ready(ft_in_ready),
    .ft_out_data(ft_out_data),
    .ft_out_ctrl(ft_out_ctrl),
    .ft_out_valid(ft_out_valid),
    .ft_out_ready(ft_out_ready)
  );

  // 133 MHz
  initial begin
    ft_clk = 1'b0;
    forever #3.759 ft_clk = ~ft_clk;
  end

  int sent;
  int received;
  int errors;
  int mode;
  int taken;

  function automatic logic [157:0] beat_of(int index);
    logic [31:0] seed;
    seed = 32'(index) * 32'h9E37_79B1;
    return {seed[29:0], seed ^ 32'h1234_5678, ~seed, seed + 32'd7, 32'(index)};
  endfunction

  // Sender: mode 0 random, 1 full rate, 2 stalled output
  always_ff @(posedge ft_clk) begin
    if (ft_rst_n) begin
      if (ft_in_valid && ft_in_ready) begin
        sent <= sent + 1;
        {ft_in_ctrl, ft_in_data} <= beat_of(sent + 1);
      end
      if (!ft_in_valid || ft_in_ready) begin
        ft_in_valid <= (mode == 0) ? ($urandom_range(0, 3) != 0) : 1'b1;
      end
      ft_out_ready <= (mode == 0) ? ($urandom_range(0, 2) != 0) : (mode == 1);
    end
  end

  // Receiver
  always @(posedge ft_clk) begin
    if (ft_out_valid && ft_out_ready) begin
      if ({ft_out_ctrl, ft_out_data} != beat_of(received)) begin
        $display("ERROR beat %0d corrupted", received);
        errors <= errors + 1;
      end
      received <= received + 1;
    end
  end

  // Reset holds both handshakes low
  always @(posedge ft_clk) begin
    if (!ft_rst_n && (ft_in_ready || ft_out_valid)) begin
      $display("ERROR ft_in_ready or ft_out_valid high in reset");
      errors = errors + 1;
    end
  end

  initial begin
    ft_rst_n = 1'b0;
    ft_in_valid = 1'b0;
    {ft_in_ctrl, ft_in_data} = beat_of(0);
    ft_out_ready = 1'b0;
    sent = 0;
    received = 0;
    errors = 0;
    mode = 0;
    repeat (4) @(posedge ft_clk);
    @(negedge ft_clk);
    ft_rst_n = 1'b1;
    wait (received >= BEATS);

    // Full rate
    @(negedge ft_clk);
    mode = 1;
    repeat (10) @(posedge ft_clk);
    taken = received;
    repeat (1000) @(posedge ft_clk);
    taken = received - taken;
    $display("full rate: %0d beats in 1000 cycles", taken);
    if (taken != 1000) begin
      errors = errors + 1;
    end

    // Stalled output fills both slices, four beats
    @(negedge ft_clk);
    mode = 2;
    repeat (20) @(posedge ft_clk);
    taken = sent - received;
    $display("beats held with the output stalled: %0d", taken);
    if (taken != 4 || ft_in_ready) begin
      errors = errors + 1;
    end

    // Release and drain, then reset in mid-traffic
    @(negedge ft_clk);
    mode = 1;
    repeat (50) @(posedge ft_clk);
    @(negedge ft_clk);
    ft_rst_n = 1'b0;
    repeat (3) @(posedge ft_clk);
    @(negedge ft_clk);
    if (ft_in_ready || ft_out_valid) begin
      errors = errors + 1;
    end

    if (errors != 0) begin
      $display("FAIL tb_ft_pipe: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_ft_pipe: %0d beats checked", received);
    $finish;
  end

endmodule
