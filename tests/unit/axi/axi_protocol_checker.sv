`timescale 1ns / 1ps

// AXI4 manager-side rules checked on every clock edge
module axi_protocol_checker (
  input logic        clk,
  input logic        rst_n,

  input logic [3:0]  awid,
  input logic [31:0] awaddr,
  input logic [7:0]  awlen,
  input logic [2:0]  awsize,
  input logic [1:0]  awburst,
  input logic        awvalid,
  input logic        awready,

  input logic [63:0] wdata,
  input logic [7:0]  wstrb,
  input logic        wlast,
  input logic        wvalid,
  input logic        wready,

  input logic        bready,

  input logic [3:0]  arid,
  input logic [31:0] araddr,
  input logic [7:0]  arlen,
  input logic [2:0]  arsize,
  input logic [1:0]  arburst,
  input logic        arvalid,
  input logic        arready,

  input logic        rready
);

  int error_count = 0;
  int reset_cycles = 0;

  logic        aw_waiting;
  logic [54:0] aw_held;
  logic        w_waiting;
  logic [72:0] w_held;
  logic        ar_waiting;
  logic [48:0] ar_held;

  int address_lengths [$];
  int data_lengths [$];
  int data_count = 0;

  task automatic fail(input string message);
    $display("ERROR protocol: %s at %0t", message, $time);
    error_count++;
  endtask

  function automatic bit crosses_page(input logic [31:0] addr, input logic [7:0] len);
    return ({20'd0, addr[11:0]} + 32'(8 * (int'(len) + 1))) > 32'd4096;
  endfunction

  // Nothing is valid or ready in reset, checked just after both edges
  always @(posedge clk or negedge clk) begin
    #1;
    if (!rst_n) begin
      reset_cycles++;
      if (awvalid || wvalid || arvalid || bready || rready) begin
        fail("VALID or READY high in reset");
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // Stable payload while VALID and not READY
      if (aw_waiting && (!awvalid || ({awid, awaddr, awlen, awsize, awburst, awvalid} != aw_held))) begin
        fail("AW changed before AWREADY");
      end
      if (w_waiting && (!wvalid || ({wdata, wstrb, wlast} != w_held))) begin
        fail("W changed before WREADY");
      end
      if (ar_waiting && (!arvalid || ({arid, araddr, arlen, arsize, arburst, arvalid} != ar_held))) begin
        fail("AR changed before ARREADY");
      end

      // Burst attributes
      if (awvalid) begin
        if ((awsize != 3'd3) || (awburst != 2'b01) || (awid != 4'd0) || (awlen > 8'd15) || (awaddr[2:0] != 3'd0)) begin
          fail($sformatf("bad AW attributes id %0d addr %h len %0d", awid, awaddr, awlen));
        end
        if (crosses_page(awaddr, awlen)) begin
          fail($sformatf("write burst at %h length %0d crosses 4 KB", awaddr, awlen));
        end
      end
      if (arvalid) begin
        if ((arsize != 3'd3) || (arburst != 2'b01) || ((arid != 4'd2) && (arid != 4'd3)) || (arlen > 8'd15) || (araddr[2:0] != 3'd0)) begin
          fail($sformatf("bad AR attributes id %0d addr %h len %0d", arid, araddr, arlen));
        end
        if (crosses_page(araddr, arlen)) begin
          fail($sformatf("read burst at %h length %0d crosses 4 KB", araddr, arlen));
        end
      end
      if (wvalid && (wstrb != 8'hFF)) begin
        fail("WSTRB not all ones");
      end

      // WLAST placement against AWLEN, in burst order
      if (awvalid && awready) begin
        address_lengths.push_back(int'(awlen) + 1);
      end
      if (wvalid && wready) begin
        data_count++;
        if (wlast) begin
          data_lengths.push_back(data_count);
          data_count = 0;
        end else if ((address_lengths.size() > data_lengths.size())
                     && (data_count >= address_lengths[data_lengths.size()])) begin
          fail("WLAST missing on the last beat of a burst");
        end
      end
      while ((address_lengths.size() > 0) && (data_lengths.size() > 0)) begin
        int expected;
        int seen;
        expected = address_lengths.pop_front();
        seen = data_lengths.pop_front();
        if (expected != seen) begin
          fail($sformatf("WLAST after %0d beats, AWLEN gives %0d", seen, expected));
        end
      end
    end

    aw_waiting <= rst_n && awvalid && !awready;
    aw_held <= {awid, awaddr, awlen, awsize, awburst, awvalid};
    w_waiting <= rst_n && wvalid && !wready;
    w_held <= {wdata, wstrb, wlast};
    ar_waiting <= rst_n && arvalid && !arready;
    ar_held <= {arid, araddr, arlen, arsize, arburst, arvalid};
  end

endmodule
