`timescale 1ns / 1ps

// AXI4 memory with random ready, random latency and beat-level read interleaving
module axi_memory_model (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  awid,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic        awvalid,
  output logic        awready,

  input  logic [63:0] wdata,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,

  output logic [3:0]  bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,

  input  logic [3:0]  arid,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic        arvalid,
  output logic        arready,

  output logic [3:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);

  // Behaviour settings, changed by the testbench between phases
  int          ready_percent = 70;
  int          valid_percent = 80;
  int          read_latency_min = 20;
  int          read_latency_max = 200;
  int          write_latency_min = 5;
  int          write_latency_max = 60;
  bit          write_data_waits = 0;
  logic [31:0] error_low = 32'd0;
  logic [31:0] error_high = 32'd0;

  // Statistics
  longint      cycle = 0;
  longint      read_beats [16];
  longint      write_beats = 0;
  int          error_count = 0;

  logic [63:0] memory [logic [28:0]];

  typedef struct {
    logic [31:0] addr;
    int          beats;
    longint      due;
  } burst_t;

  typedef struct {
    logic [1:0] resp;
    longint     due;
  } response_t;

  burst_t      address_queue [$];
  int          data_bursts [$];
  logic [63:0] data_queue [$];
  int          data_count = 0;
  int          addresses_taken = 0;
  int          data_bursts_done = 0;
  response_t   response_queue [$];
  burst_t      read_queue2 [$];
  burst_t      read_queue3 [$];
  int          read_beat2 = 0;
  int          read_beat3 = 0;

  function automatic logic [11:0] hash12(input logic [31:0] byte_addr);
    logic [31:0] h;
    h = byte_addr * 32'h9E37_79B1;
    return h[27:16] ^ h[11:0];
  endfunction

  // Unwritten words read as 16-bit containers of a hash of their address
  function automatic logic [63:0] background(input logic [28:0] word);
    logic [63:0] value;
    for (int i = 0; i < 4; i++) begin
      value[16*i +: 16] = {4'h0, hash12({word, 3'b000} + 32'(2 * i))};
    end
    return value;
  endfunction

  function automatic logic [63:0] read_word(input logic [28:0] word);
    if (memory.exists(word)) begin
      return memory[word];
    end
    return background(word);
  endfunction

  function automatic bit in_error(input logic [31:0] addr);
    return (addr >= error_low) && (addr < error_high);
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      address_queue.delete();
      data_bursts.delete();
      data_queue.delete();
      response_queue.delete();
      read_queue2.delete();
      read_queue3.delete();
      data_count = 0;
      addresses_taken = 0;
      data_bursts_done = 0;
      read_beat2 = 0;
      read_beat3 = 0;
    end else begin
      cycle++;

      // Write address and data
      if (awvalid && awready) begin
        address_queue.push_back('{awaddr, int'(awlen) + 1, 0});
        addresses_taken++;
      end
      if (wvalid && wready) begin
        data_queue.push_back(wdata);
        data_count++;
        write_beats++;
        if (wlast) begin
          data_bursts.push_back(data_count);
          data_count = 0;
          data_bursts_done++;
        end
      end
      while ((address_queue.size() > 0) && (data_bursts.size() > 0)) begin
        burst_t burst;
        int beats;
        bit bad;
        burst = address_queue.pop_front();
        beats = data_bursts.pop_front();
        bad = 0;
        if (beats != burst.beats) begin
          $display("ERROR memory: write burst at %h has %0d beats for AWLEN %0d", burst.addr, beats, burst.beats - 1);
          error_count++;
        end
        for (int i = 0; i < beats; i++) begin
          logic [31:0] addr;
          logic [63:0] value;
          addr = burst.addr + 32'(8 * i);
          value = data_queue.pop_front();
          if (in_error(addr)) begin
            bad = 1;
          end else begin
            memory[addr[31:3]] = value;
          end
        end
        response_queue.push_back('{bad ? 2'b10 : 2'b00, cycle + longint'(random_between(write_latency_min, write_latency_max))});
      end
      awready <= chance(ready_percent);
      wready <= chance(ready_percent) && (!write_data_waits || (addresses_taken > data_bursts_done));

      // Write response
      if (!bvalid || bready) begin
        if ((response_queue.size() > 0) && (response_queue[0].due <= cycle) && chance(valid_percent)) begin
          response_t response;
          response = response_queue.pop_front();
          bvalid <= 1'b1;
          bid <= 4'd0;
          bresp <= response.resp;
        end else begin
          bvalid <= 1'b0;
        end
      end

      // Read address
      if (arvalid && arready) begin
        burst_t burst;
        burst = '{araddr, int'(arlen) + 1, cycle + longint'(random_between(read_latency_min, read_latency_max))};
        if (arid == 4'd2) begin
          read_queue2.push_back(burst);
        end else if (arid == 4'd3) begin
          read_queue3.push_back(burst);
        end else begin
          $display("ERROR memory: read with ARID %0d", arid);
          error_count++;
        end
      end
      arready <= chance(ready_percent);

      // Read data, interleaved beat by beat between the two IDs
      if (rvalid && rready) begin
        read_beats[rid]++;
      end
      if (!rvalid || rready) begin
        bit ready2;
        bit ready3;
        bit pick3;
        ready2 = (read_queue2.size() > 0) && (read_queue2[0].due <= cycle);
        ready3 = (read_queue3.size() > 0) && (read_queue3[0].due <= cycle);
        if ((ready2 || ready3) && chance(valid_percent)) begin
          logic [31:0] addr;
          pick3 = ready3 && (!ready2 || chance(50));
          if (pick3) begin
            addr = read_queue3[0].addr + 32'(8 * read_beat3);
            rid <= 4'd3;
            rlast <= read_beat3 == read_queue3[0].beats - 1;
            if (read_beat3 == read_queue3[0].beats - 1) begin
              void'(read_queue3.pop_front());
              read_beat3 = 0;
            end else begin
              read_beat3++;
            end
          end else begin
            addr = read_queue2[0].addr + 32'(8 * read_beat2);
            rid <= 4'd2;
            rlast <= read_beat2 == read_queue2[0].beats - 1;
            if (read_beat2 == read_queue2[0].beats - 1) begin
              void'(read_queue2.pop_front());
              read_beat2 = 0;
            end else begin
              read_beat2++;
            end
          end
          rvalid <= 1'b1;
          rdata <= read_word(addr[31:3]);
          rresp <= in_error(addr) ? 2'b10 : 2'b00;
        end else begin
          rvalid <= 1'b0;
        end
      end
    end
  end

endmodule
