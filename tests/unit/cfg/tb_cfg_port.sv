// Register port and register file across asynchronous clk and cfg_clk, with
// each reset alone before, during and just after a request
module tb_cfg_port;

  timeunit 1ns;
  timeprecision 1ps;

  import oropesa_pkg::*;

  localparam int SCENARIOS = 1500;
  localparam real CLK_HALF = 4.854;
  localparam real CFG_HALF = 20.0;
  localparam int TIMEOUT_NS = 20000;

  // Clocks and resets
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic core_rst_n;
  logic cfg_core_rst_n;

  // Register port
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // Crossing
  logic        req_toggle;
  logic        ack_toggle;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;
  logic        cfg_in_reset;
  logic        core_in_reset;

  // Settings and status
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

  reset_sync u_rst_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_cfg_rst_sync (
    .clk(cfg_clk),
    .rst_n_in(cfg_rst_n),
    .test_mode(1'b0),
    .rst_n_out(cfg_core_rst_n)
  );

  cfg_port u_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_core_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .req_toggle(req_toggle),
    .held_we(held_we),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .ack_toggle(ack_toggle),
    .held_rdata(held_rdata),
    .cfg_in_reset(cfg_in_reset),
    .core_in_reset(core_in_reset)
  );

  cfg_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_toggle(req_toggle),
    .held_we(held_we),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .ack_toggle(ack_toggle),
    .held_rdata(held_rdata),
    .cfg_in_reset(cfg_in_reset),
    .core_in_reset(core_in_reset),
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

  // Clocks start at a random phase
  initial begin
    clk = 1'b0;
    #(real'($urandom_range(0, 9000)) / 1000.0);
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(real'($urandom_range(0, 39000)) / 1000.0);
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  // Register model, kept on the accesses seen in the register file
  logic [31:0] model_ctrl;
  logic [31:0] model_width;
  logic [31:0] model_height;
  logic [31:0] model_raw_base;
  logic [31:0] model_luma_base;
  logic [31:0] model_coef;
  logic [3:0]  model_sticky;
  logic [31:0] model_frame_count;

  function automatic logic [31:0] clip(logic [31:0] value, int step, int low, int high);
    int rounded;
    rounded = int'(value[10:0]) / step * step;
    if (rounded < low) begin
      rounded = low;
    end
    if (rounded > high) begin
      rounded = high;
    end
    return 32'(rounded);
  endfunction

  function automatic logic [31:0] model_read(logic [7:0] addr);
    case (addr[7:2])
      REG_CTRL[7:2]: return model_ctrl;
      REG_STATUS[7:2]: return {23'd0, st_ref_valid, 4'd0, model_sticky};
      REG_WIDTH[7:2]: return model_width;
      REG_HEIGHT[7:2]: return model_height;
      REG_RAW_BASE[7:2]: return model_raw_base;
      REG_LUMA_BASE[7:2]: return model_luma_base;
      REG_COEF[7:2]: return model_coef;
      REG_FRAME_COUNT[7:2]: return model_frame_count;
      REG_ID[7:2]: return BLOCK_ID;
      default: return 32'd0;
    endcase
  endfunction

  task automatic model_reset();
    model_ctrl = 32'd0;
    model_width = 32'd1600;
    model_height = 32'd1300;
    model_raw_base = 32'd0;
    model_luma_base = 32'd0;
    model_coef = 32'd0;
    model_sticky = 4'd0;
    model_frame_count = 32'd0;
  endtask

  task automatic model_write(logic [7:0] addr, logic [31:0] data);
    case (addr[7:2])
      REG_CTRL[7:2]: model_ctrl = {31'd0, data[0]};
      REG_STATUS[7:2]: model_sticky = model_sticky & ~data[3:0];
      REG_WIDTH[7:2]: model_width = clip(data, 32, 64, 1600);
      REG_HEIGHT[7:2]: model_height = clip(data, 4, 8, 2044);
      REG_RAW_BASE[7:2]: model_raw_base = {data[31:3], 3'd0};
      REG_LUMA_BASE[7:2]: model_luma_base = {data[31:3], 3'd0};
      REG_COEF[7:2]: model_coef = {8'd0, data[23:0]};
      default: ;
    endcase
  endtask

  // Request bookkeeping
  int errors;
  int scenario_kind;
  int request_id;
  bit request_open;
  bit request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  int accesses;
  int accesses_since_core_reset;
  int core_resets_in_request;
  int acks;
  logic [31:0] last_access_rdata;
  bit hold_across_port_reset;
  int total_accesses;
  int total_requests;
  int abandoned_requests;
  int repeated_accesses;

  // Every access must carry the open request and agree with the model
  always @(posedge clk) begin
    if (u_regs.access) begin
      total_accesses = total_accesses + 1;
      if (!request_open) begin
        $display("ERROR [%0d] %t access with no request open", scenario_kind, $time);
        errors = errors + 1;
      end
      if (held_we != request_we || held_addr != request_addr || (request_we && held_wdata != request_wdata)) begin
        $display("ERROR [%0d] %t access we=%0d addr=%h data=%h, request we=%0d addr=%h data=%h",
                 scenario_kind, $time, held_we, held_addr, held_wdata, request_we, request_addr, request_wdata);
        errors = errors + 1;
      end
      if (u_regs.read_data != model_read(held_addr)) begin
        $display("ERROR [%0d] %t read data %h at %h, model %h", scenario_kind, $time, u_regs.read_data, held_addr, model_read(held_addr));
        errors = errors + 1;
      end
      last_access_rdata = u_regs.read_data;
      accesses = accesses + 1;
      accesses_since_core_reset = accesses_since_core_reset + 1;
      if (accesses_since_core_reset > 1 && !hold_across_port_reset) begin
        $display("ERROR [%0d] %t request %0d made %0d accesses since the last core reset", scenario_kind, $time, request_id, accesses_since_core_reset);
        errors = errors + 1;
      end
      if (held_we) begin
        model_write(held_addr, held_wdata);
      end
    end
  end

  // The register file forgets everything in its reset
  always @(negedge core_rst_n) begin
    model_reset();
    accesses_since_core_reset = 0;
    if (request_open) begin
      core_resets_in_request = core_resets_in_request + 1;
    end
  end

  // The requester is reset with the port
  bit port_reset_in_request;
  always @(negedge cfg_rst_n) begin
    port_reset_in_request = 1'b1;
  end

  // Acknowledges
  logic ack_before;
  always @(posedge cfg_clk) begin
    if (cfg_ack && !ack_before) begin
      acks = acks + 1;
      if (!request_open) begin
        $display("ERROR [%0d] %t acknowledge with no request open", scenario_kind, $time);
        errors = errors + 1;
      end
    end
    ack_before = cfg_ack;
  end

  // One request by the four-phase protocol. The requester drops a request
  // when the port is reset unless hold_across_port_reset is set.
  task automatic run_request(bit we, logic [7:0] addr, logic [31:0] wdata);
    int waited;
    bit abandoned;
    @(posedge cfg_clk);
    #1;
    request_id = request_id + 1;
    total_requests = total_requests + 1;
    request_we = we;
    request_addr = addr;
    request_wdata = wdata;
    accesses = 0;
    accesses_since_core_reset = 0;
    core_resets_in_request = 0;
    acks = 0;
    request_open = 1'b1;
    port_reset_in_request = !cfg_rst_n;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    waited = 0;
    abandoned = 1'b0;
    forever begin
      @(posedge cfg_clk);
      if (port_reset_in_request && !hold_across_port_reset) begin
        abandoned = 1'b1;
        break;
      end
      if (cfg_ack) begin
        break;
      end
      waited = waited + 40;
      if (waited > TIMEOUT_NS) begin
        $display("ERROR [%0d] %t request %0d hangs (addr %h)", scenario_kind, $time, request_id, addr);
        errors = errors + 1;
        break;
      end
    end

    if (cfg_ack && !abandoned) begin
      if (!we && cfg_rdata != last_access_rdata) begin
        $display("ERROR [%0d] %t read of %h returned %h, access gave %h", scenario_kind, $time, addr, cfg_rdata, last_access_rdata);
        errors = errors + 1;
      end
      if (accesses == 0) begin
        $display("ERROR [%0d] %t request %0d acknowledged without an access", scenario_kind, $time, request_id);
        errors = errors + 1;
      end
      if (accesses - core_resets_in_request > 1 && !hold_across_port_reset) begin
        $display("ERROR [%0d] %t request %0d made %0d accesses", scenario_kind, $time, request_id, accesses);
        errors = errors + 1;
      end
      if (accesses > 1) begin
        repeated_accesses = repeated_accesses + 1;
      end
    end
    if (abandoned) begin
      abandoned_requests = abandoned_requests + 1;
    end

    #1;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack) begin
      @(posedge cfg_clk);
      waited = waited + 40;
      if (waited > TIMEOUT_NS) begin
        $display("ERROR [%0d] %t acknowledge of request %0d stays high", scenario_kind, $time, request_id);
        errors = errors + 1;
        break;
      end
    end

    // Late accesses of an abandoned request are counted until it is closed
    repeat (8) @(posedge cfg_clk);
    if (acks != (abandoned ? 0 : 1) && !(abandoned && acks <= 1)) begin
      $display("ERROR [%0d] %t request %0d saw %0d acknowledges", scenario_kind, $time, request_id, acks);
      errors = errors + 1;
    end
    if (abandoned && accesses > 1) begin
      $display("ERROR [%0d] %t abandoned request %0d made %0d accesses", scenario_kind, $time, request_id, accesses);
      errors = errors + 1;
    end
    request_open = 1'b0;
  endtask

  // Random register traffic
  task automatic random_request();
    int pick;
    logic [7:0] addr;
    logic [31:0] data;
    pick = $urandom_range(0, 9);
    data = $urandom();
    case ($urandom_range(0, 9))
      0: addr = REG_CTRL;
      1: addr = REG_STATUS;
      2: addr = REG_WIDTH;
      3: addr = REG_HEIGHT;
      4: addr = REG_RAW_BASE;
      5: addr = REG_LUMA_BASE;
      6: addr = REG_COEF;
      7: addr = REG_FRAME_COUNT;
      8: addr = REG_ID;
      default: addr = 8'h40 + 8'($urandom_range(0, 15) * 4);
    endcase
    addr[1:0] = 2'($urandom_range(0, 3));
    run_request(pick < 5, addr, data);
  endtask

  // Full readback against the model
  task automatic read_all();
    for (int index = 0; index < 10; index++) begin
      run_request(1'b0, 8'(index * 4), 32'd0);
    end
  endtask

  task automatic pulse_reset(bit core, real width_ns);
    if (core) begin
      rst_n = 1'b0;
      #(width_ns);
      rst_n = 1'b1;
    end else begin
      cfg_rst_n = 1'b0;
      #(width_ns);
      cfg_rst_n = 1'b1;
    end
  endtask

  // Status sources
  task automatic pulse_status(int bit_index);
    @(posedge clk);
    #1;
    case (bit_index)
      0: st_line_error = 1'b1;
      1: st_frame_error = 1'b1;
      2: st_no_reference = 1'b1;
      default: st_axi_error = 1'b1;
    endcase
    @(posedge clk);
    #1;
    model_sticky[bit_index] = 1'b1;
    st_line_error = 1'b0;
    st_frame_error = 1'b0;
    st_no_reference = 1'b0;
    st_axi_error = 1'b0;
  endtask

  task automatic count_frames(int frames);
    for (int index = 0; index < frames; index++) begin
      @(posedge clk);
      #1;
      st_frame_start = 1'b1;
      @(posedge clk);
      #1;
      st_frame_start = 1'b0;
      model_frame_count = model_frame_count + 1;
    end
  endtask

  int core_cases;
  int port_cases;
  int quiet_cases;

  initial begin
    errors = 0;
    scenario_kind = 3;
    request_id = 0;
    request_open = 1'b0;
    accesses = 0;
    acks = 0;
    total_accesses = 0;
    total_requests = 0;
    abandoned_requests = 0;
    repeated_accesses = 0;
    hold_across_port_reset = 1'b0;
    ack_before = 1'b0;
    core_cases = 0;
    port_cases = 0;
    quiet_cases = 0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'd0;
    cfg_wdata = 32'd0;
    st_frame_start = 1'b0;
    st_line_error = 1'b0;
    st_frame_error = 1'b0;
    st_no_reference = 1'b0;
    st_axi_error = 1'b0;
    st_ref_valid = 1'b0;
    model_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    #37;
    cfg_rst_n = 1'b1;

    // Reset values, identifier and the geometry rules
    read_all();
    run_request(1'b1, REG_WIDTH, 32'd50);
    run_request(1'b1, REG_HEIGHT, 32'd2047);
    run_request(1'b1, REG_RAW_BASE, 32'h1234_5677);
    run_request(1'b0, REG_WIDTH, 32'd0);
    run_request(1'b0, REG_HEIGHT, 32'd0);
    run_request(1'b0, REG_RAW_BASE, 32'd0);
    if (reg_width != 11'd64 || reg_height != 11'd2044 || reg_raw_base != 32'h1234_5670) begin
      $display("ERROR geometry or base not rounded: %0d %0d %h", reg_width, reg_height, reg_raw_base);
      errors = errors + 1;
    end
    run_request(1'b1, REG_WIDTH, 32'd1000);
    if (reg_width != 11'd992) begin
      $display("ERROR width 1000 gave %0d", reg_width);
      errors = errors + 1;
    end

    // Sticky status, write one to clear, reference flag and frame count
    for (int index = 0; index < 4; index++) begin
      pulse_status(index);
    end
    st_ref_valid = 1'b1;
    run_request(1'b0, REG_STATUS, 32'd0);
    run_request(1'b1, REG_STATUS, 32'h0000_0105);
    run_request(1'b0, REG_STATUS, 32'd0);
    if (cfg_rdata != 32'h0000_010A) begin
      $display("ERROR status after clearing bits 0 and 2 reads %h", cfg_rdata);
      errors = errors + 1;
    end
    count_frames(5);
    run_request(1'b0, REG_FRAME_COUNT, 32'd0);
    if (cfg_rdata != 32'd5) begin
      $display("ERROR frame count %0d after 5 frames", cfg_rdata);
      errors = errors + 1;
    end

    // Each reset alone at a random offset from a request
    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      int kind;
      real reset_at;
      real reset_width;
      real request_at;
      kind = scenario % 3;
      scenario_kind = kind;
      hold_across_port_reset = (kind == 1) && ($urandom_range(0, 1) == 1);
      reset_width = real'($urandom_range(1000, 400000)) / 1000.0;
      if ($urandom_range(0, 3) == 0) begin
        // Request in the first cycles after the reset ends
        reset_at = 0.0;
        request_at = reset_width + real'($urandom_range(0, 60000)) / 1000.0;
      end else begin
        reset_at = real'($urandom_range(0, 1200000)) / 1000.0;
        request_at = 300.0;
      end
      fork
        begin
          if (kind != 2) begin
            #(reset_at);
            pulse_reset(kind == 0, reset_width);
          end
        end
        begin
          #(request_at);
          random_request();
        end
      join
      if (kind == 0) begin
        core_cases = core_cases + 1;
      end else if (kind == 1) begin
        port_cases = port_cases + 1;
      end else begin
        quiet_cases = quiet_cases + 1;
      end
      hold_across_port_reset = 1'b0;
      #($urandom_range(0, 2000));
      if (scenario % 50 == 49) begin
        read_all();
      end
    end
    read_all();

    $display("requests %0d, accesses %0d, abandoned %0d, repeated after a reset %0d",
             total_requests, total_accesses, abandoned_requests, repeated_accesses);
    $display("scenarios: core reset %0d, port reset %0d, no reset %0d", core_cases, port_cases, quiet_cases);
    if (errors != 0) begin
      $display("last failing scenario kind %0d", scenario_kind);
      $display("FAIL tb_cfg_port: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_cfg_port");
    $finish;
  end

endmodule
