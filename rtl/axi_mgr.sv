// AXI4 manager for every memory access of the block. Write beats are collected
// in a 16-beat FIFO and leave as INCR bursts, each announced on AW once its last
// beat is in, and the end of an off frame's writes sets the reference state. Read
// requests of the two clients are split into bursts, and the returning beats pass
// through one small queue to the client that their RID names.
module axi_mgr
  import oropesa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Write beats
  input  logic [31:0] wr_addr,
  input  logic [63:0] wr_data,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic        wr_last,
  input  logic        wr_sof,
  input  logic        wr_eof,
  input  logic [31:0] wr_ref_raw_base,
  input  logic [31:0] wr_ref_luma_base,
  input  logic [10:0] wr_ref_width,
  input  logic [10:0] wr_ref_height,
  input  logic        wr_ref_error,
  input  logic        fetch_open,

  // Reference state
  output logic        ref_busy,
  output logic        ref_valid,
  output logic [31:0] ref_raw_base,
  output logic [31:0] ref_luma_base,
  output logic [10:0] ref_width,
  output logic [10:0] ref_height,

  // Read client 0
  input  logic        rq0_valid,
  output logic        rq0_ready,
  input  logic [31:0] rq0_addr,
  input  logic [7:0]  rq0_beats,
  output logic [63:0] rs0_data,
  output logic        rs0_valid,
  input  logic        rs0_ready,
  output logic        rs0_last,
  output logic        rs0_error,

  // Read client 1
  input  logic        rq1_valid,
  output logic        rq1_ready,
  input  logic [31:0] rq1_addr,
  input  logic [7:0]  rq1_beats,
  output logic [63:0] rs1_data,
  output logic        rs1_valid,
  input  logic        rs1_ready,
  output logic        rs1_last,
  output logic        rs1_error,

  output logic        st_axi_error,

  // AXI4 write address
  output logic [3:0]  axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_awvalid,
  input  logic        axi_awready,

  // AXI4 write data
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,

  // AXI4 write response
  input  logic [3:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,

  // AXI4 read address
  output logic [3:0]  axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic        axi_arvalid,
  input  logic        axi_arready,

  // AXI4 read data
  input  logic [3:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  localparam int MAX_BURST = 16;
  localparam int WRITE_DEPTH = 16;
  localparam int ADDRESS_QUEUE_DEPTH = 2;
  localparam int WRITE_OUTSTANDING = 16;
  localparam int READ_OUTSTANDING = 64;
  localparam int RESPONSE_DEPTH = 4;

  localparam logic [2:0] SIZE_8_BYTES = 3'd3;
  localparam logic [1:0] BURST_INCR = 2'b01;

  // Fixed attributes
  assign axi_awid = AXI_ID_WRITE;
  assign axi_awsize = SIZE_8_BYTES;
  assign axi_awburst = BURST_INCR;
  assign axi_wstrb = 8'hFF;
  assign axi_arsize = SIZE_8_BYTES;
  assign axi_arburst = BURST_INCR;
  assign axi_awaddr[2:0] = 3'b000;
  assign axi_araddr[2:0] = 3'b000;
  assign axi_awlen[7:4] = 4'd0;
  assign axi_arlen[7:4] = 4'd0;

  // Write bursts

  logic        burst_open;
  logic [3:0]  burst_count;
  logic [28:0] burst_start;
  logic [3:0]  beat_index;
  logic [28:0] beat_start;
  logic        beat_closes;
  logic        wr_take;
  logic        sof_hold;
  logic        eof_pending;

  logic [4:0]  data_count;
  logic [64:0] data_head;
  logic        data_pop;

  logic [1:0]  address_count;
  logic [32:0] address_head;
  logic        address_pop;

  logic [4:0]  formed_bursts;
  logic [4:0]  write_outstanding;

  // The first beat of an off frame waits until the block fetches of earlier on
  // frames have returned and the previous off frame has completed, so that every
  // write response after it belongs to this frame.
  assign sof_hold = fetch_open | eof_pending;

  assign wr_ready = (data_count < 5'(WRITE_DEPTH))
                  & (address_count < 2'(ADDRESS_QUEUE_DEPTH))
                  & (write_outstanding < 5'(WRITE_OUTSTANDING))
                  & !(wr_valid & wr_sof & sof_hold);

  assign wr_take = wr_valid & wr_ready;
  assign beat_index = burst_open ? burst_count : 4'd0;
  assign beat_start = burst_open ? burst_start : wr_addr[31:3];
  assign beat_closes = wr_last
                     | wr_eof
                     | (beat_index == 4'(MAX_BURST - 1))
                     | (wr_addr[11:3] == 9'h1FF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      burst_count <= 4'd0;
    end else if (wr_take) begin
      burst_open <= !beat_closes;
      burst_count <= beat_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_take) begin
      burst_start <= beat_start;
    end
  end

  axi_fifo #(
    .WIDTH(65),
    .DEPTH(WRITE_DEPTH)
  ) u_write_data (
    .clk(clk),
    .rst_n(rst_n),
    .push(wr_take),
    .push_data({beat_closes, wr_data}),
    .pop(data_pop),
    .head_data(data_head),
    .count(data_count)
  );

  axi_fifo #(
    .WIDTH(33),
    .DEPTH(ADDRESS_QUEUE_DEPTH)
  ) u_write_address (
    .clk(clk),
    .rst_n(rst_n),
    .push(wr_take & beat_closes),
    .push_data({beat_start, beat_index}),
    .pop(address_pop),
    .head_data(address_head),
    .count(address_count)
  );

  // AW register
  assign address_pop = (address_count != 2'd0) & (!axi_awvalid | axi_awready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
    end else if (!axi_awvalid | axi_awready) begin
      axi_awvalid <= address_count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (address_pop) begin
      axi_awaddr[31:3] <= address_head[32:4];
      axi_awlen[3:0] <= address_head[3:0];
    end
  end

  // W register. A beat leaves only once its burst is complete in the FIFO and
  // its address is queued, so W never waits for AWREADY and never runs ahead of
  // a burst whose length is still open.
  assign data_pop = (formed_bursts != 5'd0) & (!axi_wvalid | axi_wready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      formed_bursts <= 5'd0;
    end else begin
      if (!axi_wvalid | axi_wready) begin
        axi_wvalid <= formed_bursts != 5'd0;
      end
      formed_bursts <= formed_bursts
                     + 5'(wr_take & beat_closes)
                     - 5'(data_pop & data_head[64]);
    end
  end

  always_ff @(posedge clk) begin
    if (data_pop) begin
      axi_wdata <= data_head[63:0];
      axi_wlast <= data_head[64];
    end
  end

  // Write responses and reference state

  logic       response_valid;
  logic       response_bad;
  logic       frame_bad;
  logic       eof_error;
  logic       frame_open;
  logic       frame_completes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      response_valid <= 1'b0;
      response_bad <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      response_valid <= axi_bvalid & axi_bready;
      response_bad <= axi_bresp != 2'b00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_outstanding <= 5'd0;
    end else begin
      write_outstanding <= write_outstanding
                         + 5'(wr_take & beat_closes)
                         - 5'(response_valid);
    end
  end

  assign frame_completes = eof_pending & (write_outstanding == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eof_pending <= 1'b0;
      eof_error <= 1'b0;
      frame_bad <= 1'b0;
      frame_open <= 1'b0;
      ref_valid <= 1'b0;
      ref_raw_base <= 32'd0;
      ref_luma_base <= 32'd0;
      ref_width <= 11'd0;
      ref_height <= 11'd0;
    end else begin
      if (wr_take & wr_sof) begin
        frame_bad <= 1'b0;
      end else if (response_valid & response_bad) begin
        frame_bad <= 1'b1;
      end

      if (wr_take & wr_eof) begin
        eof_pending <= 1'b1;
        eof_error <= wr_ref_error;
        ref_raw_base <= wr_ref_raw_base;
        ref_luma_base <= wr_ref_luma_base;
        ref_width <= wr_ref_width;
        ref_height <= wr_ref_height;
      end else if (frame_completes) begin
        eof_pending <= 1'b0;
      end

      // The reference changes hands at an off frame's first write. Every
      // earlier on frame has finished its reads by then, and no later on frame
      // can start before it, because the strip buffer holds fewer lines than a
      // frame.
      if (wr_take & wr_sof) begin
        frame_open <= 1'b1;
        ref_valid <= 1'b0;
      end else if (frame_completes) begin
        frame_open <= 1'b0;
        ref_valid <= !(frame_bad | eof_error);
      end
    end
  end

  assign ref_busy = frame_open;

  // Read bursts

  logic        request_active;
  logic        request_client;
  logic [28:0] request_start;
  logic [7:0]  request_left;
  logic        last_grant;
  logic        grant0;
  logic        grant1;
  logic [9:0]  page_left;
  logic [7:0]  burst_beats;
  logic        burst_ends_request;
  logic        issue_burst;

  logic [6:0]  pending0_count;
  logic [6:0]  pending1_count;
  logic        pending0_head;
  logic        pending1_head;
  logic        pending0_pop;
  logic        pending1_pop;
  logic        pending_room;

  // Round-robin between the clients, one request at a time
  assign grant0 = rq0_valid & (!rq1_valid | last_grant);
  assign grant1 = rq1_valid & (!rq0_valid | !last_grant);
  assign rq0_ready = !request_active & grant0;
  assign rq1_ready = !request_active & grant1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_active <= 1'b0;
      request_client <= 1'b0;
      last_grant <= 1'b0;
    end else begin
      if (!request_active & (grant0 | grant1)) begin
        request_active <= 1'b1;
        request_client <= grant1;
        last_grant <= grant1;
      end else if (issue_burst & burst_ends_request) begin
        request_active <= 1'b0;
      end
    end
  end

  // Burst length, at most 16 beats and never past a 4 KB page
  assign page_left = 10'd512 - {1'b0, request_start[8:0]};

  always_comb begin
    burst_beats = request_left;
    if (burst_beats > 8'(MAX_BURST)) begin
      burst_beats = 8'(MAX_BURST);
    end
    if ({2'b00, burst_beats} > page_left) begin
      burst_beats = page_left[7:0];
    end
  end

  assign burst_ends_request = burst_beats == request_left;
  assign pending_room = request_client ? (pending1_count < 7'(READ_OUTSTANDING))
                                       : (pending0_count < 7'(READ_OUTSTANDING));
  assign issue_burst = request_active & pending_room & (!axi_arvalid | axi_arready);

  always_ff @(posedge clk) begin
    if (!request_active) begin
      if (grant1) begin
        request_start <= rq1_addr[31:3];
        request_left <= rq1_beats;
      end else begin
        request_start <= rq0_addr[31:3];
        request_left <= rq0_beats;
      end
    end else if (issue_burst) begin
      request_start <= request_start + 29'(burst_beats);
      request_left <= request_left - burst_beats;
    end
  end

  // AR register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (!axi_arvalid | axi_arready) begin
      axi_arvalid <= issue_burst;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_burst) begin
      axi_araddr[31:3] <= request_start;
      axi_arlen[3:0] <= 4'(burst_beats - 8'd1);
      axi_arid <= request_client ? AXI_ID_BLOCKS : AXI_ID_REF_ROWS;
    end
  end

  // One flag per burst in flight marks the bursts that end a request
  axi_fifo #(
    .WIDTH(1),
    .DEPTH(READ_OUTSTANDING)
  ) u_pending0 (
    .clk(clk),
    .rst_n(rst_n),
    .push(issue_burst & !request_client),
    .push_data(burst_ends_request),
    .pop(pending0_pop),
    .head_data(pending0_head),
    .count(pending0_count)
  );

  axi_fifo #(
    .WIDTH(1),
    .DEPTH(READ_OUTSTANDING)
  ) u_pending1 (
    .clk(clk),
    .rst_n(rst_n),
    .push(issue_burst & request_client),
    .push_data(burst_ends_request),
    .pop(pending1_pop),
    .head_data(pending1_head),
    .count(pending1_count)
  );

  // Read data. Beats go from the R channel straight into one queue shared by
  // both clients, and RREADY is raised only while the queue can take a beat
  // accepted now and one more.
  logic        beat_take;
  logic        beat_client;
  logic        beat_ends_request;
  logic [2:0]  queue_count;
  logic [66:0] queue_head;
  logic        queue_pop;
  logic [3:0]  queue_demand;

  assign beat_take = axi_rvalid & axi_rready;
  assign beat_client = axi_rid[0];
  assign beat_ends_request = axi_rlast & (beat_client ? pending1_head : pending0_head);
  assign pending0_pop = beat_take & axi_rlast & !beat_client;
  assign pending1_pop = beat_take & axi_rlast & beat_client;

  axi_fifo #(
    .WIDTH(67),
    .DEPTH(RESPONSE_DEPTH)
  ) u_read_data (
    .clk(clk),
    .rst_n(rst_n),
    .push(beat_take),
    .push_data({beat_client, axi_rresp != 2'b00, beat_ends_request, axi_rdata}),
    .pop(queue_pop),
    .head_data(queue_head),
    .count(queue_count)
  );

  assign rs0_valid = (queue_count != 3'd0) & !queue_head[66];
  assign rs1_valid = (queue_count != 3'd0) & queue_head[66];
  assign rs0_data = queue_head[63:0];
  assign rs1_data = queue_head[63:0];
  assign rs0_last = queue_head[64];
  assign rs1_last = queue_head[64];
  assign rs0_error = queue_head[65];
  assign rs1_error = queue_head[65];
  assign queue_pop = (rs0_valid & rs0_ready) | (rs1_valid & rs1_ready);

  assign queue_demand = {1'b0, queue_count}
                      - 4'(queue_pop)
                      + 4'(axi_rready)
                      + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= queue_demand <= 4'(RESPONSE_DEPTH);
    end
  end

  // Bad read response, registered for the error pulse
  logic beat_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_bad <= 1'b0;
    end else begin
      beat_bad <= beat_take & (axi_rresp != 2'b00);
    end
  end

  // Error pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_axi_error <= 1'b0;
    end else begin
      st_axi_error <= (response_valid & response_bad) | beat_bad;
    end
  end

endmodule
