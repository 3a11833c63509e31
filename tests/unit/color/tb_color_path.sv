// Color path against the reference beats, under input gaps and output stalls
module tb_color_path;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 1 << 17;

  logic         clk;
  logic         rst_n;
  logic [119:0] cw_data;
  logic         cw_valid;
  logic         cw_ready;
  logic         cw_sof;
  logic         cw_eol;
  logic         cw_eof;
  logic [23:0]  cw_coef;
  logic [10:0]  cw_height;
  logic [59:0]  rgb_data;
  logic         rgb_valid;
  logic         rgb_ready;
  logic         rgb_sof;
  logic         rgb_eol;

  color_path dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cw_data(cw_data),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_sof(cw_sof),
    .cw_eol(cw_eol),
    .cw_eof(cw_eof),
    .cw_coef(cw_coef),
    .cw_height(cw_height),
    .rgb_data(rgb_data),
    .rgb_valid(rgb_valid),
    .rgb_ready(rgb_ready),
    .rgb_sof(rgb_sof),
    .rgb_eol(rgb_eol)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [159:0] stimulus [MAX_BEATS];
  logic [63:0]  expected [MAX_BEATS];
  int beats;
  int reset_beat;
  int resets = 0;
  int gap_percent;
  int stall_percent;
  int sent;
  int received;
  int errors = 0;
  int reset_errors = 0;
  int total_errors;
  int cycles;
  int first_accept;
  int last_accept;
  string stimulus_file;
  string expected_file;

  // Sender holds each beat until taken
  logic [159:0] beat;
  logic         offer;

  assign beat = stimulus[sent];
  assign cw_data = beat[119:0];
  assign cw_eof = beat[120];
  assign cw_eol = beat[121];
  assign cw_sof = beat[122];
  assign cw_coef = beat[146:123];
  assign cw_height = beat[157:147];
  assign cw_valid = offer && sent < beats;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer <= 1'b0;
      rgb_ready <= 1'b0;
      sent <= 0;
      cycles <= 0;
      first_accept <= -1;
      last_accept <= 0;
    end else begin
      cycles <= cycles + 1;
      if (cw_valid && cw_ready) begin
        sent <= sent + 1;
        if (first_accept < 0) begin
          first_accept <= cycles;
        end
        last_accept <= cycles;
      end
      if (!cw_valid || cw_ready) begin
        offer <= $urandom_range(0, 99) >= gap_percent;
      end
      rgb_ready <= $urandom_range(0, 99) >= stall_percent;
    end
  end

  // Receiver compares in order
  logic [59:0] held_data;
  logic        held_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= 0;
      held_valid <= 1'b0;
    end else begin
      if (rgb_valid && rgb_ready) begin
        if (received >= beats) begin
          $display("ERROR output beat %0d beyond the %0d expected", received, beats);
          errors <= errors + 1;
        end else if ({rgb_sof, rgb_eol, rgb_data} !== expected[received][61:0]) begin
          if (errors < 10) begin
            $display("ERROR beat %0d: got sof %0d eol %0d %015x, expected %016x", received, rgb_sof, rgb_eol, rgb_data, expected[received]);
          end
          errors <= errors + 1;
        end
        received <= received + 1;
      end

      // Handshakes known out of reset
      if ($isunknown(rgb_valid) || $isunknown(cw_ready)) begin
        $display("ERROR rgb_valid or cw_ready unknown");
        errors <= errors + 1;
      end

      // Held beat must not change
      if (held_valid && !rgb_valid) begin
        $display("ERROR rgb_valid dropped before the beat was taken");
        errors <= errors + 1;
      end
      if (held_valid && rgb_valid && rgb_data != held_data) begin
        $display("ERROR rgb_data changed before the beat was taken");
        errors <= errors + 1;
      end
      held_valid <= rgb_valid && !rgb_ready;
      held_data <= rgb_data;
    end
  end

  // No transfer while in reset
  always @(posedge clk) begin
    if (!rst_n && (cw_ready || rgb_valid)) begin
      $display("ERROR cw_ready or rgb_valid high in reset");
      reset_errors++;
    end
  end

  // Reset in mid-traffic once, then the whole stream again from its start
  initial begin
    if ($value$plusargs("reset_beat=%d", reset_beat)) begin
      wait (rst_n);
      wait (sent >= reset_beat);
      @(negedge clk);
      rst_n = 1'b0;
      resets++;
      repeat (3) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file) || !$value$plusargs("beats=%d", beats)) begin
      $display("FAIL tb_color_path: needs +stimulus, +expected and +beats");
      $fatal(1);
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    $readmemh(stimulus_file, stimulus, 0, beats - 1);
    $readmemh(expected_file, expected, 0, beats - 1);

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    fork
      wait (received >= beats && rst_n);
      repeat (40 * beats + 1000) @(posedge clk);
    join_any
    repeat (20) @(posedge clk);

    total_errors = errors + reset_errors;
    if (received != beats) begin
      $display("ERROR %0d of %0d output beats received", received, beats);
      total_errors++;
    end
    if (gap_percent == 0 && stall_percent == 0 && last_accept - first_accept != beats - 1) begin
      $display("ERROR full rate: %0d input beats took %0d cycles", beats, last_accept - first_accept + 1);
      total_errors++;
    end
    $display("input beats %0d accepted over %0d cycles, output beats %0d, gap %0d%%, stall %0d%%, resets %0d", sent, last_accept - first_accept + 1, received, gap_percent, stall_percent, resets);
    if (total_errors != 0) begin
      $display("FAIL tb_color_path: %0d errors", total_errors);
      $fatal(1);
    end
    $display("PASS tb_color_path");
    $finish;
  end

endmodule
