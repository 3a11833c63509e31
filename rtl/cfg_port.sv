// Register port on cfg_clk. A four-phase request is held in registers here and
// announced to the register file by flipping req_toggle; the returning
// ack_toggle completes it with the read data. When the register file is reset
// we stop, wait until its reset has ended, and send the unacknowledged request
// again, since that reset also cleared whatever the first access did.
module cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        req_toggle,
  output logic        held_we,
  output logic [7:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] held_rdata,
  output logic        cfg_in_reset,
  input  logic        core_in_reset
);

  logic       core_reset_seen;
  logic       ack_synced;
  logic [1:0] ack_delay;
  logic       ack_seen;
  logic       ack_edge;
  logic [1:0] core_quiet;
  logic       busy;
  logic       start;

  // Synchronizers
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_core_reset_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(core_in_reset),
    .q(core_reset_seen)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(ack_toggle),
    .q(ack_synced)
  );

  // The acknowledge runs two cycles behind the core reset status, so that a
  // toggle cleared by a core reset is never taken for an acknowledge.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ack_delay <= 2'b00;
      ack_seen <= 1'b0;
    end else begin
      ack_delay <= {ack_delay[0], ack_synced};
      ack_seen <= ack_delay[1];
    end
  end

  assign ack_edge = (ack_delay[1] != ack_seen) & !cfg_in_reset & !core_reset_seen;
  assign start = cfg_req & !cfg_ack & !busy & !cfg_in_reset & !core_reset_seen;

  // Resynchronization after either reset
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_in_reset <= 1'b1;
      core_quiet <= 2'b00;
    end else begin
      if (core_reset_seen) begin
        cfg_in_reset <= 1'b1;
        core_quiet <= 2'b00;
      end else if (core_quiet != 2'b11) begin
        core_quiet <= core_quiet + 2'd1;
      end else begin
        cfg_in_reset <= 1'b0;
      end
    end
  end

  // Request toggle and acknowledge
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_toggle <= 1'b0;
      busy <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      if (start) begin
        req_toggle <= !req_toggle;
        busy <= 1'b1;
      end

      // Resend once the core has left reset
      if (busy && cfg_in_reset && !core_reset_seen && core_quiet == 2'b11) begin
        req_toggle <= !req_toggle;
      end

      if (busy && ack_edge) begin
        busy <= 1'b0;
        cfg_ack <= 1'b1;
        cfg_rdata <= held_rdata;
      end

      if (cfg_ack && !cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // Held request, kept through a port reset so that an access in progress on
  // clk never reads a cleared address or write data.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      held_we <= cfg_we;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

endmodule
