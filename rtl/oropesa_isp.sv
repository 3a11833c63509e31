// RGB-IR separation and demosaic block. Off frames are demosaiced to RGB and
// stored with their binned luma; on frames are motion-matched against the stored
// off frame and differenced to give ambient-free IR.
module oropesa_isp #(
  parameter int NUM_ENGINES = 2
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         ft_clk,
  input  logic         ft_rst_n,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Pixel input
  input  logic [23:0]  pix_data,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic         pix_sof,
  input  logic         pix_eol,
  input  logic         pix_emitter_on,

  // Register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // RGB output
  output logic [59:0]  rgb_data,
  output logic         rgb_valid,
  input  logic         rgb_ready,
  output logic         rgb_sof,
  output logic         rgb_eol,

  // IR output
  output logic [23:0]  ir_data,
  output logic         ir_valid,
  input  logic         ir_ready,
  output logic         ir_sof,
  output logic         ir_eob,

  // AXI4 manager: write address
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  // AXI4 manager: write data
  output logic [63:0]  axi_wdata,
  output logic [7:0]   axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  // AXI4 manager: write response
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // AXI4 manager: read address
  output logic [3:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI4 manager: read data
  input  logic [3:0]   axi_rid,
  input  logic [63:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // Feedthrough
  input  logic [127:0] ft_in_data,
  input  logic [29:0]  ft_in_ctrl,
  input  logic         ft_in_valid,
  output logic         ft_in_ready,
  output logic [127:0] ft_out_data,
  output logic [29:0]  ft_out_ctrl,
  output logic         ft_out_valid,
  input  logic         ft_out_ready
);

  // Reset synchronizers
  logic core_rst_n;
  logic cfg_core_rst_n;
  logic ft_core_rst_n;

  reset_sync u_rst_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_cfg_rst_sync (
    .clk(cfg_clk),
    .rst_n_in(cfg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(cfg_core_rst_n)
  );

  reset_sync u_ft_rst_sync (
    .clk(ft_clk),
    .rst_n_in(ft_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ft_core_rst_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Register settings and status
  logic        reg_enable;
  logic [10:0] reg_width;
  logic [10:0] reg_height;
  logic [31:0] reg_raw_base;
  logic [31:0] reg_luma_base;
  logic [23:0] reg_coef;
  logic        st_frame_start;
  logic        st_line_error;
  logic        st_frame_error;
  logic        st_no_reference;
  logic        st_axi_error;
  logic        st_ref_valid;

  // Register port crossing
  logic        cfg_req_toggle;
  logic        cfg_ack_toggle;
  logic        cfg_held_we;
  logic [7:0]  cfg_held_addr;
  logic [31:0] cfg_held_wdata;
  logic [31:0] cfg_held_rdata;
  logic        cfg_side_in_reset;
  logic        core_side_in_reset;

  cfg_port u_cfg_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_core_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .req_toggle(cfg_req_toggle),
    .held_we(cfg_held_we),
    .held_addr(cfg_held_addr),
    .held_wdata(cfg_held_wdata),
    .ack_toggle(cfg_ack_toggle),
    .held_rdata(cfg_held_rdata),
    .cfg_in_reset(cfg_side_in_reset),
    .core_in_reset(core_side_in_reset)
  );

  cfg_regs u_cfg_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_toggle(cfg_req_toggle),
    .held_we(cfg_held_we),
    .held_addr(cfg_held_addr),
    .held_wdata(cfg_held_wdata),
    .ack_toggle(cfg_ack_toggle),
    .held_rdata(cfg_held_rdata),
    .cfg_in_reset(cfg_side_in_reset),
    .core_in_reset(core_side_in_reset),
    .reg_enable(reg_enable),
    .reg_width(reg_width),
    .reg_height(reg_height),
    .reg_raw_base(reg_raw_base),
    .reg_luma_base(reg_luma_base),
    .reg_coef(reg_coef),
    .st_frame_start(st_frame_start),
    .st_line_error(st_line_error),
    .st_frame_error(st_frame_error),
    .st_no_reference(st_no_reference),
    .st_axi_error(st_axi_error),
    .st_ref_valid(st_ref_valid)
  );

  // Pixel input and frame descriptor
  logic [23:0] px_data;
  logic        px_valid;
  logic        px_ready;
  logic        px_sof;
  logic        px_eol;
  logic        px_eof;
  logic        px_on;
  logic        px_error;
  logic [10:0] fd_width;
  logic [10:0] fd_height;
  logic [31:0] fd_raw_base;
  logic [31:0] fd_luma_base;
  logic [23:0] fd_coef;

  pix_in u_pix_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_emitter_on(pix_emitter_on),
    .reg_enable(reg_enable),
    .reg_width(reg_width),
    .reg_height(reg_height),
    .reg_raw_base(reg_raw_base),
    .reg_luma_base(reg_luma_base),
    .reg_coef(reg_coef),
    .px_data(px_data),
    .px_valid(px_valid),
    .px_ready(px_ready),
    .px_sof(px_sof),
    .px_eol(px_eol),
    .px_eof(px_eof),
    .px_on(px_on),
    .px_error(px_error),
    .fd_width(fd_width),
    .fd_height(fd_height),
    .fd_raw_base(fd_raw_base),
    .fd_luma_base(fd_luma_base),
    .fd_coef(fd_coef),
    .st_frame_start(st_frame_start),
    .st_line_error(st_line_error),
    .st_frame_error(st_frame_error)
  );

  // Strip buffer streams
  logic [119:0] cw_data;
  logic         cw_valid;
  logic         cw_ready;
  logic         cw_sof;
  logic         cw_eol;
  logic         cw_eof;
  logic [23:0]  cw_coef;
  logic [10:0]  cw_height;

  logic [31:0]  wr_addr;
  logic [63:0]  wr_data;
  logic         wr_valid;
  logic         wr_ready;
  logic         wr_last;
  logic         wr_sof;
  logic         wr_eof;
  logic [31:0]  wr_ref_raw_base;
  logic [31:0]  wr_ref_luma_base;
  logic [10:0]  wr_ref_width;
  logic [10:0]  wr_ref_height;
  logic         wr_ref_error;
  logic         on_frame_start;

  logic [63:0]  lb_data;
  logic         lb_valid;
  logic         lb_ready;
  logic         lb_first;
  logic         lb_last;
  logic         lb_sof;
  logic         lb_eof;
  logic [5:0]   lb_bx;
  logic [7:0]   lb_band;
  logic         lb_short;
  logic [10:0]  lb_width;
  logic [10:0]  lb_height;

  logic [23:0]  ob_data;
  logic         ob_valid;
  logic         ob_ready;
  logic         ob_first;
  logic         ob_last;
  logic         ob_sof;
  logic         ob_eof;

  strip_buf u_strip_buf (
    .clk(clk),
    .rst_n(core_rst_n),
    .px_data(px_data),
    .px_valid(px_valid),
    .px_ready(px_ready),
    .px_sof(px_sof),
    .px_eol(px_eol),
    .px_eof(px_eof),
    .px_on(px_on),
    .px_error(px_error),
    .fd_width(fd_width),
    .fd_height(fd_height),
    .fd_raw_base(fd_raw_base),
    .fd_luma_base(fd_luma_base),
    .fd_coef(fd_coef),
    .cw_data(cw_data),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_sof(cw_sof),
    .cw_eol(cw_eol),
    .cw_eof(cw_eof),
    .cw_coef(cw_coef),
    .cw_height(cw_height),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_last(wr_last),
    .wr_sof(wr_sof),
    .wr_eof(wr_eof),
    .wr_ref_raw_base(wr_ref_raw_base),
    .wr_ref_luma_base(wr_ref_luma_base),
    .wr_ref_width(wr_ref_width),
    .wr_ref_height(wr_ref_height),
    .wr_ref_error(wr_ref_error),
    .on_frame_start(on_frame_start),
    .lb_data(lb_data),
    .lb_valid(lb_valid),
    .lb_ready(lb_ready),
    .lb_first(lb_first),
    .lb_last(lb_last),
    .lb_sof(lb_sof),
    .lb_eof(lb_eof),
    .lb_bx(lb_bx),
    .lb_band(lb_band),
    .lb_short(lb_short),
    .lb_width(lb_width),
    .lb_height(lb_height),
    .ob_data(ob_data),
    .ob_valid(ob_valid),
    .ob_ready(ob_ready),
    .ob_first(ob_first),
    .ob_last(ob_last),
    .ob_sof(ob_sof),
    .ob_eof(ob_eof)
  );

  // Color path
  color_path u_color_path (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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

  // Reference state from the AXI manager
  logic        ref_busy;
  logic        ref_valid;
  logic [31:0] ref_raw_base;
  logic [31:0] ref_luma_base;
  logic [10:0] ref_width;
  logic [10:0] ref_height;

  assign st_ref_valid = ref_valid;

  // Reference-row reads for the search
  logic        rr_rd_valid;
  logic [9:0]  rr_rd_row;
  logic [5:0]  rr_rd_word;
  logic [127:0] rr_rd_data;
  logic        rr_frame_start;
  logic [7:0]  rr_need_band;
  logic        rr_need_valid;
  logic        rr_band_ready;
  logic [10:0] rr_width;
  logic [10:0] rr_height;

  // Read clients of the AXI manager
  logic        rq0_valid;
  logic        rq0_ready;
  logic [31:0] rq0_addr;
  logic [7:0]  rq0_beats;
  logic [63:0] rs0_data;
  logic        rs0_valid;
  logic        rs0_ready;
  logic        rs0_last;
  logic        rs0_error;

  logic        rq1_valid;
  logic        rq1_ready;
  logic [31:0] rq1_addr;
  logic [7:0]  rq1_beats;
  logic [63:0] rs1_data;
  logic        rs1_valid;
  logic        rs1_ready;
  logic        rs1_last;
  logic        rs1_error;

  ref_rows u_ref_rows (
    .clk(clk),
    .rst_n(core_rst_n),
    .frame_start(rr_frame_start),
    .width(rr_width),
    .height(rr_height),
    .ref_luma_base(ref_luma_base),
    .need_band(rr_need_band),
    .need_valid(rr_need_valid),
    .band_ready(rr_band_ready),
    .rd_valid(rr_rd_valid),
    .rd_row(rr_rd_row),
    .rd_word(rr_rd_word),
    .rd_data(rr_rd_data),
    .rq_valid(rq0_valid),
    .rq_ready(rq0_ready),
    .rq_addr(rq0_addr),
    .rq_beats(rq0_beats),
    .rs_data(rs0_data),
    .rs_valid(rs0_valid),
    .rs_ready(rs0_ready),
    .rs_last(rs0_last),
    .rs_error(rs0_error)
  );

  // Motion search
  logic        mv_valid;
  logic        mv_ready;
  logic signed [6:0] mv_x;
  logic signed [2:0] mv_y;
  logic        mv_no_reference;
  logic        mv_sof;
  logic        mv_eof;
  logic [5:0]  mv_bx;
  logic [7:0]  mv_band;
  logic        mv_short;
  logic [10:0] mv_width;
  logic [10:0] mv_height;

  motion_search #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_motion_search (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lb_data(lb_data),
    .lb_valid(lb_valid),
    .lb_ready(lb_ready),
    .lb_first(lb_first),
    .lb_last(lb_last),
    .lb_sof(lb_sof),
    .lb_eof(lb_eof),
    .lb_bx(lb_bx),
    .lb_band(lb_band),
    .lb_short(lb_short),
    .lb_width(lb_width),
    .lb_height(lb_height),
    .ref_busy(ref_busy),
    .ref_valid(ref_valid),
    .ref_width(ref_width),
    .ref_height(ref_height),
    .rr_frame_start(rr_frame_start),
    .rr_width(rr_width),
    .rr_height(rr_height),
    .rr_need_band(rr_need_band),
    .rr_need_valid(rr_need_valid),
    .rr_band_ready(rr_band_ready),
    .rr_rd_valid(rr_rd_valid),
    .rr_rd_row(rr_rd_row),
    .rr_rd_word(rr_rd_word),
    .rr_rd_data(rr_rd_data),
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
    .mv_width(mv_width),
    .mv_height(mv_height),
    .st_no_reference(st_no_reference)
  );

  // Differencing
  logic fetch_open;

  ir_diff u_ir_diff (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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
    .mv_width(mv_width),
    .mv_height(mv_height),
    .on_frame_start(on_frame_start),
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
    .fetch_open(fetch_open),
    .ir_data(ir_data),
    .ir_valid(ir_valid),
    .ir_ready(ir_ready),
    .ir_sof(ir_sof),
    .ir_eob(ir_eob)
  );

  // AXI manager
  axi_mgr u_axi_mgr (
    .clk(clk),
    .rst_n(core_rst_n),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_last(wr_last),
    .wr_sof(wr_sof),
    .wr_eof(wr_eof),
    .wr_ref_raw_base(wr_ref_raw_base),
    .wr_ref_luma_base(wr_ref_luma_base),
    .wr_ref_width(wr_ref_width),
    .wr_ref_height(wr_ref_height),
    .wr_ref_error(wr_ref_error),
    .fetch_open(fetch_open),
    .ref_busy(ref_busy),
    .ref_valid(ref_valid),
    .ref_raw_base(ref_raw_base),
    .ref_luma_base(ref_luma_base),
    .ref_width(ref_width),
    .ref_height(ref_height),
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
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  // Feedthrough
  ft_pipe u_ft_pipe (
    .ft_clk(ft_clk),
    .ft_rst_n(ft_core_rst_n),
    .ft_in_data(ft_in_data),
    .ft_in_ctrl(ft_in_ctrl),
    .ft_in_valid(ft_in_valid),
    .ft_in_ready(ft_in_ready),
    .ft_out_data(ft_out_data),
    .ft_out_ctrl(ft_out_ctrl),
    .ft_out_valid(ft_out_valid),
    .ft_out_ready(ft_out_ready)
  );

endmodule
