module lda_top
  import lda_pkg::*;
(
  input  logic                 clk,
  input  logic                 aclk,
  input  logic                 rst_n,
  input  logic                 aresetn,

  // digests
  input  logic                 ig0_valid,
  input  logic [FLOW_BITS-1:0] ig0_flow,
  input  logic [TIME_BITS-1:0] ig0_time,
  input  logic [TAG_BITS-1:0]  ig0_epoch,
  input  logic                 ig1_valid,
  input  logic [FLOW_BITS-1:0] ig1_flow,
  input  logic [TIME_BITS-1:0] ig1_time,
  input  logic [TAG_BITS-1:0]  ig1_epoch,
  input  logic                 ig2_valid,
  input  logic [FLOW_BITS-1:0] ig2_flow,
  input  logic [TIME_BITS-1:0] ig2_time,
  input  logic [TAG_BITS-1:0]  ig2_epoch,
  input  logic                 ig3_valid,
  input  logic [FLOW_BITS-1:0] ig3_flow,
  input  logic [TIME_BITS-1:0] ig3_time,
  input  logic [TAG_BITS-1:0]  ig3_epoch,
  input  logic                 eg0_valid,
  input  logic [FLOW_BITS-1:0] eg0_flow,
  input  logic [TIME_BITS-1:0] eg0_time,
  input  logic [TAG_BITS-1:0]  eg0_epoch,
  input  logic                 eg1_valid,
  input  logic [FLOW_BITS-1:0] eg1_flow,
  input  logic [TIME_BITS-1:0] eg1_time,
  input  logic [TAG_BITS-1:0]  eg1_epoch,
  input  logic                 eg2_valid,
  input  logic [FLOW_BITS-1:0] eg2_flow,
  input  logic [TIME_BITS-1:0] eg2_time,
  input  logic [TAG_BITS-1:0]  eg2_epoch,
  input  logic                 eg3_valid,
  input  logic [FLOW_BITS-1:0] eg3_flow,
  input  logic [TIME_BITS-1:0] eg3_time,
  input  logic [TAG_BITS-1:0]  eg3_epoch,

  // epoch and time of day
  output logic [TAG_BITS-1:0]  epoch_out,
  input  logic [TIME_BITS-1:0] tod_ns,

  // record stream
  output logic [63:0]          m_axis_tdata,
  output logic                 m_axis_tvalid,
  output logic                 m_axis_tlast,
  input  logic                 m_axis_tready,

  // register port
  input  logic [11:0]          s_axil_awaddr,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [11:0]          s_axil_araddr,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,

  // test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // reset synchronizers
  logic core_rst_sync_first_n;
  logic core_rst_n;
  logic register_rst_n;

  // rst_n is synchronized by a clk register and an aclk register, so the core reset changes only at aclk edges: at
  // the first aclk edge after the clk edge that first samples the change. The second register has at least one clk
  // cycle to resolve, as in a two-stage clk synchronizer, and the register port closes from that aclk edge over a
  // path of a whole aclk cycle, inside its ready outputs' 800 ps budget
  always_ff @(posedge clk) begin
    core_rst_sync_first_n <= rst_n;
  end

  always_ff @(posedge aclk) begin
    core_rst_n <= core_rst_sync_first_n;
  end

  lda_sync #(.STAGES(2)) u_aresetn_sync (
    .clk      (aclk),
    .async_in (aresetn),
    .sync_out (register_rst_n)
  );

  // pipe ports as arrays
  logic                 port_ig_valid [4];
  logic [FLOW_BITS-1:0] port_ig_flow [4];
  logic [TIME_BITS-1:0] port_ig_time [4];
  logic [TAG_BITS-1:0]  port_ig_epoch [4];
  logic                 port_eg_valid [4];
  logic [FLOW_BITS-1:0] port_eg_flow [4];
  logic [TIME_BITS-1:0] port_eg_time [4];
  logic [TAG_BITS-1:0]  port_eg_epoch [4];

  assign port_ig_valid[0] = ig0_valid;
  assign port_ig_flow[0] = ig0_flow;
  assign port_ig_time[0] = ig0_time;
  assign port_ig_epoch[0] = ig0_epoch;
  assign port_ig_valid[1] = ig1_valid;
  assign port_ig_flow[1] = ig1_flow;
  assign port_ig_time[1] = ig1_time;
  assign port_ig_epoch[1] = ig1_epoch;
  assign port_ig_valid[2] = ig2_valid;
  assign port_ig_flow[2] = ig2_flow;
  assign port_ig_time[2] = ig2_time;
  assign port_ig_epoch[2] = ig2_epoch;
  assign port_ig_valid[3] = ig3_valid;
  assign port_ig_flow[3] = ig3_flow;
  assign port_ig_time[3] = ig3_time;
  assign port_ig_epoch[3] = ig3_epoch;

  assign port_eg_valid[0] = eg0_valid;
  assign port_eg_flow[0] = eg0_flow;
  assign port_eg_time[0] = eg0_time;
  assign port_eg_epoch[0] = eg0_epoch;
  assign port_eg_valid[1] = eg1_valid;
  assign port_eg_flow[1] = eg1_flow;
  assign port_eg_time[1] = eg1_time;
  assign port_eg_epoch[1] = eg1_epoch;
  assign port_eg_valid[2] = eg2_valid;
  assign port_eg_flow[2] = eg2_flow;
  assign port_eg_time[2] = eg2_time;
  assign port_eg_epoch[2] = eg2_epoch;
  assign port_eg_valid[3] = eg3_valid;
  assign port_eg_flow[3] = eg3_flow;
  assign port_eg_time[3] = eg3_time;
  assign port_eg_epoch[3] = eg3_epoch;

  // epoch timer, bist controller and register block
  logic                     ctrl_enable;
  logic                     bist_toggle;
  logic [31:0]              epoch_ns;
  logic [31:0]              guard_ns;
  logic [TAG_BITS-1:0]      ep_tag;
  logic [TIME_BITS-1:0]     ep_base0;
  logic [TIME_BITS-1:0]     ep_base1;
  logic                     ep_run;
  logic                     ep_late_ok;
  logic                     exp_start;
  logic                     export_active;
  logic [31:0]              overrun_count;
  logic [31:0]              epoch_seq;
  logic                     bist_request;
  logic                     bist_accept;
  logic                     bist_refuse;
  logic                     bist_en;
  logic [BIST_CMD_BITS-1:0] bist_cmd;
  logic                     bist_busy;
  logic                     bist_done;
  logic                     bist_refused;
  logic [31:0]              bist_fail_lo;
  logic                     bist_fail_hi;
  logic                     buffer_fail;
  logic                     markers_taken;
  logic                     path_empty;

  // slice side, after the stations
  logic                     slice_ready [4];
  logic                     slice_exp_done [4];
  logic                     slice_exp_stall [4];
  logic                     slice_cnt_ig_ok [4];
  logic                     slice_cnt_eg_ok [4];
  logic                     slice_cnt_ig_drop [4];
  logic                     slice_cnt_eg_drop [4];
  logic [7:0]               slice_bist_fail [4];
  logic                     station_rec_valid [4];
  logic [REC_BITS-1:0]      station_rec_data [4];
  logic                     station_rec_last [4];
  logic                     rx_credit [4];
  logic [3:0]               rx_take;
  logic [3:0]               head_valid;
  logic [3:0]               head_last;
  logic [REC_BITS-1:0]      head_data [4];

  logic [3:0]               ready_bits;
  logic [3:0]               exp_done_bits;
  logic [3:0]               exp_stall_bits;
  logic [3:0]               cnt_ig_ok_bits;
  logic [3:0]               cnt_eg_ok_bits;
  logic [3:0]               cnt_ig_drop_bits;
  logic [3:0]               cnt_eg_drop_bits;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ready_bits[s] = slice_ready[s];
      exp_done_bits[s] = slice_exp_done[s];
      exp_stall_bits[s] = slice_exp_stall[s];
      cnt_ig_ok_bits[s] = slice_cnt_ig_ok[s];
      cnt_eg_ok_bits[s] = slice_cnt_eg_ok[s];
      cnt_ig_drop_bits[s] = slice_cnt_ig_drop[s];
      cnt_eg_drop_bits[s] = slice_cnt_eg_drop[s];
    end
  end

  lda_epoch_timer u_epoch_timer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tod_ns        (tod_ns),
    .enable        (ctrl_enable),
    .epoch_ns      (epoch_ns),
    .guard_ns      (guard_ns),
    .slice_ready   (ready_bits),
    .exp_done      (exp_done_bits),
    .markers_taken (markers_taken),
    .bist_request  (bist_request),
    .bist_busy     (bist_busy),
    .path_empty    (path_empty),
    .bist_accept   (bist_accept),
    .bist_refuse   (bist_refuse),
    .ep_tag        (ep_tag),
    .ep_base0      (ep_base0),
    .ep_base1      (ep_base1),
    .ep_run        (ep_run),
    .ep_late_ok    (ep_late_ok),
    .exp_start     (exp_start),
    .export_active (export_active),
    .overrun_count (overrun_count),
    .epoch_seq     (epoch_seq)
  );

  assign epoch_out = ep_tag;

  lda_bist_ctrl u_bist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start_toggle   (bist_toggle),
    .register_rst_n (register_rst_n),
    .request        (bist_request),
    .accept         (bist_accept),
    .refuse         (bist_refuse),
    .slice_ready    (ready_bits),
    .slice_fail     (slice_bist_fail),
    .buffer_fail    (buffer_fail),
    .bist_en        (bist_en),
    .bist_cmd       (bist_cmd),
    .busy           (bist_busy),
    .done           (bist_done),
    .refused        (bist_refused),
    .fail_lo        (bist_fail_lo),
    .fail_hi        (bist_fail_hi)
  );

  // counters
  logic [31:0] ig_ok [4];
  logic [31:0] eg_ok [4];
  logic [31:0] ig_drop [4];
  logic [31:0] eg_drop [4];
  logic [31:0] export_cycles [4];
  logic [5:0]  status;

  lda_counters u_counters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cnt_ig_ok     (cnt_ig_ok_bits),
    .cnt_eg_ok     (cnt_eg_ok_bits),
    .cnt_ig_drop   (cnt_ig_drop_bits),
    .cnt_eg_drop   (cnt_eg_drop_bits),
    .exp_done      (exp_done_bits),
    .exp_stall     (exp_stall_bits),
    .export_active (export_active),
    .ig_ok         (ig_ok),
    .eg_ok         (eg_ok),
    .ig_drop       (ig_drop),
    .eg_drop       (eg_drop),
    .export_cycles (export_cycles)
  );

  // status: running, busy, refused, fail, done, ready
  assign status = {ep_run, bist_busy, bist_refused, (|bist_fail_lo) || bist_fail_hi, bist_done, &ready_bits};

  lda_axil_regs u_axil_regs (
    .aclk           (aclk),
    .areset_n       (register_rst_n),
    .core_rst_n     (core_rst_n),
    .s_axil_awaddr  (s_axil_awaddr[11:2]),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr[11:2]),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .ctrl_enable    (ctrl_enable),
    .bist_toggle    (bist_toggle),
    .epoch_ns       (epoch_ns),
    .guard_ns       (guard_ns),
    .status         (status),
    .bist_fail_lo   (bist_fail_lo),
    .bist_fail_hi   (bist_fail_hi),
    .overrun_count  (overrun_count),
    .epoch_seq      (epoch_seq),
    .ig_ok          (ig_ok),
    .eg_ok          (eg_ok),
    .ig_drop        (ig_drop),
    .eg_drop        (eg_drop),
    .export_cycles  (export_cycles)
  );

  // between the stations and the slices
  logic                     north_ig_valid [4];
  logic [FLOW_BITS-1:0]     north_ig_flow [4];
  logic [TIME_BITS-1:0]     north_ig_time [4];
  logic [TAG_BITS-1:0]      north_ig_epoch [4];
  logic                     north_eg_valid [4];
  logic [FLOW_BITS-1:0]     north_eg_flow [4];
  logic [TIME_BITS-1:0]     north_eg_time [4];
  logic [TAG_BITS-1:0]      north_eg_epoch [4];
  logic                     north_rst_n [4];
  logic [TAG_BITS-1:0]      north_ep_tag [4];
  logic [TIME_BITS-1:0]     north_ep_base0 [4];
  logic [TIME_BITS-1:0]     north_ep_base1 [4];
  logic                     north_ep_run [4];
  logic                     north_ep_late_ok [4];
  logic                     north_exp_start [4];
  logic                     north_rec_credit [4];
  logic                     north_bist_en [4];
  logic [BIST_CMD_BITS-1:0] north_bist_cmd [4];
  logic                     south_rec_valid [4];
  logic [REC_BITS-1:0]      south_rec_data [4];
  logic                     south_rec_last [4];
  logic                     south_ready [4];
  logic                     south_exp_done [4];
  logic                     south_exp_stall [4];
  logic                     south_cnt_ig_ok [4];
  logic                     south_cnt_eg_ok [4];
  logic                     south_cnt_ig_drop [4];
  logic                     south_cnt_eg_drop [4];
  logic [7:0]               south_bist_fail [4];

  // one pipe per slice: south input register, spine station, receive buffer
  for (genvar p = 0; p < 4; p++) begin : g_pipe
    logic                 in_ig_valid;
    logic [FLOW_BITS-1:0] in_ig_flow;
    logic [TIME_BITS-1:0] in_ig_time;
    logic [TAG_BITS-1:0]  in_ig_epoch;
    logic                 in_eg_valid;
    logic [FLOW_BITS-1:0] in_eg_flow;
    logic [TIME_BITS-1:0] in_eg_time;
    logic [TAG_BITS-1:0]  in_eg_epoch;

    lda_digest_register u_ig_input (
      .clk       (clk),
      .test_mode (test_mode),
      .in_valid  (port_ig_valid[p]),
      .in_flow   (port_ig_flow[p]),
      .in_time   (port_ig_time[p]),
      .in_epoch  (port_ig_epoch[p]),
      .out_valid (in_ig_valid),
      .out_flow  (in_ig_flow),
      .out_time  (in_ig_time),
      .out_epoch (in_ig_epoch)
    );

    lda_digest_register u_eg_input (
      .clk       (clk),
      .test_mode (test_mode),
      .in_valid  (port_eg_valid[p]),
      .in_flow   (port_eg_flow[p]),
      .in_time   (port_eg_time[p]),
      .in_epoch  (port_eg_epoch[p]),
      .out_valid (in_eg_valid),
      .out_flow  (in_eg_flow),
      .out_time  (in_eg_time),
      .out_epoch (in_eg_epoch)
    );

    lda_spine_station u_station (
      .clk            (clk),
      .test_mode      (test_mode),
      .ig_valid_in    (in_ig_valid),
      .ig_flow_in     (in_ig_flow),
      .ig_time_in     (in_ig_time),
      .ig_epoch_in    (in_ig_epoch),
      .eg_valid_in    (in_eg_valid),
      .eg_flow_in     (in_eg_flow),
      .eg_time_in     (in_eg_time),
      .eg_epoch_in    (in_eg_epoch),
      .core_rst_n_in  (core_rst_n),
      .ep_tag_in      (ep_tag),
      .ep_base0_in    (ep_base0),
      .ep_base1_in    (ep_base1),
      .ep_run_in      (ep_run),
      .ep_late_ok_in  (ep_late_ok),
      .exp_start_in   (exp_start),
      .rec_credit_in  (rx_credit[p]),
      .bist_en_in     (bist_en),
      .bist_cmd_in    (bist_cmd),
      .ig_valid       (north_ig_valid[p]),
      .ig_flow        (north_ig_flow[p]),
      .ig_time        (north_ig_time[p]),
      .ig_epoch       (north_ig_epoch[p]),
      .eg_valid       (north_eg_valid[p]),
      .eg_flow        (north_eg_flow[p]),
      .eg_time        (north_eg_time[p]),
      .eg_epoch       (north_eg_epoch[p]),
      .slice_rst_n    (north_rst_n[p]),
      .ep_tag         (north_ep_tag[p]),
      .ep_base0       (north_ep_base0[p]),
      .ep_base1       (north_ep_base1[p]),
      .ep_run         (north_ep_run[p]),
      .ep_late_ok     (north_ep_late_ok[p]),
      .exp_start      (north_exp_start[p]),
      .rec_credit     (north_rec_credit[p]),
      .bist_en        (north_bist_en[p]),
      .bist_cmd       (north_bist_cmd[p]),
      .rec_valid_in   (south_rec_valid[p]),
      .rec_data_in    (south_rec_data[p]),
      .rec_last_in    (south_rec_last[p]),
      .ready_in       (south_ready[p]),
      .exp_done_in    (south_exp_done[p]),
      .exp_stall_in   (south_exp_stall[p]),
      .cnt_ig_ok_in   (south_cnt_ig_ok[p]),
      .cnt_eg_ok_in   (south_cnt_eg_ok[p]),
      .cnt_ig_drop_in (south_cnt_ig_drop[p]),
      .cnt_eg_drop_in (south_cnt_eg_drop[p]),
      .bist_fail_in   (south_bist_fail[p]),
      .rec_valid      (station_rec_valid[p]),
      .rec_data       (station_rec_data[p]),
      .rec_last       (station_rec_last[p]),
      .ready          (slice_ready[p]),
      .exp_done       (slice_exp_done[p]),
      .exp_stall      (slice_exp_stall[p]),
      .cnt_ig_ok      (slice_cnt_ig_ok[p]),
      .cnt_eg_ok      (slice_cnt_eg_ok[p]),
      .cnt_ig_drop    (slice_cnt_ig_drop[p]),
      .cnt_eg_drop    (slice_cnt_eg_drop[p]),
      .bist_fail      (slice_bist_fail[p])
    );

    lda_rx_buffer u_rx_buffer (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .test_mode  (test_mode),
      .rec_valid  (station_rec_valid[p]),
      .rec_data   (station_rec_data[p]),
      .rec_last   (station_rec_last[p]),
      .take       (rx_take[p]),
      .head_valid (head_valid[p]),
      .head_last  (head_last[p]),
      .head_data  (head_data[p]),
      .rec_credit (rx_credit[p])
    );
  end

  // slices
  lda_slice u_slice0 (
    .clk         (clk),
    .rst_n       (north_rst_n[0]),
    .ig_valid    (north_ig_valid[0]),
    .ig_flow     (north_ig_flow[0]),
    .ig_time     (north_ig_time[0]),
    .ig_epoch    (north_ig_epoch[0]),
    .eg_valid    (north_eg_valid[0]),
    .eg_flow     (north_eg_flow[0]),
    .eg_time     (north_eg_time[0]),
    .eg_epoch    (north_eg_epoch[0]),
    .ep_tag      (north_ep_tag[0]),
    .ep_base0    (north_ep_base0[0]),
    .ep_base1    (north_ep_base1[0]),
    .ep_run      (north_ep_run[0]),
    .ep_late_ok  (north_ep_late_ok[0]),
    .exp_start   (north_exp_start[0]),
    .rec_valid   (south_rec_valid[0]),
    .rec_data    (south_rec_data[0]),
    .rec_last    (south_rec_last[0]),
    .rec_credit  (north_rec_credit[0]),
    .ready       (south_ready[0]),
    .exp_done    (south_exp_done[0]),
    .exp_stall   (south_exp_stall[0]),
    .cnt_ig_ok   (south_cnt_ig_ok[0]),
    .cnt_eg_ok   (south_cnt_eg_ok[0]),
    .cnt_ig_drop (south_cnt_ig_drop[0]),
    .cnt_eg_drop (south_cnt_eg_drop[0]),
    .bist_en     (north_bist_en[0]),
    .bist_cmd    (north_bist_cmd[0]),
    .bist_fail   (south_bist_fail[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS * 0 +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS * 0 +: SLICE_SCAN_CHAINS])
  );

  lda_slice u_slice1 (
    .clk         (clk),
    .rst_n       (north_rst_n[1]),
    .ig_valid    (north_ig_valid[1]),
    .ig_flow     (north_ig_flow[1]),
    .ig_time     (north_ig_time[1]),
    .ig_epoch    (north_ig_epoch[1]),
    .eg_valid    (north_eg_valid[1]),
    .eg_flow     (north_eg_flow[1]),
    .eg_time     (north_eg_time[1]),
    .eg_epoch    (north_eg_epoch[1]),
    .ep_tag      (north_ep_tag[1]),
    .ep_base0    (north_ep_base0[1]),
    .ep_base1    (north_ep_base1[1]),
    .ep_run      (north_ep_run[1]),
    .ep_late_ok  (north_ep_late_ok[1]),
    .exp_start   (north_exp_start[1]),
    .rec_valid   (south_rec_valid[1]),
    .rec_data    (south_rec_data[1]),
    .rec_last    (south_rec_last[1]),
    .rec_credit  (north_rec_credit[1]),
    .ready       (south_ready[1]),
    .exp_done    (south_exp_done[1]),
    .exp_stall   (south_exp_stall[1]),
    .cnt_ig_ok   (south_cnt_ig_ok[1]),
    .cnt_eg_ok   (south_cnt_eg_ok[1]),
    .cnt_ig_drop (south_cnt_ig_drop[1]),
    .cnt_eg_drop (south_cnt_eg_drop[1]),
    .bist_en     (north_bist_en[1]),
    .bist_cmd    (north_bist_cmd[1]),
    .bist_fail   (south_bist_fail[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS * 1 +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS * 1 +: SLICE_SCAN_CHAINS])
  );

  lda_slice u_slice2 (
    .clk         (clk),
    .rst_n       (north_rst_n[2]),
    .ig_valid    (north_ig_valid[2]),
    .ig_flow     (north_ig_flow[2]),
    .ig_time     (north_ig_time[2]),
    .ig_epoch    (north_ig_epoch[2]),
    .eg_valid    (north_eg_valid[2]),
    .eg_flow     (north_eg_flow[2]),
    .eg_time     (north_eg_time[2]),
    .eg_epoch    (north_eg_epoch[2]),
    .ep_tag      (north_ep_tag[2]),
    .ep_base0    (north_ep_base0[2]),
    .ep_base1    (north_ep_base1[2]),
    .ep_run      (north_ep_run[2]),
    .ep_late_ok  (north_ep_late_ok[2]),
    .exp_start   (north_exp_start[2]),
    .rec_valid   (south_rec_valid[2]),
    .rec_data    (south_rec_data[2]),
    .rec_last    (south_rec_last[2]),
    .rec_credit  (north_rec_credit[2]),
    .ready       (south_ready[2]),
    .exp_done    (south_exp_done[2]),
    .exp_stall   (south_exp_stall[2]),
    .cnt_ig_ok   (south_cnt_ig_ok[2]),
    .cnt_eg_ok   (south_cnt_eg_ok[2]),
    .cnt_ig_drop (south_cnt_ig_drop[2]),
    .cnt_eg_drop (south_cnt_eg_drop[2]),
    .bist_en     (north_bist_en[2]),
    .bist_cmd    (north_bist_cmd[2]),
    .bist_fail   (south_bist_fail[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS * 2 +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS * 2 +: SLICE_SCAN_CHAINS])
  );

  lda_slice u_slice3 (
    .clk         (clk),
    .rst_n       (north_rst_n[3]),
    .ig_valid    (north_ig_valid[3]),
    .ig_flow     (north_ig_flow[3]),
    .ig_time     (north_ig_time[3]),
    .ig_epoch    (north_ig_epoch[3]),
    .eg_valid    (north_eg_valid[3]),
    .eg_flow     (north_eg_flow[3]),
    .eg_time     (north_eg_time[3]),
    .eg_epoch    (north_eg_epoch[3]),
    .ep_tag      (north_ep_tag[3]),
    .ep_base0    (north_ep_base0[3]),
    .ep_base1    (north_ep_base1[3]),
    .ep_run      (north_ep_run[3]),
    .ep_late_ok  (north_ep_late_ok[3]),
    .exp_start   (north_exp_start[3]),
    .rec_valid   (south_rec_valid[3]),
    .rec_data    (south_rec_data[3]),
    .rec_last    (south_rec_last[3]),
    .rec_credit  (north_rec_credit[3]),
    .ready       (south_ready[3]),
    .exp_done    (south_exp_done[3]),
    .exp_stall   (south_exp_stall[3]),
    .cnt_ig_ok   (south_cnt_ig_ok[3]),
    .cnt_eg_ok   (south_cnt_eg_ok[3]),
    .cnt_ig_drop (south_cnt_ig_drop[3]),
    .cnt_eg_drop (south_cnt_eg_drop[3]),
    .bist_en     (north_bist_en[3]),
    .bist_cmd    (north_bist_cmd[3]),
    .bist_fail   (south_bist_fail[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS * 3 +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS * 3 +: SLICE_SCAN_CHAINS])
  );

  // record path: arbiter, divider, dma buffer, stream output register
  logic                arbiter_valid;
  logic                arbiter_trailer;
  logic [1:0]          arbiter_slice;
  logic [REC_BITS-1:0] arbiter_data;
  logic                arbiter_empty;
  logic                divider_valid;
  logic                divider_trailer;
  logic [63:0]         divider_beat;
  logic                fifo_pop;
  logic                trailer_written;
  logic                land_valid;
  logic                land_last;
  logic [63:0]         land_data;
  logic [1:0]          out_occupancy;
  logic                land_taken;

  lda_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .head_valid      (head_valid),
    .head_last       (head_last),
    .head_data       (head_data),
    .take            (rx_take),
    .fifo_pop        (fifo_pop),
    .trailer_written (trailer_written),
    .out_valid       (arbiter_valid),
    .out_trailer     (arbiter_trailer),
    .out_slice       (arbiter_slice),
    .out_data        (arbiter_data),
    .markers_taken   (markers_taken),
    .path_empty      (arbiter_empty)
  );

  lda_divider u_divider (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (arbiter_valid),
    .in_trailer  (arbiter_trailer),
    .in_slice    (arbiter_slice),
    .in_data     (arbiter_data),
    .out_valid   (divider_valid),
    .out_trailer (divider_trailer),
    .out_beat    (divider_beat)
  );

  lda_dma_buffer u_dma_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .wr_valid        (divider_valid),
    .wr_trailer      (divider_trailer),
    .wr_beat         (divider_beat),
    .trailer_written (trailer_written),
    .out_occupancy   (out_occupancy),
    .land_taken      (land_taken),
    .fifo_pop        (fifo_pop),
    .land_valid      (land_valid),
    .land_last       (land_last),
    .land_data       (land_data),
    .bist_en         (bist_en),
    .bist_cmd        (bist_cmd),
    .bist_clear      (bist_accept),
    .bist_fail       (buffer_fail)
  );

  lda_stream_out u_stream_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .land_valid    (land_valid),
    .land_last     (land_last),
    .land_data     (land_data),
    .occupancy     (out_occupancy),
    .land_taken    (land_taken),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // bist needs every buffer between the slices and the stream port empty
  assign path_empty = arbiter_empty && (head_valid == 4'h0) && !land_valid && (out_occupancy == 2'd0);

  // the top's own chains are stitched at synthesis, and registers are word aligned
  logic unused_inputs;

  assign unused_inputs = ^{scan_in[TOP_SCAN_CHAINS-1:0], s_axil_awaddr[1:0], s_axil_araddr[1:0]};
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
