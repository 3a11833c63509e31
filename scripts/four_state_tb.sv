// Four-state reset of the final netlist: no handshake output may be unknown once the resets are applied
`timescale 1ns / 1ps

module four_state_tb;

  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         ft_clk;
  logic         ft_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [23:0]  pix_data;
  logic         pix_valid;
  logic         pix_ready;
  logic         pix_sof;
  logic         pix_eol;
  logic         pix_emitter_on;
  logic         cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [59:0]  rgb_data;
  logic         rgb_valid;
  logic         rgb_ready;
  logic         rgb_sof;
  logic         rgb_eol;
  logic [23:0]  ir_data;
  logic         ir_valid;
  logic         ir_ready;
  logic         ir_sof;
  logic         ir_eob;
  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [63:0]  axi_wdata;
  logic [7:0]   axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [63:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] ft_in_data;
  logic [29:0]  ft_in_ctrl;
  logic         ft_in_valid;
  logic         ft_in_ready;
  logic [127:0] ft_out_data;
  logic [29:0]  ft_out_ctrl;
  logic         ft_out_valid;
  logic         ft_out_ready;

  oropesa_isp dut (.*);

  // Handshake outputs, and the frame flags that count only with their valid
  logic [10:0] handshakes;
  assign handshakes = {pix_ready, cfg_ack, rgb_valid, ir_valid, axi_awvalid, axi_wvalid, axi_bready, axi_arvalid,
                       axi_rready, ft_in_ready, ft_out_valid};

  string names [11] = '{"pix_ready", "cfg_ack", "rgb_valid", "ir_valid", "axi_awvalid", "axi_wvalid", "axi_bready",
                        "axi_arvalid", "axi_rready", "ft_in_ready", "ft_out_valid"};
  int unknown [11];
  int samples;
  int flagged;
  bit skip_reset;

  initial begin
    clk = 1'b0;
    forever begin
      #4.854 clk = ~clk;
    end
  end

  initial begin
    ft_clk = 1'b0;
    forever begin
      #3.759 ft_clk = ~ft_clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    forever begin
      #20 cfg_clk = ~cfg_clk;
    end
  end

  // Every input known and idle, the resets held for eight cfg_clk cycles
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    pix_data = '0;
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    pix_emitter_on = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    rgb_ready = 1'b0;
    ir_ready = 1'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_bvalid = 1'b0;
    axi_arready = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    axi_rvalid = 1'b0;
    ft_in_data = '0;
    ft_in_ctrl = '0;
    ft_in_valid = 1'b0;
    ft_out_ready = 1'b0;
    rst_n = skip_reset;
    cfg_rst_n = skip_reset;
    ft_rst_n = skip_reset;
    #320;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    ft_rst_n = 1'b1;
  end

  // Sample from the third main-clock cycle of reset until 64 cycles after its release
  initial begin
    samples = 0;
    flagged = 0;
    for (int i = 0; i < 11; i++) begin
      unknown[i] = 0;
    end
    repeat (3) @(negedge clk);
    while ($time < 320 + 64 * 9.708) begin
      samples++;
      for (int i = 0; i < 11; i++) begin
        if ($isunknown(handshakes[10 - i])) begin
          unknown[i]++;
        end
      end
      if ((rgb_valid === 1'b1 && $isunknown({rgb_sof, rgb_eol})) || (ir_valid === 1'b1 && $isunknown({ir_sof, ir_eob}))
          || (axi_wvalid === 1'b1 && $isunknown(axi_wlast))) begin
        flagged++;
      end
      @(negedge clk);
    end

    for (int i = 0; i < 11; i++) begin
      $display("%s unknown in %0d of %0d samples", names[i], unknown[i], samples);
      if (unknown[i] != 0) begin
        flagged++;
      end
    end
    if (flagged != 0) begin
      $error("%0d handshake outputs or flags were unknown after reset", flagged);
    end
    else begin
      $display("no handshake output unknown after reset");
    end
    $finish;
  end

endmodule
