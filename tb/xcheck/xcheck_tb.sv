`timescale 1ns/1ps

module xcheck_tb;

  localparam int CYCLES = 1200;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int REGISTER_RESET_CYCLES = 8;
  localparam int TOD_STEP = 8;
  localparam int MESSAGES = 30;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_EPOCH_NS = 12'h004;
  localparam logic [11:0] REG_GUARD_NS = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IG_OK0 = 12'h100;
  localparam logic [11:0] REG_UNMAPPED = 12'h0F0;

  // clocks: every other rising edge of clk is a rising edge of aclk
  logic clk;
  logic aclk;

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #0.4445 clk = 1'b1;
      aclk = !aclk;
      #0.4445 clk = 1'b0;
    end
  end

  logic rst_n;
  logic aresetn;

  // digest ports, 0 to 3 ingress and 4 to 7 egress
  logic        port_valid [8];
  logic [15:0] port_flow [8];
  logic [31:0] port_time [8];
  logic [1:0]  port_tag [8];
  logic [31:0] tod_ns;
  wire  [1:0]  epoch_out;

  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready;

  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready;

  logic                            scan_en;
  logic                            test_mode;
  logic [lda_pkg::SCAN_CHAINS-1:0] scan_in;
  wire  [lda_pkg::SCAN_CHAINS-1:0] scan_out;

  lda_top dut (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .ig0_valid      (port_valid[0]),
    .ig0_flow       (port_flow[0]),
    .ig0_time       (port_time[0]),
    .ig0_epoch      (port_tag[0]),
    .ig1_valid      (port_valid[1]),
    .ig1_flow       (port_flow[1]),
    .ig1_time       (port_time[1]),
    .ig1_epoch      (port_tag[1]),
    .ig2_valid      (port_valid[2]),
    .ig2_flow       (port_flow[2]),
    .ig2_time       (port_time[2]),
    .ig2_epoch      (port_tag[2]),
    .ig3_valid      (port_valid[3]),
    .ig3_flow       (port_flow[3]),
    .ig3_time       (port_time[3]),
    .ig3_epoch      (port_tag[3]),
    .eg0_valid      (port_valid[4]),
    .eg0_flow       (port_flow[4]),
    .eg0_time       (port_time[4]),
    .eg0_epoch      (port_tag[4]),
    .eg1_valid      (port_valid[5]),
    .eg1_flow       (port_flow[5]),
    .eg1_time       (port_time[5]),
    .eg1_epoch      (port_tag[5]),
    .eg2_valid      (port_valid[6]),
    .eg2_flow       (port_flow[6]),
    .eg2_time       (port_time[6]),
    .eg2_epoch      (port_tag[6]),
    .eg3_valid      (port_valid[7]),
    .eg3_flow       (port_flow[7]),
    .eg3_time       (port_time[7]),
    .eg3_epoch      (port_tag[7]),
    .epoch_out      (epoch_out),
    .tod_ns         (tod_ns),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // cycle count, and a fixed pseudo-random sequence for the stimulus
  int          cycle;
  logic [31:0] lfsr;

  function automatic logic [31:0] step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // reset at its minimum length; +omit_reset=NAME leaves that reset out
  string omitted;
  bit    core_released;

  initial begin
    omitted = "";
    void'($value$plusargs("omit_reset=%s", omitted));
    cycle = 0;
    lfsr = 32'h1D872B41;
    core_released = 1'b0;
    rst_n = (omitted == "rst_n");
    aresetn = (omitted == "aresetn");
    tod_ns = 32'd5000;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    m_axis_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    for (int p = 0; p < 8; p++) begin
      port_valid[p] = 1'b0;
      port_flow[p] = '0;
      port_time[p] = '0;
      port_tag[p] = '0;
    end
    if (omitted != "") begin
      $display("four-state: %s is left out", omitted);
    end
  end

  // cycle counts the rising edges of clk, and each reset rises at the falling edge that ends its minimum length
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    tod_ns <= tod_ns + TOD_STEP;
    lfsr <= step(lfsr);
    if (cycle == 2 * REGISTER_RESET_CYCLES) begin
      aresetn <= 1'b1;
    end
    if (cycle == CORE_RESET_CYCLES) begin
      rst_n <= 1'b1;
      core_released <= 1'b1;
    end
  end

  // digests of a few flows in the open epoch, egress stamped 40 ns after ingress
  bit traffic_on;
  int digests;
  logic [15:0] flow_of_cycle;

  always @(negedge clk) begin
    flow_of_cycle = 16'(lfsr[3:0] * 16'h1357);
    for (int p = 0; p < 8; p++) begin
      port_valid[p] <= 1'b0;
    end
    if (core_released && epoch_out != 2'd0 && traffic_on) begin
      for (int p = 0; p < 4; p++) begin
        if (lfsr[p + 4]) begin
          port_valid[p] <= 1'b1;
          port_flow[p] <= flow_of_cycle + 16'(p);
          port_time[p] <= tod_ns;
          port_tag[p] <= epoch_out;
          digests++;
        end
        if (lfsr[p + 8]) begin
          port_valid[p + 4] <= 1'b1;
          port_flow[p + 4] <= flow_of_cycle + 16'(p);
          port_time[p + 4] <= tod_ns + 32'd40;
          port_tag[p + 4] <= epoch_out;
          digests++;
        end
      end
    end
    m_axis_tready <= (lfsr[15:13] != 3'd0);
  end

  int register_failures;
  int reads;

  // register port, driven after the falling edge of clk and sampled at the rising edge of aclk
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    bit b_done;
    int waited;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    waited = 0;
    while (!b_done && waited < 200) begin
      @(negedge clk);
      s_axil_awaddr = address;
      s_axil_awvalid = !aw_done;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = !w_done;
      s_axil_bready = aw_done && w_done;
      @(posedge aclk);
      aw_done |= s_axil_awvalid && s_axil_awready;
      w_done |= s_axil_wvalid && s_axil_wready;
      b_done = s_axil_bready && s_axil_bvalid;
      waited++;
    end
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    if (!b_done) begin
      $display("four-state: FAIL AXI4-Lite write of 0x%03h was not answered", address);
      register_failures++;
    end
  endtask

  task automatic axil_read(input logic [11:0] address);
    bit ar_done;
    bit r_done;
    int waited;
    ar_done = 1'b0;
    r_done = 1'b0;
    waited = 0;
    while (!r_done && waited < 200) begin
      @(negedge clk);
      s_axil_araddr = address;
      s_axil_arvalid = !ar_done;
      s_axil_rready = ar_done;
      @(posedge aclk);
      ar_done |= s_axil_arvalid && s_axil_arready;
      r_done = s_axil_rready && s_axil_rvalid;
      waited++;
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    if (!r_done) begin
      $display("four-state: FAIL AXI4-Lite read of 0x%03h was not answered", address);
      register_failures++;
    end
    reads++;
  endtask

  initial begin
    traffic_on = 1'b0;
    register_failures = 0;
    reads = 0;
    wait (cycle == CORE_RESET_CYCLES + 8);
    axil_write(REG_GUARD_NS, 32'd400);
    axil_write(REG_EPOCH_NS, 32'd2400);
    axil_write(REG_CTRL, 32'd1);
    axil_read(REG_STATUS);
    wait (epoch_out != 2'd0 || cycle > CYCLES / 2);
    traffic_on = 1'b1;
    repeat (160) @(negedge clk);
    traffic_on = 1'b0;
    axil_read(REG_IG_OK0);
    axil_read(REG_UNMAPPED);
    while (cycle < CYCLES - 40) begin
      axil_read(REG_STATUS);
      repeat (60) @(negedge clk);
    end
  end

  // every control output must be 0 or 1 at every rising edge of clk from the end of the resets, and data wherever its
  // valid is high
  int unknown_count;
  int check_cycle;
  int checked_cycles;
  int beats;
  int trailers;
  int slice_records;

  task automatic unknown(input string name);
    if (unknown_count < MESSAGES) begin
      $display("four-state: %s unknown at cycle %0d", name, check_cycle);
    end
    unknown_count++;
  endtask

  `define XCHECK(NAME, SIGNAL) if ($isunknown(SIGNAL)) unknown(NAME);
  `define XCHECK_SLICE(S) \
    `XCHECK(`"u_slice``S.rec_valid`", dut.u_slice``S.rec_valid) \
    `XCHECK(`"u_slice``S.rec_last`", dut.u_slice``S.rec_last) \
    `XCHECK(`"u_slice``S.ready`", dut.u_slice``S.ready) \
    `XCHECK(`"u_slice``S.exp_done`", dut.u_slice``S.exp_done) \
    `XCHECK(`"u_slice``S.exp_stall`", dut.u_slice``S.exp_stall) \
    `XCHECK(`"u_slice``S.cnt_ig_ok`", dut.u_slice``S.cnt_ig_ok) \
    `XCHECK(`"u_slice``S.cnt_eg_ok`", dut.u_slice``S.cnt_eg_ok) \
    `XCHECK(`"u_slice``S.cnt_ig_drop`", dut.u_slice``S.cnt_ig_drop) \
    `XCHECK(`"u_slice``S.cnt_eg_drop`", dut.u_slice``S.cnt_eg_drop) \
    `XCHECK(`"u_slice``S.bist_fail`", dut.u_slice``S.bist_fail) \
    if (dut.u_slice``S.rec_valid === 1'b1) begin \
      `XCHECK(`"u_slice``S.rec_data`", dut.u_slice``S.rec_data) \
      slice_records++; \
    end

  initial begin
    unknown_count = 0;
    checked_cycles = 0;
    beats = 0;
    trailers = 0;
    slice_records = 0;
    digests = 0;
    for (int edge_index = 1; edge_index <= CYCLES; edge_index++) begin
      @(posedge clk);
      check_cycle = edge_index;
      if (edge_index <= 2 * REGISTER_RESET_CYCLES) begin
        continue;
      end
      `XCHECK("s_axil_awready", s_axil_awready)
      `XCHECK("s_axil_wready", s_axil_wready)
      `XCHECK("s_axil_bvalid", s_axil_bvalid)
      `XCHECK("s_axil_bresp", s_axil_bresp)
      `XCHECK("s_axil_arready", s_axil_arready)
      `XCHECK("s_axil_rvalid", s_axil_rvalid)
      `XCHECK("s_axil_rresp", s_axil_rresp)
      if (s_axil_rvalid === 1'b1) begin
        `XCHECK("s_axil_rdata", s_axil_rdata)
      end
      if (edge_index <= CORE_RESET_CYCLES) begin
        continue;
      end
      `XCHECK("epoch_out", epoch_out)
      `XCHECK("m_axis_tvalid", m_axis_tvalid)
      `XCHECK("m_axis_tlast", m_axis_tlast)
      if (m_axis_tvalid === 1'b1) begin
        `XCHECK("m_axis_tdata", m_axis_tdata)
        if (m_axis_tready) begin
          beats++;
          trailers += (m_axis_tlast === 1'b1);
        end
      end
      `XCHECK_SLICE(0)
      `XCHECK_SLICE(1)
      `XCHECK_SLICE(2)
      `XCHECK_SLICE(3)
      checked_cycles++;
    end

    $display("four-state: resets of %0d clk and %0d aclk cycles; %0d cycles checked from cycle %0d, %s %0d",
             CORE_RESET_CYCLES, REGISTER_RESET_CYCLES, checked_cycles, CORE_RESET_CYCLES + 1,
             "the register port from cycle", 2 * REGISTER_RESET_CYCLES + 1);
    $display("four-state: %0d digests sent, %0d slice records, %0d stream beats, %0d trailers, %0d register reads",
             digests, slice_records, beats, trailers, reads);
    $display("FIGURE four_state_unknown %0d", unknown_count);
    if (unknown_count == 0 && register_failures == 0 && beats > 0 && trailers > 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      if (beats == 0 || trailers == 0) begin
        $display("four-state: FAIL no record or trailer reached m_axis");
      end
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
