// Scan shift through every chain of the final netlist
module scan_shift_tb;

  localparam int Chains = 8;
  localparam int MaxBits = 8192;
  localparam int Compared = 128;

  logic       clk;
  logic       rst_n;
  logic       cfg_rst_n;
  logic       ft_rst_n;
  logic       scan_en;
  logic       test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  int  length [Chains];
  bit  invert [Chains];
  bit  history [Chains][MaxBits];
  int  mismatches [Chains];
  int  compared [Chains];
  int  longest;
  int  skew;
  int  failed;
  bit  [31:0] lfsr;

  oropesa_isp dut (
    .clk(clk),
    .ft_clk(clk),
    .cfg_clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .ft_rst_n(ft_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 25 MHz on all three clocks
  initial begin
    clk = 1'b0;
    forever begin
      #20ns clk = ~clk;
    end
  end

  // Chain lengths and inversions from the netlist
  initial begin
    skew = 0;
    void'($value$plusargs("skew=%d", skew));
    longest = 0;
    for (int n = 0; n < Chains; n++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", n), length[n])) begin
        $fatal(1, "no length for chain %0d", n);
      end
      invert[n] = 1'b0;
      void'($value$plusargs($sformatf("invert%0d=%%d", n), invert[n]));
      length[n] = length[n] + skew;
      if (length[n] > longest) begin
        longest = length[n];
      end
    end
    if (longest + Compared > MaxBits) begin
      $fatal(1, "chains of %0d flops exceed the bench's %0d bits", longest, MaxBits);
    end
  end

  // Shift a pseudo-random stream into each chain and compare what leaves it
  initial begin
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    ft_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    lfsr = 32'hace1_2468;
    failed = 0;
    for (int n = 0; n < Chains; n++) begin
      mismatches[n] = 0;
      compared[n] = 0;
    end

    @(negedge clk);
    for (int cycle = 0; cycle < longest + Compared; cycle++) begin
      for (int n = 0; n < Chains; n++) begin
        if (cycle >= length[n]) begin
          compared[n]++;
          if (scan_out[n] !== (history[n][cycle - length[n]] ^ invert[n])) begin
            mismatches[n]++;
          end
        end
      end

      for (int n = 0; n < Chains; n++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        history[n][cycle] = lfsr[0];
        scan_in[n] = lfsr[0];
      end
      @(negedge clk);
    end

    for (int n = 0; n < Chains; n++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", n, length[n], compared[n], mismatches[n]);
      if (mismatches[n] != 0 || compared[n] < Compared) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("%0d of %0d chains failed", failed, Chains);
    end
    else begin
      $display("all %0d chains shift", Chains);
    end
    $finish;
  end

endmodule
