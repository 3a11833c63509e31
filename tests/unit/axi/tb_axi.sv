`timescale 1ns / 1ps

// Unit testbench of the AXI manager and the differencing unit against a random
// memory. Stimulus is driven on the falling edge and sampled one step later.
module tb_axi;

  localparam int WIDTH = 128;
  localparam int HEIGHT = 20;
  localparam int BANDS = (HEIGHT + 7) / 8;
  localparam int COLUMNS = WIDTH / 32;
  localparam logic [31:0] CLIENT0_REGION = 32'h0040_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Write beats
  logic [31:0] wr_addr;
  logic [63:0] wr_data;
  logic        wr_valid = 1'b0;
  logic        wr_ready;
  logic        wr_last;
  logic        wr_sof;
  logic        wr_eof;
  logic [31:0] wr_ref_raw_base;
  logic [31:0] wr_ref_luma_base;
  logic        wr_ref_error;
  logic        on_frame_start = 1'b0;

  logic        fetch_open;
  logic        ref_busy;
  logic        ref_valid;
  logic [31:0] ref_raw_base;
  logic [31:0] ref_luma_base;

  // Read client 0
  logic        rq0_valid = 1'b0;
  logic        rq0_ready;
  logic [31:0] rq0_addr;
  logic [7:0]  rq0_beats;
  logic [63:0] rs0_data;
  logic        rs0_valid;
  logic        rs0_ready = 1'b0;
  logic        rs0_last;
  logic        rs0_error;

  // Read client 1
  logic        rq1_valid;
  logic        rq1_ready;
  logic [31:0] rq1_addr;
  logic [7:0]  rq1_beats;
  logic [63:0] rs1_data;
  logic        rs1_valid;
  logic        rs1_ready;
  logic        rs1_last;
  logic        rs1_error;

  logic        st_axi_error;

  // Vectors, on blocks, IR
  logic              mv_valid = 1'b0;
  logic              mv_ready;
  logic signed [6:0] mv_x;
  logic signed [2:0] mv_y;
  logic              mv_no_reference;
  logic              mv_sof;
  logic              mv_eof;
  logic [5:0]        mv_bx;
  logic [7:0]        mv_band;
  logic              mv_short;
  logic [23:0]       ob_data;
  logic              ob_valid = 1'b0;
  logic              ob_ready;
  logic              ob_first;
  logic              ob_last;
  logic              ob_sof;
  logic              ob_eof;
  logic [23:0]       ir_data;
  logic              ir_valid;
  logic              ir_ready = 1'b0;
  logic              ir_sof;
  logic              ir_eob;

  // AXI
  logic [3:0]  awid;
  logic [31:0] awaddr;
  logic [7:0]  awlen;
  logic [2:0]  awsize;
  logic [1:0]  awburst;
  logic        awvalid;
  logic        awready;
  logic [63:0] wdata;
  logic [7:0]  wstrb;
  logic        wlast;
  logic        wvalid;
  logic        wready;
  logic [3:0]  bid;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [3:0]  arid;
  logic [31:0] araddr;
  logic [7:0]  arlen;
  logic [2:0]  arsize;
  logic [1:0]  arburst;
  logic        arvalid;
  logic        arready;
  logic [3:0]  rid;
  logic [63:0] rdata;
  logic [1:0]  rresp;
  logic        rlast;
  logic        rvalid;
  logic        rready;

  axi_mgr u_axi_mgr (
    .clk(clk),
    .rst_n(rst_n),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_last(wr_last),
    .wr_sof(wr_sof),
    .wr_eof(wr_eof),
    .wr_ref_raw_base(wr_ref_raw_base),
    .wr_ref_luma_base(wr_ref_luma_base),
    .wr_ref_width(11'(WIDTH)),
    .wr_ref_height(11'(HEIGHT)),
    .wr_ref_error(wr_ref_error),
    .fetch_open(fetch_open),
    .ref_busy(ref_busy),
    .ref_valid(ref_valid),
    .ref_raw_base(ref_raw_base),
    .ref_luma_base(ref_luma_base),
    .ref_width(),
    .ref_height(),
    .rq0_valid(rq0_valid),
    .rq0_ready(rq0_ready),
    .rq0_addr(rq0_addr),
    .rq0_beats(rq0_beats),
    .rs0_data(rs0_data),
    .rs0_valid(rs0_valid),
    .rs0_ready(rs0_ready),
    .rs0_last(rs0_last),
    .rs0_error(rs0_error),
    .rq1_valid(rq1_valid),
    .rq1_ready(rq1_ready),
    .rq1_addr(rq1_addr),
    .rq1_beats(rq1_beats),
    .rs1_data(rs1_data),
    .rs1_valid(rs1_valid),
    .rs1_ready(rs1_ready),
    .rs1_last(rs1_last),
    .rs1_error(rs1_error),
    .st_axi_error(st_axi_error),
    .axi_awid(awid),
    .axi_awaddr(awaddr),
    .axi_awlen(awlen),
    .axi_awsize(awsize),
    .axi_awburst(awburst),
    .axi_awvalid(awvalid),
    .axi_awready(awready),
    .axi_wdata(wdata),
    .axi_wstrb(wstrb),
    .axi_wlast(wlast),
    .axi_wvalid(wvalid),
    .axi_wready(wready),
    .axi_bid(bid),
    .axi_bresp(bresp),
    .axi_bvalid(bvalid),
    .axi_bready(bready),
    .axi_arid(arid),
    .axi_araddr(araddr),
    .axi_arlen(arlen),
    .axi_arsize(arsize),
    .axi_arburst(arburst),
    .axi_arvalid(arvalid),
    .axi_arready(arready),
    .axi_rid(rid),
    .axi_rdata(rdata),
    .axi_rresp(rresp),
    .axi_rlast(rlast),
    .axi_rvalid(rvalid),
    .axi_rready(rready)
  );

  ir_diff u_ir_diff (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .mv_valid(mv_valid),
    .mv_ready(mv_ready),
    .mv_x(mv_x),
    .mv_y(mv_y),
    .mv_no_reference(mv_no_reference),
    .mv_sof(mv_sof),
    .mv_eof(mv_eof),
    .mv_bx(mv_bx),
    .mv_band(mv_band),
    .mv_short(mv_short),
    .mv_width(11'(WIDTH)),
    .mv_height(11'(HEIGHT)),
    .ref_raw_base(ref_raw_base),
    .ob_data(ob_data),
    .ob_valid(ob_valid),
    .ob_ready(ob_ready),
    .ob_first(ob_first),
    .ob_last(ob_last),
    .ob_sof(ob_sof),
    .ob_eof(ob_eof),
    .rq_valid(rq1_valid),
    .rq_ready(rq1_ready),
    .rq_addr(rq1_addr),
    .rq_beats(rq1_beats),
    .rs_data(rs1_data),
    .rs_valid(rs1_valid),
    .rs_ready(rs1_ready),
    .rs_last(rs1_last),
    .rs_error(rs1_error),
    .on_frame_start(on_frame_start),
    .fetch_open(fetch_open),
    .ir_data(ir_data),
    .ir_valid(ir_valid),
    .ir_ready(ir_ready),
    .ir_sof(ir_sof),
    .ir_eob(ir_eob)
  );

  axi_memory_model u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .awid(awid),
    .awaddr(awaddr),
    .awlen(awlen),
    .awvalid(awvalid),
    .awready(awready),
    .wdata(wdata),
    .wlast(wlast),
    .wvalid(wvalid),
    .wready(wready),
    .bid(bid),
    .bresp(bresp),
    .bvalid(bvalid),
    .bready(bready),
    .arid(arid),
    .araddr(araddr),
    .arlen(arlen),
    .arvalid(arvalid),
    .arready(arready),
    .rid(rid),
    .rdata(rdata),
    .rresp(rresp),
    .rlast(rlast),
    .rvalid(rvalid),
    .rready(rready)
  );

  axi_protocol_checker u_checker (
    .clk(clk),
    .rst_n(rst_n),
    .awid(awid),
    .awaddr(awaddr),
    .awlen(awlen),
    .awsize(awsize),
    .awburst(awburst),
    .awvalid(awvalid),
    .awready(awready),
    .wdata(wdata),
    .wstrb(wstrb),
    .wlast(wlast),
    .wvalid(wvalid),
    .wready(wready),
    .bready(bready),
    .arid(arid),
    .araddr(araddr),
    .arlen(arlen),
    .arsize(arsize),
    .arburst(arburst),
    .arvalid(arvalid),
    .arready(arready),
    .rready(rready)
  );

  // Test state
  int errors = 0;
  int checks = 0;
  int sof_held_cycles = 0;
  int sof_waiting_cycles = 0;
  int axi_error_pulses = 0;
  int wr_gap_percent = 20;
  int mv_gap_percent = 30;
  int ob_gap_percent = 20;
  int ir_ready_percent = 80;
  int rs0_ready_percent = 80;
  bit corrupt_reference = 0;

  logic [11:0] stored [HEIGHT][WIDTH];

  typedef struct {
    logic [31:0] addr;
    logic [63:0] data;
    bit          last;
    bit          sof;
    bit          eof;
  } write_beat_t;

  typedef struct {
    logic [31:0] addr;
    bit          last;
  } read_beat_t;

  typedef struct {
    logic [23:0] data;
    bit          sof;
    bit          eob;
  } ir_beat_t;

  typedef struct {
    logic [23:0] data;
    bit          first;
    bit          last;
    bit          sof;
    bit          eof;
  } on_beat_t;

  typedef struct {
    int band;
    int column;
    int vx;
    int vy;
    bit short_block;
    bit no_reference;
    bit sof;
    bit eof;
  } vector_t;

  read_beat_t  client0_expected [$];
  ir_beat_t    ir_expected [$];
  longint      ir_block_times [$];

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // The streams between the units are idle in reset, checked just after both edges
  int inner_reset_cycles = 0;

  always @(posedge clk or negedge clk) begin
    #1;
    if (!rst_n) begin
      inner_reset_cycles++;
      if (rq1_valid || rs1_valid || rs1_ready || rs0_valid || ob_ready || ir_valid) begin
        errors++;
        $display("ERROR %0t: in reset rq1_valid %b rs1_valid %b rs1_ready %b rs0_valid %b ob_ready %b ir_valid %b",
                 $time, rq1_valid, rs1_valid, rs1_ready, rs0_valid, ob_ready, ir_valid);
      end
    end
  end

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Off frame writes: raw lines with a luma row after every second line
  write_beat_t written [$];

  // Wait for completion and compare every word written since the last check
  task automatic finish_frames();
    for (int t = 0; ref_busy && (t < 20000); t++) begin
      check(!ref_valid, "reference invalid while busy");
      @(negedge clk);
    end
    #1;
    check(!ref_busy, "off frame completes");
    foreach (written[n]) begin
      logic [31:0] addr;
      addr = written[n].addr;
      if (!((addr >= u_memory.error_low) && (addr < u_memory.error_high))) begin
        check(u_memory.read_word(addr[31:3]) == written[n].data,
              $sformatf("written word at %h", addr));
      end
    end
    written.delete();
  endtask

  task automatic write_frame(input logic [31:0] raw_base, input logic [31:0] luma_base,
                             input bit frame_error, input bit wait_for_fetch,
                             input bit wait_done = 1);
    write_beat_t beats [$];
    logic [11:0] pixels [HEIGHT][WIDTH];
    int luma_row;

    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        pixels[y][x] = 12'($urandom);
      end
    end
    luma_row = 0;
    for (int y = 0; y < HEIGHT; y++) begin
      for (int i = 0; i < WIDTH / 4; i++) begin
        write_beat_t beat;
        beat.addr = raw_base + 32'(2 * (y * WIDTH + 4 * i));
        for (int p = 0; p < 4; p++) begin
          beat.data[16*p +: 16] = {4'h0, pixels[y][4*i+p]};
        end
        beat.last = i == WIDTH / 4 - 1;
        beat.sof = 0;
        beat.eof = 0;
        beats.push_back(beat);
      end
      if (y % 2 == 1) begin
        for (int i = 0; i < WIDTH / 16; i++) begin
          write_beat_t beat;
          beat.addr = luma_base + 32'(luma_row * WIDTH / 2 + 8 * i);
          beat.data = {$urandom, $urandom};
          beat.last = i == WIDTH / 16 - 1;
          beat.sof = 0;
          beat.eof = 0;
          beats.push_back(beat);
        end
        luma_row++;
      end
    end
    beats[0].sof = 1;
    beats[beats.size()-1].eof = 1;

    if (wait_for_fetch) begin
      while (!fetch_open) begin
        @(negedge clk);
      end
    end
    stored = pixels;

    foreach (beats[n]) begin
      @(negedge clk);
      while (chance(wr_gap_percent)) begin
        wr_valid = 1'b0;
        @(negedge clk);
      end
      wr_valid = 1'b1;
      wr_addr = beats[n].addr;
      wr_data = beats[n].data;
      wr_last = beats[n].last;
      wr_sof = beats[n].sof;
      wr_eof = beats[n].eof;
      wr_ref_raw_base = beats[n].eof ? raw_base : 32'hX;
      wr_ref_luma_base = beats[n].eof ? luma_base : 32'hX;
      wr_ref_error = beats[n].eof ? frame_error : 1'bX;
      forever begin
        #1;
        if (wr_ready) begin
          if (wr_sof) begin
            @(negedge clk);
            #1;
            check(ref_busy && !ref_valid, "reference busy and invalid after an off frame's first write");
            wr_valid = 1'b0;
          end
          break;
        end
        if (wr_sof && fetch_open) begin
          sof_held_cycles++;
        end
        if (wr_sof && !fetch_open) begin
          sof_waiting_cycles++;
        end
        @(negedge clk);
      end
    end
    @(negedge clk);
    wr_valid = 1'b0;
    foreach (beats[n]) begin
      written.push_back(beats[n]);
    end
    if (wait_done) begin
      finish_frames();
    end
  endtask

  task automatic check_reference(input bit valid, input logic [31:0] raw_base, input logic [31:0] luma_base);
    check(ref_valid == valid, $sformatf("ref_valid is %0d after the frame", valid));
    if (valid) begin
      check(ref_raw_base == raw_base, "ref_raw_base latched with the last beat");
      check(ref_luma_base == luma_base, "ref_luma_base latched with the last beat");
    end
  endtask

  // Client 0 requests; the monitor below checks every returned beat
  task automatic client0_reads(input int count);
    for (int n = 0; (n < count) && rst_n; n++) begin
      logic [31:0] addr;
      int beats;
      if (chance(50)) begin
        addr = CLIENT0_REGION + 32'(4096 * random_between(1, 6)) - 32'(8 * random_between(0, 40));
      end else begin
        addr = CLIENT0_REGION + 32'(8 * random_between(0, 4000));
      end
      case (random_between(0, 3))
        0: beats = 1;
        1: beats = 255;
        default: beats = random_between(1, 120);
      endcase
      for (int b = 0; b < beats; b++) begin
        client0_expected.push_back('{addr + 32'(8 * b), b == beats - 1});
      end
      @(negedge clk);
      while (chance(30)) begin
        rq0_valid = 1'b0;
        @(negedge clk);
      end
      rq0_valid = 1'b1;
      rq0_addr = addr;
      rq0_beats = 8'(beats);
      forever begin
        #1;
        if (rq0_ready || !rst_n) begin
          break;
        end
        @(negedge clk);
      end
    end
    @(negedge clk);
    rq0_valid = 1'b0;
  endtask

  always begin
    @(negedge clk);
    rs0_ready = chance(rs0_ready_percent);
    #1;
    if (rst_n && rs0_valid && rs0_ready) begin
      read_beat_t expected;
      logic [31:0] addr;
      if (client0_expected.size() == 0) begin
        check(0, "client 0 beat without a request");
      end else begin
        expected = client0_expected.pop_front();
        addr = expected.addr;
        check(rs0_data == u_memory.read_word(addr[31:3]), $sformatf("client 0 data at %h", addr));
        check(rs0_last == expected.last, $sformatf("client 0 rs_last at %h", addr));
        check(rs0_error == ((addr >= u_memory.error_low) && (addr < u_memory.error_high)),
              $sformatf("client 0 rs_error at %h", addr));
      end
    end
  end

  // IR sink and check
  always begin
    @(negedge clk);
    ir_ready = chance(ir_ready_percent);
    #1;
    if (rst_n && ir_valid && ir_ready) begin
      ir_beat_t expected;
      if (ir_expected.size() == 0) begin
        check(0, "IR beat without an on block");
      end else begin
        expected = ir_expected.pop_front();
        check({ir_sof, ir_eob, ir_data} == {expected.sof, expected.eob, expected.data},
              $sformatf("IR beat %h sof %0d eob %0d, expected %h sof %0d eob %0d",
                        ir_data, ir_sof, ir_eob, expected.data, expected.sof, expected.eob));
        if (ir_eob) begin
          ir_block_times.push_back(longint'($time / 10));
        end
      end
    end
  end

  // Write hold and error pulse monitors
  always begin
    @(negedge clk);
    #1;
    if (rst_n && wr_valid && wr_ready && wr_sof) begin
      check(!fetch_open, "first write of an off frame taken while fetch_open is high");
      check((u_memory.response_queue.size() == 0) && !bvalid && (u_memory.address_queue.size() == 0),
            "first write of an off frame taken before every earlier write response");
    end
    if (st_axi_error) begin
      axi_error_pulses++;
    end
  end

  function automatic int round_half_away(input int value);
    return value >= 0 ? (value + 1) / 2 : -((1 - value) / 2);
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  // On frame: vectors and on blocks, with the expected IR queued first
  task automatic on_frame(input bit no_reference, input int repeats);
    vector_t  vectors [$];
    on_beat_t on_beats [$];

    for (int r = 0; r < repeats; r++) begin
      for (int n = 0; n < BANDS; n++) begin
        for (int k = 0; k < COLUMNS; k++) begin
          vector_t v;
          int h;
          int x0;
          int y0;
          v.band = n;
          v.column = k;
          v.vx = random_between(-42, 41);
          v.vy = random_between(-2, 1);
          if ((n == 0) && (k == 0)) begin
            v.vx = -42;
            v.vy = -2;
          end
          if (k == COLUMNS - 1) begin
            v.vx = 41;
          end
          if (n == BANDS - 1) begin
            v.vy = 1;
          end
          if (no_reference) begin
            v.vx = 0;
            v.vy = 0;
          end
          v.short_block = (8 * n + 8) > HEIGHT;
          v.no_reference = no_reference;
          v.sof = (n == 0) && (k == 0);
          v.eof = (n == BANDS - 1) && (k == COLUMNS - 1);
          vectors.push_back(v);
          h = v.short_block ? 4 : 8;
          x0 = clamp(32 * k + 4 * round_half_away(v.vx), 0, WIDTH - 32);
          y0 = clamp(8 * n + 4 * round_half_away(v.vy), 0, HEIGHT - h);
          for (int j = 0; j < h; j++) begin
            for (int i = 0; i < 32; i += 2) begin
              on_beat_t ob;
              ir_beat_t ir;
              logic [11:0] on_even;
              logic [11:0] on_odd;
              int off_even;
              int off_odd;
              on_even = 12'($urandom);
              on_odd = 12'($urandom);
              if ((i == 0) && (j == 0) && (k == 1)) begin
                on_even = 12'hFFF;
                on_odd = 12'h000;
              end
              off_even = no_reference ? 0 : int'(stored[y0+j][x0+i]);
              off_odd = no_reference ? 0 : int'(stored[y0+j][x0+i+1]);
              if (corrupt_reference && (k == 2) && (j == 3)) begin
                off_even = off_even ^ 1;
              end
              ob.data = {on_odd, on_even};
              ob.first = (i == 0) && (j == 0);
              ob.last = (i == 30) && (j == h - 1);
              ob.sof = ob.first && v.sof;
              ob.eof = ob.last && v.eof;
              on_beats.push_back(ob);
              ir.data[11:0] = 12'(int'(on_even) > off_even ? int'(on_even) - off_even : 0);
              ir.data[23:12] = 12'(int'(on_odd) > off_odd ? int'(on_odd) - off_odd : 0);
              ir.sof = ob.sof;
              ir.eob = ob.last;
              ir_expected.push_back(ir);
            end
          end
        end
      end
    end

    fork
      begin
        foreach (vectors[n]) begin
          @(negedge clk);
          if (vectors[n].sof) begin
            mv_valid = 1'b0;
            on_frame_start = 1'b1;
            @(negedge clk);
            on_frame_start = 1'b0;
            @(negedge clk);
          end
          while (chance(mv_gap_percent)) begin
            mv_valid = 1'b0;
            @(negedge clk);
          end
          mv_valid = 1'b1;
          mv_x = 7'(vectors[n].vx);
          mv_y = 3'(vectors[n].vy);
          mv_bx = 6'(vectors[n].column);
          mv_band = 8'(vectors[n].band);
          mv_short = vectors[n].short_block;
          mv_no_reference = vectors[n].no_reference;
          mv_sof = vectors[n].sof;
          mv_eof = vectors[n].eof;
          forever begin
            #1;
            if (mv_ready) begin
              break;
            end
            @(negedge clk);
          end
        end
        @(negedge clk);
        mv_valid = 1'b0;
      end
      begin
        foreach (on_beats[n]) begin
          @(negedge clk);
          while (chance(ob_gap_percent)) begin
            ob_valid = 1'b0;
            @(negedge clk);
          end
          ob_valid = 1'b1;
          ob_data = on_beats[n].data;
          ob_first = on_beats[n].first;
          ob_last = on_beats[n].last;
          ob_sof = on_beats[n].sof;
          ob_eof = on_beats[n].eof;
          forever begin
            #1;
            if (ob_ready) begin
              break;
            end
            @(negedge clk);
          end
        end
        @(negedge clk);
        ob_valid = 1'b0;
      end
    join

    for (int t = 0; (ir_expected.size() > 0) && (t < 20000); t++) begin
      @(negedge clk);
    end
    check(ir_expected.size() == 0, "every IR beat of the on frame arrived");
  endtask

  task automatic wait_client0_done();
    for (int t = 0; (client0_expected.size() > 0) && (t < 50000); t++) begin
      @(negedge clk);
    end
    check(client0_expected.size() == 0, "every client 0 beat arrived");
  endtask

  longint phase_start;
  longint beats_start2;
  longint beats_start3;

  task automatic start_load();
    phase_start = longint'($time / 10);
    beats_start2 = u_memory.read_beats[2];
    beats_start3 = u_memory.read_beats[3];
  endtask

  task automatic print_load(input string name);
    longint cycles;
    longint beats2;
    longint beats3;
    cycles = longint'($time / 10) - phase_start;
    beats2 = u_memory.read_beats[2] - beats_start2;
    beats3 = u_memory.read_beats[3] - beats_start3;
    $display("AXI read load, %s: %0d cycles, %0d beats for reference rows, %0d for blocks, %.3f beats a cycle",
             name, cycles, beats2, beats3, real'(beats2 + beats3) / real'(cycles));
  endtask

  logic [31:0] raw_base;
  logic [31:0] luma_base;
  longint      reads_before;

  initial begin
    if ($test$plusargs("corrupt_reference")) begin
      corrupt_reference = 1;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    #1;
    check(!ref_busy && !ref_valid, "no reference after reset");

    // Clean off frame; write bursts cross 4 KB pages
    raw_base = 32'h0020_0FA8;
    luma_base = 32'h0030_0FF0;
    write_frame(raw_base, luma_base, 0, 0);
    check_reference(1, raw_base, luma_base);
    $display("phase 1: clean off frame, %0d write beats", u_memory.write_beats);

    // On frame with the reference, client 0 reads beside it, and the next off
    // frame offered while its fetches are open
    start_load();
    fork
      on_frame(0, 1);
      client0_reads(24);
      begin
        wait_cycles(2);
        write_frame(raw_base, luma_base, 0, 1);
      end
    join
    wait_client0_done();
    print_load("on frame with client 0");
    check(sof_held_cycles > 0, "first write held while fetch_open");
    check_reference(1, raw_base, luma_base);
    $display("phase 2: on frame and reads, first write held %0d cycles", sof_held_cycles);

    // Bad write response, then a frame error, then a clean frame at new bases
    u_memory.error_low = luma_base + 32'd64;
    u_memory.error_high = luma_base + 32'd72;
    axi_error_pulses = 0;
    write_frame(raw_base, luma_base, 0, 0);
    check_reference(0, raw_base, luma_base);
    check(axi_error_pulses == 1, $sformatf("one AXI error pulse for one bad response, saw %0d", axi_error_pulses));
    u_memory.error_low = 32'd0;
    u_memory.error_high = 32'd0;
    write_frame(raw_base, luma_base, 1, 0);
    check_reference(0, raw_base, luma_base);
    raw_base = 32'h0050_0FF8;
    luma_base = 32'h0060_0000;
    u_memory.write_data_waits = 1;
    write_frame(raw_base, luma_base, 0, 0);
    u_memory.write_data_waits = 0;
    check_reference(1, raw_base, luma_base);
    $display("phase 3: reference state after error, frame error and clean frame");

    // Next off frame started before the previous one has its responses
    u_memory.write_latency_min = 300;
    u_memory.write_latency_max = 500;
    write_frame(32'h0070_0000, 32'h0078_0000, 0, 0, 0);
    write_frame(raw_base, luma_base, 0, 0, 0);
    finish_frames();
    check_reference(1, raw_base, luma_base);
    check(sof_waiting_cycles > 0, "first write held until the previous frame completes");
    u_memory.write_latency_min = 5;
    u_memory.write_latency_max = 60;
    $display("phase 3b: overlapping off frames, first write held %0d cycles", sof_waiting_cycles);

    // On frame without a reference fetches nothing
    reads_before = u_memory.read_beats[3];
    on_frame(1, 1);
    check(u_memory.read_beats[3] == reads_before, "no block fetch without a reference");
    $display("phase 4: on frame without reference");

    // Read errors
    u_memory.error_low = CLIENT0_REGION + 32'h1000;
    u_memory.error_high = CLIENT0_REGION + 32'h1100;
    axi_error_pulses = 0;
    client0_expected.delete();
    for (int b = 0; b < 64; b++) begin
      client0_expected.push_back('{CLIENT0_REGION + 32'h0FC0 + 32'(8 * b), b == 63});
    end
    @(negedge clk);
    rq0_valid = 1'b1;
    rq0_addr = CLIENT0_REGION + 32'h0FC0;
    rq0_beats = 8'd64;
    forever begin
      #1;
      if (rq0_ready) begin
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    rq0_valid = 1'b0;
    wait_client0_done();
    wait_cycles(10);
    check(axi_error_pulses == 32, $sformatf("an AXI error pulse for each bad read beat, saw %0d", axi_error_pulses));
    u_memory.error_low = 32'd0;
    u_memory.error_high = 32'd0;
    $display("phase 5: read errors");

    // Long read latency at full rate: three on frames back to back
    u_memory.read_latency_min = 880;
    u_memory.read_latency_max = 920;
    u_memory.ready_percent = 100;
    u_memory.valid_percent = 100;
    mv_gap_percent = 0;
    ob_gap_percent = 0;
    ir_ready_percent = 100;
    ir_block_times.delete();
    start_load();
    on_frame(0, 3);
    print_load("three on frames at 900 cycles latency");
    $display("cycles a block after the first frame: %.1f",
             real'(ir_block_times[3 * BANDS * COLUMNS - 1] - ir_block_times[BANDS * COLUMNS - 1]) / real'(2 * BANDS * COLUMNS));
    $display("phase 6: latency");

    // Reset in mid-traffic, then one read in the first cycle after it
    u_memory.read_latency_min = 20;
    u_memory.read_latency_max = 100;
    u_memory.ready_percent = 70;
    u_memory.valid_percent = 80;
    fork
      client0_reads(4);
      begin
        wait_cycles(60);
        rst_n = 1'b0;
        wait_cycles(4);
        client0_expected.delete();
        rst_n = 1'b1;
      end
    join
    client0_reads(1);
    wait_client0_done();
    check(!ref_busy && !ref_valid, "reset clears the reference");
    $display("phase 7: reset in mid-traffic, %0d cycles checked in reset, %0d at the inner streams",
             u_checker.reset_cycles, inner_reset_cycles);

    wait_cycles(20);
    $display("%0d passed, %0d failed", checks - errors, errors + u_memory.error_count + u_checker.error_count);
    if ((errors + u_memory.error_count + u_checker.error_count) != 0) begin
      $fatal(1, "unit test failed");
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $display("ERROR: timeout");
    $fatal(1, "timeout");
  end

endmodule
