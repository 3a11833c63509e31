// Skid buffer order, loss and throughput under random valid and ready
module tb_skid_buffer;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 16;
  localparam int BEATS = 20000;

  logic             clk;
  logic             rst_n;
  logic [WIDTH-1:0] in_data;
  logic             in_valid;
  logic             in_ready;
  logic [WIDTH-1:0] out_data;
  logic             out_valid;
  logic             out_ready;

  skid_buffer #(
    .WIDTH(WIDTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int sent;
  int received;
  int errors;
  int full_rate_cycles;
  bit random_mode;

  // Sender holds each beat until taken
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && in_ready) begin
        sent <= sent + 1;
        in_data <= in_data + 1'b1;
      end
      if (!in_valid || in_ready) begin
        in_valid <= random_mode ? ($urandom_range(0, 3) != 0) : 1'b1;
      end
      out_ready <= random_mode ? ($urandom_range(0, 2) != 0) : 1'b1;
    end
  end

  // Receiver checks order
  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      if (out_data != WIDTH'(received)) begin
        $display("ERROR beat %0d carries %0d", received, out_data);
        errors <= errors + 1;
      end
      received <= received + 1;
    end
  end

  // Reset holds ready low
  always @(posedge clk) begin
    if (!rst_n && (in_ready || out_valid)) begin
      $display("ERROR in_ready or out_valid high in reset");
      errors <= errors + 1;
    end
  end

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    sent = 0;
    received = 0;
    errors = 0;
    random_mode = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (received >= BEATS);

    // Full rate after the random phase
    @(negedge clk);
    random_mode = 1'b0;
    repeat (10) @(posedge clk);
    full_rate_cycles = received;
    repeat (1000) @(posedge clk);
    full_rate_cycles = received - full_rate_cycles;
    $display("random beats %0d, full rate %0d beats in 1000 cycles", BEATS, full_rate_cycles);
    if (full_rate_cycles != 1000) begin
      errors = errors + 1;
    end
    if (errors != 0) begin
      $display("FAIL tb_skid_buffer: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_skid_buffer");
    $finish;
  end

endmodule
