module lda_tb;
  import lda_tb_pkg::*;

  localparam int CASE_WORDS = 65536;
  localparam int MAX_MESSAGES = 400;

  // model cases written by model/gen_cases.py
  localparam int CASE_COUNT = 6;
  localparam string CASE_NAMES [CASE_COUNT] = '{
    "hazards", "collisions", "loss", "rebase", "epochs", "mixed"
  };

  // clocks
  logic clk;
  logic aclk;
  real period_ns;
  real high_ns;
  real low_ns;
  longint edge_count;

  // resets
  logic rst_n;
  logic aresetn;

  // digest ports, 0 to 3 ingress and 4 to 7 egress
  logic        port_valid [8];
  logic [15:0] port_flow [8];
  logic [31:0] port_stamp [8];
  logic [1:0]  port_tag [8];
  logic [31:0] tod_ns;
  logic [1:0]  epoch_out;

  // record stream
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;

  // register port
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;

  logic [lda_pkg::SCAN_CHAINS-1:0] scan_out;

  lda_top dut (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .ig0_valid      (port_valid[0]),
    .ig0_flow       (port_flow[0]),
    .ig0_time       (port_stamp[0]),
    .ig0_epoch      (port_tag[0]),
    .ig1_valid      (port_valid[1]),
    .ig1_flow       (port_flow[1]),
    .ig1_time       (port_stamp[1]),
    .ig1_epoch      (port_tag[1]),
    .ig2_valid      (port_valid[2]),
    .ig2_flow       (port_flow[2]),
    .ig2_time       (port_stamp[2]),
    .ig2_epoch      (port_tag[2]),
    .ig3_valid      (port_valid[3]),
    .ig3_flow       (port_flow[3]),
    .ig3_time       (port_stamp[3]),
    .ig3_epoch      (port_tag[3]),
    .eg0_valid      (port_valid[4]),
    .eg0_flow       (port_flow[4]),
    .eg0_time       (port_stamp[4]),
    .eg0_epoch      (port_tag[4]),
    .eg1_valid      (port_valid[5]),
    .eg1_flow       (port_flow[5]),
    .eg1_time       (port_stamp[5]),
    .eg1_epoch      (port_tag[5]),
    .eg2_valid      (port_valid[6]),
    .eg2_flow       (port_flow[6]),
    .eg2_time       (port_stamp[6]),
    .eg2_epoch      (port_tag[6]),
    .eg3_valid      (port_valid[7]),
    .eg3_flow       (port_flow[7]),
    .eg3_time       (port_stamp[7]),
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // clock generation
  // aclk rises on even clk edges, so the monitor knows an aclk edge from the edge number alone
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    edge_count = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns * 1.0ns);
      edge_count = edge_count + 1;
      clk = 1'b1;
      aclk = (edge_count % 2 == 0);
      #(high_ns * 1.0ns);
      clk = 1'b0;
    end
  end

  // pseudo-random numbers, independent of the simulator's seed
  int unsigned random_state;

  function automatic int unsigned rnd();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  // error reporting
  int errors;
  string test_name;
  bit trace;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_MESSAGES) begin
      $display("BENCH FAIL [%s] edge %0d: %s", test_name, edge_count, text);
    end
  endfunction

  function automatic void note(string text);
    $display("[%s] edge %0d: %s", test_name, edge_count, text);
  endfunction

  // reference model state, updated by the monitor at every clk edge

  // reset synchronizers as the reset table states them
  bit core_sync1;
  bit core_active;
  bit core_history [3];
  bit rst_n_seen;
  longint core_start_edge;
  longint core_release_edge;
  bit stream_ignore;
  logic [31:0] tod_at_release;
  logic [31:0] guard_at_release;
  bit first_open_pending;
  bit areset_sync1;
  bit areset_sync2;
  bit areset_active;
  longint areset_start_edge;
  longint areset_release_edge;
  bit monitor_armed;

  // register block contents
  logic        reg_enable;
  logic [31:0] reg_epoch_ns;
  logic [31:0] reg_guard_ns;
  logic        enable_history [2];
  logic [31:0] epoch_history [2];
  logic [31:0] guard_history [2];
  longint      enable_clear_edge;

  // epoch timer
  logic [1:0]  tag_last;
  logic [31:0] tod_last;
  logic [31:0] tod_last2;
  logic [31:0] tod_last3;
  bit          running;
  int          seq_open;
  int          epochs_opened;
  logic [31:0] start_open;
  logic [31:0] epoch_len_open;
  logic [31:0] guard_len_open;
  bit          guard_on;
  logic [1:0]  retired_tag;
  int          retired_seq;
  logic [31:0] retired_start;
  logic [31:0] retired_guard;
  logic [31:0] base [2];
  int          overruns;
  bit          late_switch_allowed;
  bit          switch_decided;
  bit          guard_extended;
  bit          extension_certain;
  int          marker_seqs [$];
  longint      open_edge_of [$];
  logic [31:0] start_of [$];
  logic [1:0]  tag_of [$];
  logic [31:0] guard_of [$];

  // digests of the last edge
  bit          sampled_judge;
  logic [31:0] sampled_tod;
  logic        sampled_valid [8];
  logic [15:0] sampled_flow [8];
  logic [31:0] sampled_stamp [8];
  logic [1:0]  sampled_tag [8];

  // buckets by slice, side, row, parity and index
  logic [63:0] buckets [4][2][2][2][128];
  longint      count_ok [4][2];
  longint      count_drop [4][2];

  // expected stream
  expected_t expected_records [4][$];
  expected_t expected_trailers [$];
  expected_t cross_records [4][$];
  expected_t cross_trailers [$];
  bit        model_mode;
  int        exports_made;
  int        export_records [$];
  int        trailers_seen;
  int        records_seen;
  int        no_loss_seqs [$];
  int        watch_seq;
  int        watch_left;
  bit        watch_started;

  // register port monitor
  logic [11:0] aw_pending [$];
  logic [35:0] w_pending [$];
  logic [1:0]  b_expected [$];
  read_expectation_t r_expected [$];

  // address bits 1:0 are ignored
  function automatic bit reg_mapped(logic [11:0] address);
    address[1:0] = 2'b00;
    if (address <= REG_EPOCH_SEQ) begin
      return 1'b1;
    end
    if (address >= REG_SLICE_BASE && address < REG_SLICE_BASE + 12'h080 && address[4:0] <= REG_EXPORT_CYCLES) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        value[8*b +: 8] = data[8*b +: 8];
      end
    end
    return value;
  endfunction

  function automatic void register_reset();
    reg_enable = 1'b0;
    reg_epoch_ns = EPOCH_NS_RESET;
    reg_guard_ns = GUARD_NS_RESET;
  endfunction

  function automatic void model_flush();
    for (int s = 0; s < 4; s++) begin
      for (int side = 0; side < 2; side++) begin
        count_ok[s][side] = 0;
        count_drop[s][side] = 0;
        for (int r = 0; r < 2; r++) begin
          for (int p = 0; p < 2; p++) begin
            for (int i = 0; i < 128; i++) begin
              buckets[s][side][r][p][i] = '0;
            end
          end
        end
      end
      expected_records[s].delete();
      cross_records[s].delete();
    end
    expected_trailers.delete();
    cross_trailers.delete();
    running = 1'b0;
    guard_on = 1'b0;
    switch_decided = 1'b0;
    guard_extended = 1'b0;
    marker_seqs.delete();
    epochs_opened = 0;
    overruns = 0;
    tag_last = 2'd0;
    open_edge_of.delete();
    start_of.delete();
    tag_of.delete();
    guard_of.delete();
    export_records.delete();
    no_loss_seqs.delete();
    watch_seq = -1;
  endfunction

  function automatic void open_epoch(longint e, logic [1:0] tag, logic [31:0] start);
    seq_open = epochs_opened;
    epochs_opened++;
    running = 1'b1;
    start_open = start;
    epoch_len_open = epoch_history[0];
    guard_len_open = guard_history[0];
    base[tag[0]] = start;
    open_edge_of.push_back(e);
    start_of.push_back(start);
    tag_of.push_back(tag);
    guard_of.push_back(guard_history[0]);
  endfunction

  function automatic void make_export(int seq, bit parity);
    int total;
    logic [63:0] beat;
    total = 0;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 128; i++) begin
        for (int r = 0; r < 2; r++) begin
          if (trace && buckets[s][0][r][parity][i] != 0) begin
            note($sformatf("epoch %0d slice %0d row %0d bucket %0d: ingress %h egress %h", seq, s, r, i,
                           buckets[s][0][r][parity][i], buckets[s][1][r][parity][i]));
          end
          if (bucket_pair(buckets[s][0][r][parity][i], buckets[s][1][r][parity][i], 2'(s), beat)) begin
            if (model_mode) begin
              cross_records[s].push_back({32'(seq), beat});
            end else begin
              expected_records[s].push_back({32'(seq), beat});
            end
            total++;
          end
          buckets[s][0][r][parity][i] = '0;
          buckets[s][1][r][parity][i] = '0;
        end
      end
    end
    if (model_mode) begin
      cross_trailers.push_back({32'(seq), 32'(seq), 32'(total)});
    end else begin
      expected_trailers.push_back({32'(seq), 32'(seq), 32'(total)});
    end
    export_records.push_back(total);
    marker_seqs.push_back(seq);
    exports_made++;
  endfunction

  // the guard ends at once where the ports show that the timer has moved on
  function automatic void end_guard();
    guard_on = 1'b0;
    guard_extended = 1'b0;
    make_export(retired_seq, retired_tag[0]);
  endfunction

  // epoch_out against the timer rules, looked at after edge e so that e is the edge at which it changed
  function automatic void timer_edge(longint e);
    logic [1:0] tag_now;
    logic [31:0] elapsed;
    logic [31:0] start;
    bit timeout;
    tag_now = epoch_out;
    if (e == core_release_edge && tag_now != 0) begin
      fail($sformatf("epoch_out is %0d at release of rst_n, expected the idle tag 0", tag_now));
    end
    if (tag_now != tag_last) begin
      start = tod_last2;
      if (tag_now != tag_last + 2'd1) begin
        fail($sformatf("epoch_out jumped from %0d to %0d", tag_last, tag_now));
      end
      if (running) begin
        elapsed = tod_last2 - start_open;
        timeout = (elapsed >= epoch_len_open);
        if (guard_extended) begin
          end_guard();
        end else if (guard_on) begin
          fail($sformatf("switch from tag %0d while the guard of tag %0d still runs", tag_last, retired_tag));
          end_guard();
        end
        guard_on = 1'b1;
        retired_tag = tag_last;
        retired_seq = seq_open;
        retired_start = start;
        retired_guard = guard_len_open;
        running = 1'b0;

        // a decision taken at an earlier edge stands and counts one overrun
        if (switch_decided) begin
          overruns++;
          if (!late_switch_allowed) begin
            fail($sformatf("switch of epoch %0d is late: %0d ns elapsed for EPOCH_NS %0d, and no export was held up",
                           seq_open, elapsed, epoch_len_open));
          end
        end else if (timeout && e - enable_clear_edge < 12) begin
          fail("bench: ENABLE was cleared within 12 cycles of a timed switch");
        end else if (!timeout && enable_history[0]) begin
          fail($sformatf("epoch %0d switched early: %0d ns elapsed for EPOCH_NS %0d with ENABLE set",
                         seq_open, elapsed, epoch_len_open));
        end
        switch_decided = 1'b0;
        if (enable_history[0]) begin
          open_epoch(e, tag_now, start);
        end
      end else begin
        if (!enable_history[0] && !enable_history[1]) begin
          fail($sformatf("epoch opened with tag %0d while CTRL.ENABLE is clear", tag_now));
        end
        if (guard_extended) begin
          end_guard();
        end else if (guard_on) begin
          fail($sformatf("epoch opened with tag %0d during the guard of tag %0d", tag_now, retired_tag));
        end
        if (first_open_pending) begin
          if (tag_now != 2'd1) begin
            fail($sformatf("first epoch after rst_n opened tag %0d, expected 1", tag_now));
          end
          elapsed = start - tod_at_release;
          if (elapsed + 32'd2 < guard_at_release && elapsed + 32'd2 < guard_history[0]) begin
            fail($sformatf("first epoch after rst_n opened %0d ns after release, GUARD_NS is %0d", elapsed,
                           guard_at_release));
          end
        end
        open_epoch(e, tag_now, start);
      end
      first_open_pending = 1'b0;
    end else if (running && ((tod_last2 - start_open) >= epoch_len_open || !enable_history[0])) begin
      switch_decided = 1'b1;
    end
    tag_last = tag_now;
  endfunction

  // one digest against the acceptance rules
  function automatic void judge(int slice, int side, logic [15:0] flow, logic [31:0] stamp, logic [1:0] tag);
    bit accept;
    bit parity;
    logic [29:0] rebased;
    logic [6:0] index;
    accept = (running && tag == epoch_out) || (guard_on && tag == retired_tag);
    if (trace && tag != epoch_out && !(guard_on && tag == retired_tag)) begin
      note($sformatf("slice %0d side %0d tag %0d discarded, epoch_out %0d, running %0d", slice, side, tag, epoch_out,
                     running));
    end
    if (guard_extended && tag == retired_tag && !extension_certain) begin
      fail($sformatf("bench: digest of tag %0d sampled while its guard may be held for end markers", tag));
    end
    if (!accept) begin
      count_drop[slice][side]++;
      return;
    end
    count_ok[slice][side]++;
    parity = tag[0];
    rebased = rebase(stamp, base[parity]);
    for (int r = 0; r < 2; r++) begin
      index = bucket_index(r, flow);
      buckets[slice][side][r][parity][index] = bucket_update(buckets[slice][side][r][parity][index], flow, rebased);
    end
  endfunction

  // digests sampled at edge e, judged after it with the timer state that edge registered
  function automatic void digests_edge(longint e);
    for (int p = 0; p < 8; p++) begin
      if (sampled_valid[p]) begin
        judge(p % 4, p / 4, sampled_flow[p], sampled_stamp[p], sampled_tag[p]);
      end
    end
    // a guard that is due while the previous export's trailer has not been sent may be held for its end markers,
    // which are taken at an edge that the ports do not show. it ends here once that trailer has been seen
    if (guard_on && !guard_extended && (sampled_tod - retired_start) >= retired_guard) begin
      if (marker_seqs.size() > 0) begin
        guard_extended = 1'b1;
      end else begin
        end_guard();
      end
    end
    if (guard_extended && marker_seqs.size() == 0) begin
      end_guard();
    end
  endfunction

  function automatic bit seq_is_no_loss(int seq);
    foreach (no_loss_seqs[i]) begin
      if (no_loss_seqs[i] == seq) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void stream_edge(longint e);
    expected_t head;
    expected_t scored;
    int slice;
    if (stream_ignore || core_active || !monitor_armed) begin
      return;
    end
    if (watch_seq >= 0 && watch_started && watch_left > 0 && !(m_axis_tvalid && m_axis_tready)) begin
      fail($sformatf("lone slice stream stalled with %0d records of epoch %0d left", watch_left, watch_seq));
      watch_started = 1'b0;
    end
    if (!(m_axis_tvalid && m_axis_tready)) begin
      return;
    end
    if (trace) begin
      note($sformatf("beat %s %s", m_axis_tlast ? "trailer" : "record", m_axis_tlast ?
                     $sformatf("seq %0d count %0d", m_axis_tdata[63:32], m_axis_tdata[31:0]) : beat_text(m_axis_tdata)));
    end
    if (m_axis_tlast) begin
      if (expected_trailers.size() == 0) begin
        fail($sformatf("unexpected trailer %h", m_axis_tdata));
      end else begin
        head = expected_trailers.pop_front();
        if (m_axis_tdata != head.data) begin
          fail($sformatf("trailer: expected seq %0d count %0d, seen seq %0d count %0d", head.data[63:32],
                         head.data[31:0], m_axis_tdata[63:32], m_axis_tdata[31:0]));
        end
        for (int s = 0; s < 4; s++) begin
          while (expected_records[s].size() > 0 && expected_records[s][0].seq == head.seq) begin
            fail($sformatf("trailer of epoch %0d came before record of slice %0d: %s", head.seq, s,
                           beat_text(expected_records[s][0].data)));
            void'(expected_records[s].pop_front());
          end
        end
        if (model_mode) begin
          if (cross_trailers.size() == 0) begin
            fail("bench scoreboard made no trailer where the model case has one");
          end else begin
            scored = cross_trailers.pop_front();
            if (scored.data != head.data) begin
              fail($sformatf("bench scoreboard trailer %h differs from the model case %h", scored.data, head.data));
            end
          end
        end
      end
      foreach (marker_seqs[i]) begin
        if (marker_seqs[i] == head.seq) begin
          marker_seqs.delete(i);
          break;
        end
      end
      trailers_seen++;
      return;
    end
    slice = m_axis_tdata[1:0];
    records_seen++;
    if (expected_records[slice].size() == 0) begin
      fail($sformatf("unexpected record: %s", beat_text(m_axis_tdata)));
      return;
    end
    head = expected_records[slice].pop_front();
    if (expected_trailers.size() == 0 || expected_trailers[0].seq != head.seq) begin
      fail($sformatf("record of epoch %0d arrived before the trailer of the previous epoch", head.seq));
    end
    if (m_axis_tdata != head.data) begin
      fail($sformatf("record of slice %0d, epoch %0d: expected %s, seen %s", slice, head.seq, beat_text(head.data),
                     beat_text(m_axis_tdata)));
    end
    if (seq_is_no_loss(head.seq) && m_axis_tdata[32:18] != 0) begin
      fail($sformatf("false loss in epoch %0d: %s", head.seq, beat_text(m_axis_tdata)));
    end
    if (model_mode) begin
      if (cross_records[slice].size() == 0) begin
        fail($sformatf("bench scoreboard has no record where the model case has %s", beat_text(head.data)));
      end else begin
        scored = cross_records[slice].pop_front();
        if (scored.data != head.data || scored.seq != head.seq) begin
          fail($sformatf("bench scoreboard record %s (epoch %0d) differs from the model case %s (epoch %0d)",
                         beat_text(scored.data), scored.seq, beat_text(head.data), head.seq));
        end
      end
    end
    if (head.seq == watch_seq) begin
      watch_started = 1'b1;
      watch_left--;
    end
  endfunction

  function automatic read_expectation_t read_expectation(logic [11:0] address);
    if (!reg_mapped(address)) begin
      return {address, RESP_SLVERR, 32'hffffffff, 32'd0};
    end
    case ({address[11:2], 2'b00})
      REG_CTRL: return {address, RESP_OKAY, 32'hffffffff, 31'd0, reg_enable};
      REG_EPOCH_NS: return {address, RESP_OKAY, 32'hffffffff, reg_epoch_ns};
      REG_GUARD_NS: return {address, RESP_OKAY, 32'hffffffff, reg_guard_ns};
      default: return {address, RESP_OKAY, 32'd0, 32'd0};
    endcase
  endfunction

  function automatic void apply_write(longint e, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    if (!reg_mapped(address)) begin
      b_expected.push_back(RESP_SLVERR);
      return;
    end
    b_expected.push_back(RESP_OKAY);
    case ({address[11:2], 2'b00})
      REG_CTRL: begin
        if (strobe[0]) begin
          if (reg_enable && !data[0]) begin
            enable_clear_edge = e;
          end
          reg_enable = data[0];
        end
      end
      REG_EPOCH_NS: reg_epoch_ns = merge_bytes(reg_epoch_ns, data, strobe);
      REG_GUARD_NS: reg_guard_ns = merge_bytes(reg_guard_ns, data, strobe);
      default: ;
    endcase
  endfunction

  function automatic void axil_edge(longint e);
    read_expectation_t expectation;
    logic [11:0] address;
    logic [35:0] data;
    bit was_active;
    areset_sync2 = areset_sync1;
    areset_sync1 = aresetn;
    was_active = areset_active;
    areset_active = !areset_sync2;
    if (areset_active) begin
      if (!was_active) begin
        areset_start_edge = e;
        aw_pending.delete();
        w_pending.delete();
        b_expected.delete();
        r_expected.delete();
      end else if (e == areset_start_edge + 2) begin
        // the register block's flops take the reset at the aclk edge after it becomes active
        if (reg_enable) begin
          enable_clear_edge = e;
        end
        register_reset();
      end
      if (was_active && monitor_armed && e >= areset_start_edge + 4) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
          fail("AXI4-Lite outputs not low while aresetn is active");
        end
      end
      return;
    end
    if (was_active) begin
      areset_release_edge = e;
    end
    if (!monitor_armed) begin
      return;
    end
    // closed at every aclk edge after the one at which the core reset becomes active, up to the one at which it
    // becomes inactive
    if (core_history[1]) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready) begin
        fail($sformatf("AXI4-Lite ready output high in the core reset (active from edge %0d)", core_start_edge));
      end
    end
    if (s_axil_bvalid && s_axil_bready) begin
      if (b_expected.size() == 0) begin
        fail("write response without an accepted write");
      end else if (s_axil_bresp != b_expected[0]) begin
        fail($sformatf("write response %0d, expected %0d", s_axil_bresp, b_expected[0]));
        void'(b_expected.pop_front());
      end else begin
        void'(b_expected.pop_front());
      end
    end
    if (s_axil_rvalid && s_axil_rready) begin
      if (r_expected.size() == 0) begin
        fail("read response without an accepted read");
      end else begin
        expectation = r_expected.pop_front();
        if (s_axil_rresp != expectation.response) begin
          fail($sformatf("read of 0x%03h: response %0d, expected %0d", expectation.address, s_axil_rresp,
                         expectation.response));
        end
        if ((s_axil_rdata & expectation.mask) != (expectation.value & expectation.mask)) begin
          fail($sformatf("read of 0x%03h: data 0x%08h, expected 0x%08h", expectation.address, s_axil_rdata,
                         expectation.value));
        end
      end
    end
    if (s_axil_arvalid && s_axil_arready) begin
      r_expected.push_back(read_expectation(s_axil_araddr));
    end
    if (s_axil_awvalid && s_axil_awready) begin
      aw_pending.push_back(s_axil_awaddr);
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_pending.push_back({s_axil_wstrb, s_axil_wdata});
    end
    while (aw_pending.size() > 0 && w_pending.size() > 0) begin
      address = aw_pending.pop_front();
      data = w_pending.pop_front();
      apply_write(e, address, data[31:0], data[35:32]);
    end
  endfunction

  function automatic void core_reset_edge(longint e);
    bit was_active;
    core_history[2] = core_history[1];
    core_history[1] = core_history[0];
    core_history[0] = core_active;
    was_active = core_active;

    // rst_n is sampled at every clk edge and that sample is registered on aclk, so the core reset changes only at
    // aclk edges: at the first one after the clk edge that first samples the change
    if (e % 2 == 0) begin
      core_active = !core_sync1;
    end
    core_sync1 = rst_n;
    if (!rst_n && rst_n_seen) begin
      stream_ignore = 1'b1;
    end
    rst_n_seen = rst_n;
    if (core_active && !was_active) begin
      core_start_edge = e;
      model_flush();
    end
    if (!core_active && was_active) begin
      core_release_edge = e;
      tod_at_release = tod_ns;
      guard_at_release = reg_guard_ns;
      first_open_pending = 1'b1;
      stream_ignore = 1'b0;
      monitor_armed = 1'b1;
    end
  endfunction

  always @(posedge clk) begin : monitor
    longint e;
    e = edge_count;
    enable_history[1] = enable_history[0];
    enable_history[0] = reg_enable;
    epoch_history[1] = epoch_history[0];
    epoch_history[0] = reg_epoch_ns;
    guard_history[1] = guard_history[0];
    guard_history[0] = reg_guard_ns;
    core_reset_edge(e);
    sampled_judge = !core_active;
    sampled_tod = tod_ns;
    for (int p = 0; p < 8; p++) begin
      sampled_valid[p] = port_valid[p];
      sampled_flow[p] = port_flow[p];
      sampled_stamp[p] = port_stamp[p];
      sampled_tag[p] = port_tag[p];
    end
    if (core_active) begin
      if (monitor_armed && e >= core_start_edge + 2) begin
        if (m_axis_tvalid) begin
          fail("m_axis_tvalid high while rst_n is active");
        end
        if (epoch_out != 0) begin
          fail($sformatf("epoch_out is %0d while rst_n is active", epoch_out));
        end
      end
    end
    stream_edge(e);
    if (e % 2 == 0) begin
      axil_edge(e);
    end
    tod_last3 = tod_last2;
    tod_last2 = tod_last;
    tod_last = tod_ns;
  end

  // stimulus: digests, tod_ns and m_axis_tready, driven at the falling edge of clk

  scheduled_t schedule [8][$];
  scheduled_t egress_queue [4][$];
  logic [15:0] flow_set [4][$];
  logic [15:0] foreign_set [4][$];
  bit          used_bucket [4][2][128];
  bit          gen_on [4];
  int          gen_limit [4];
  int          gen_rate;
  int          gen_loss [4];
  int          gen_delay [4];
  int          gen_latency;
  int          gen_jitter;
  int          gen_bad_tag;
  int          gen_next_tag;
  int          gen_foreign;
  int          gen_pattern;
  int          pattern_gaps [$];
  int          pattern_position [4];
  int          pattern_wait [4];
  logic [31:0] tod_step;
  longint      tod_load_edge;
  logic [31:0] tod_load_value;
  int          tready_mode;
  int          tready_percent;
  int          tready_period;
  int          tready_low;

  // model case playback
  logic [127:0] case_words [CASE_WORDS];
  bit           model_active;
  int           case_digests;
  int           case_epochs;
  int           case_beats;
  int           case_first [$];
  int           model_scheduled;

  function automatic void push_schedule(int port, longint edge_number, logic [15:0] flow, logic [31:0] stamp,
                                        logic [1:0] tag);
    scheduled_t item;
    int position;
    item = '{edge_number: edge_number, flow: flow, stamp: stamp, tag: tag};
    position = schedule[port].size();
    while (position > 0 && schedule[port][position - 1].edge_number > edge_number) begin
      position--;
    end
    if (position > 0 && schedule[port][position - 1].edge_number == edge_number) begin
      fail($sformatf("bench: two digests scheduled on port %0d at edge %0d", port, edge_number));
      return;
    end
    schedule[port].insert(position, item);
  endfunction

  function automatic void drive_port(int port, logic [15:0] flow, logic [31:0] stamp, logic [1:0] tag);
    port_valid[port] = 1'b1;
    port_flow[port] = flow;
    port_stamp[port] = stamp;
    port_tag[port] = tag;
  endfunction

  function automatic bit schedule_due(int port, longint next);
    scheduled_t item;
    while (schedule[port].size() > 0 && schedule[port][0].edge_number < next) begin
      fail($sformatf("bench: digest for edge %0d on port %0d missed", schedule[port][0].edge_number, port));
      void'(schedule[port].pop_front());
    end
    if (schedule[port].size() > 0 && schedule[port][0].edge_number == next) begin
      item = schedule[port].pop_front();
      drive_port(port, item.flow, item.stamp, item.tag);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [15:0] pick_flow(int slice);
    int choice;
    if (gen_pattern != 0 && pattern_gaps.size() > 0 && flow_set[slice].size() > 1) begin
      if (pattern_wait[slice] <= 1) begin
        pattern_position[slice] = (pattern_position[slice] + 1) % pattern_gaps.size();
        pattern_wait[slice] = pattern_gaps[pattern_position[slice]];
        return flow_set[slice][0];
      end
      pattern_wait[slice]--;
      choice = 1 + int'(rnd() % 32'(flow_set[slice].size() - 1));
      return flow_set[slice][choice];
    end
    choice = int'(rnd() % 32'(flow_set[slice].size()));
    return flow_set[slice][choice];
  endfunction

  function automatic void generate_ingress(int slice, longint next);
    logic [15:0] flow;
    logic [31:0] stamp;
    logic [1:0] tag;
    scheduled_t item;
    if (!gen_on[slice] || flow_set[slice].size() == 0 || gen_limit[slice] == 0) begin
      return;
    end
    if (rnd() % 100 >= 32'(gen_rate)) begin
      return;
    end
    if (gen_limit[slice] > 0) begin
      gen_limit[slice]--;
    end
    flow = pick_flow(slice);
    stamp = tod_ns - ((gen_jitter > 0) ? (rnd() % 32'(gen_jitter + 1)) : 32'd0);
    tag = epoch_out;
    if (gen_bad_tag > 0 && rnd() % 100 < 32'(gen_bad_tag)) begin
      tag = tag + 2'd2;
    end else if (gen_next_tag > 0 && rnd() % 100 < 32'(gen_next_tag)) begin
      tag = tag + 2'd1;
    end
    drive_port(slice, flow, stamp, tag);
    if (rnd() % 1000 >= 32'(gen_loss[slice])) begin
      item.edge_number = next + gen_delay[slice];
      item.flow = flow;
      item.stamp = stamp + 32'(gen_delay[slice]) * tod_step + ((gen_latency > 0) ? rnd() % 32'(gen_latency + 1) : 0);
      item.tag = tag;
      egress_queue[slice].push_back(item);
    end
  endfunction

  function automatic void generate_egress(int slice, longint next);
    scheduled_t item;
    int choice;
    if (egress_queue[slice].size() > 0 && egress_queue[slice][0].edge_number <= next) begin
      item = egress_queue[slice].pop_front();
      drive_port(4 + slice, item.flow, item.stamp, item.tag);
      return;
    end
    if (gen_on[slice] && gen_foreign > 0 && foreign_set[slice].size() > 0 && rnd() % 100 < 32'(gen_foreign)) begin
      choice = int'(rnd() % 32'(foreign_set[slice].size()));
      drive_port(4 + slice, foreign_set[slice][choice], tod_ns - 32'd40, epoch_out);
    end
  endfunction

  function automatic void model_play();
    logic [127:0] word;
    int k;
    int port;
    logic [1:0] tag;
    while (model_active && model_scheduled < case_epochs && model_scheduled < open_edge_of.size()) begin
      k = model_scheduled;
      for (int i = case_first[k]; i < case_first[k + 1]; i++) begin
        word = case_words[2 + i];
        port = word[101] ? 4 + int'(word[103:102]) : int'(word[103:102]);
        tag = tag_of[k] + (word[100:99] != 0 ? 2'd2 : 2'd0);
        push_schedule(port, open_edge_of[k] + longint'(word[119:104]), word[98:83], start_of[k] + word[82:51], tag);
      end
      model_scheduled++;
    end
  endfunction

  always @(negedge clk) begin : driver
    longint next;
    next = edge_count + 1;
    if (!core_active) begin
      timer_edge(edge_count);
    end
    if (sampled_judge) begin
      digests_edge(edge_count);
      sampled_judge = 1'b0;
    end
    if (next == tod_load_edge) begin
      tod_ns = tod_load_value;
    end else begin
      tod_ns = tod_ns + tod_step;
    end
    for (int p = 0; p < 8; p++) begin
      port_valid[p] = 1'b0;
    end
    model_play();
    for (int s = 0; s < 4; s++) begin
      if (!schedule_due(s, next)) begin
        generate_ingress(s, next);
      end
      if (!schedule_due(4 + s, next)) begin
        generate_egress(s, next);
      end
    end
    case (tready_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = 1'b0;
      2: m_axis_tready = (rnd() % 100 < 32'(tready_percent));
      default: m_axis_tready = ((next % longint'(tready_period)) >= longint'(tready_low));
    endcase
  end

  // top-port assertions

  bit stream_check_off;
  bit axil_check_off;
  bit unknown_check_on;

  always @(negedge clk) begin
    stream_check_off = !rst_n || core_active || !monitor_armed;
    axil_check_off = !aresetn || areset_active || !monitor_armed;
    unknown_check_on = monitor_armed && !core_active && !areset_active;
  end

  assert property (@(posedge clk) disable iff (stream_check_off)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast))
    else $error("m_axis changed or dropped tvalid while tready was low");

  assert property (@(posedge aclk) disable iff (axil_check_off)
    s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp))
    else $error("s_axil_bvalid dropped or bresp changed before bready");

  assert property (@(posedge aclk) disable iff (axil_check_off)
    s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable(s_axil_rdata) && $stable(s_axil_rresp))
    else $error("s_axil_rvalid dropped or read data changed before rready");

  assert property (@(posedge clk) disable iff (!unknown_check_on)
    !$isunknown({epoch_out, m_axis_tvalid, m_axis_tlast}))
    else $error("unknown value on epoch_out or m_axis control");

  assert property (@(posedge clk) disable iff (!unknown_check_on)
    m_axis_tvalid |-> !$isunknown(m_axis_tdata))
    else $error("unknown m_axis_tdata with tvalid high");

  assert property (@(posedge aclk) disable iff (!unknown_check_on)
    !$isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
    else $error("unknown value on an AXI4-Lite control output");

  // register port master

  bit write_busy;
  bit read_busy;
  bit axil_abort;
  int write_lag;

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output longint accept_edge, input int aw_delay = 0,
                            input int w_delay = 0, input int b_delay = 0, input bit aligned = 1'b1);
    bit aw_done;
    bit w_done;
    bit b_done;
    int k;
    int done_k;
    longint first_edge;
    while (write_busy) begin
      @(negedge clk);
    end
    write_busy = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    k = 0;
    done_k = -1;
    response = 2'b11;
    accept_edge = -1;
    if (aligned) begin
      @(posedge aclk);
      @(negedge clk);
    end
    first_edge = edge_count + 1 + (edge_count + 1) % 2;
    forever begin
      s_axil_awvalid = !aw_done && k >= aw_delay;
      s_axil_awaddr = address;
      s_axil_wvalid = !w_done && k >= w_delay;
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_bready = done_k >= 0 && k >= done_k + b_delay;
      @(posedge aclk);
      if (s_axil_awvalid && s_axil_awready) begin
        aw_done = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_done = 1'b1;
      end
      if (aw_done && w_done && done_k < 0) begin
        done_k = k + 1;
        accept_edge = edge_count;
      end
      if (s_axil_bready && s_axil_bvalid) begin
        response = s_axil_bresp;
        b_done = 1'b1;
      end
      @(negedge clk);
      k++;
      if (b_done || axil_abort || k > 4000) begin
        break;
      end
    end
    if (k > 4000) begin
      fail($sformatf("AXI4-Lite write of 0x%03h timed out", address));
    end
    if (accept_edge >= 0 && aw_delay == 0 && w_delay == 0) begin
      write_lag = int'(accept_edge - first_edge);
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output longint accept_edge, input int r_delay = 0, input bit aligned = 1'b1,
                           input int ar_delay = 0);
    bit ar_done;
    bit r_done;
    int k;
    int done_k;
    while (read_busy) begin
      @(negedge clk);
    end
    read_busy = 1'b1;
    ar_done = 1'b0;
    r_done = 1'b0;
    k = 0;
    done_k = -1;
    data = '0;
    response = 2'b11;
    accept_edge = -1;
    if (aligned) begin
      @(posedge aclk);
      @(negedge clk);
    end
    forever begin
      s_axil_arvalid = !ar_done && k >= ar_delay;
      s_axil_araddr = address;
      s_axil_rready = done_k >= 0 && k >= done_k + r_delay;
      @(posedge aclk);
      if (s_axil_arvalid && s_axil_arready) begin
        ar_done = 1'b1;
        done_k = k + 1;
        accept_edge = edge_count;
      end
      if (s_axil_rready && s_axil_rvalid) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        r_done = 1'b1;
      end
      @(negedge clk);
      k++;
      if (r_done || axil_abort || k > 4000) begin
        break;
      end
    end
    if (k > 4000) begin
      fail($sformatf("AXI4-Lite read of 0x%03h timed out", address));
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    read_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    longint accept_edge;
    axil_write(address, data, 4'hf, response, accept_edge);
    if (response != RESP_OKAY && !axil_abort) begin
      fail($sformatf("write of 0x%03h answered %0d", address, response));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    longint accept_edge;
    axil_read(address, data, response, accept_edge);
    if (response != RESP_OKAY && !axil_abort) begin
      fail($sformatf("read of 0x%03h answered %0d", address, response));
    end
  endtask

  // present a write so that its address and data meet the aclk edge numbered target
  task automatic reg_write_at(input logic [11:0] address, input logic [31:0] data, input longint target,
                              output longint accept_edge);
    logic [1:0] response;
    while (edge_count < target - 1 - write_lag) begin
      @(negedge clk);
    end
    axil_write(address, data, 4'hf, response, accept_edge, 0, 0, 0, 1'b0);
    if (response != RESP_OKAY && !axil_abort) begin
      fail($sformatf("write of 0x%03h answered %0d", address, response));
    end
  endtask

  // test steps

  task automatic wait_edges(int n);
    repeat (n) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_until_edge(longint target);
    while (edge_count < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_opens(int n, int limit = 200000);
    int k;
    k = 0;
    while (epochs_opened < n && k < limit) begin
      @(negedge clk);
      k++;
    end
    if (epochs_opened < n) begin
      fail($sformatf("epoch %0d did not open", n - 1));
    end
  endtask

  task automatic wait_trailers(int n, int limit = 200000);
    int k;
    k = 0;
    while (trailers_seen < n && k < limit) begin
      @(negedge clk);
      k++;
    end
    if (trailers_seen < n) begin
      fail($sformatf("trailer %0d did not arrive", n));
    end
  endtask

  function automatic int pending_beats();
    int total;
    total = expected_trailers.size();
    for (int s = 0; s < 4; s++) begin
      total += expected_records[s].size();
    end
    return total;
  endfunction

  task automatic wait_drained(int limit = 100000);
    int k;
    k = 0;
    while ((running || guard_on || pending_beats() > 0) && k < limit) begin
      @(negedge clk);
      k++;
    end
    if (running || guard_on || pending_beats() > 0) begin
      fail($sformatf("stream did not drain: running %0d, guard %0d, %0d beats pending", running, guard_on,
                     pending_beats()));
    end
    wait_edges(20);
  endtask

  // the open epoch switched and its guard ended
  task automatic wait_closed(int limit = 100000);
    int k;
    k = 0;
    while ((running || guard_on) && k < limit) begin
      @(negedge clk);
      k++;
    end
    if (running || guard_on) begin
      fail("the epoch did not close");
    end
  endtask

  task automatic traffic_off();
    int k;
    for (int s = 0; s < 4; s++) begin
      gen_on[s] = 1'b0;
    end
    k = 0;
    while ((egress_queue[0].size() + egress_queue[1].size() + egress_queue[2].size() + egress_queue[3].size() > 0)
           && k < 50000) begin
      @(negedge clk);
      k++;
    end
    wait_edges(8);
  endtask

  task automatic traffic_on();
    for (int s = 0; s < 4; s++) begin
      gen_on[s] = 1'b1;
    end
  endtask

  function automatic void generator_defaults();
    gen_rate = 100;
    gen_latency = 40;
    gen_jitter = 3;
    gen_bad_tag = 0;
    gen_next_tag = 0;
    gen_foreign = 0;
    gen_pattern = 0;
    for (int s = 0; s < 4; s++) begin
      gen_on[s] = 1'b0;
      gen_loss[s] = 0;
      gen_limit[s] = -1;
      gen_delay[s] = 24 + 4 * s;
      pattern_position[s] = 0;
      pattern_wait[s] = 1;
    end
  endfunction

  function automatic void clear_flows();
    for (int s = 0; s < 4; s++) begin
      flow_set[s].delete();
      foreign_set[s].delete();
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < 128; i++) begin
          used_bucket[s][r][i] = 1'b0;
        end
      end
    end
  endfunction

  // a flow whose buckets in both rows no other chosen flow of the slice uses
  function automatic bit find_fresh_flow(int slice, output logic [15:0] flow);
    logic [6:0] index0;
    logic [6:0] index1;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      flow = 16'(rnd());
      index0 = bucket_index(0, flow);
      index1 = bucket_index(1, flow);
      if (!used_bucket[slice][0][index0] && !used_bucket[slice][1][index1]) begin
        used_bucket[slice][0][index0] = 1'b1;
        used_bucket[slice][1][index1] = 1'b1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [15:0] fresh_flow(int slice);
    logic [15:0] flow;
    if (!find_fresh_flow(slice, flow)) begin
      fail("bench: no flow with free buckets left");
    end
    return flow;
  endfunction

  // a flow sharing the bucket of flow in the given rows (bit 0 row 0, bit 1 row 1) and no other
  function automatic logic [15:0] colliding_flow(int slice, logic [15:0] flow, int rows);
    logic [15:0] other;
    bit same0;
    bit same1;
    for (int attempt = 0; attempt < 200000; attempt++) begin
      other = 16'(rnd());
      same0 = bucket_index(0, other) == bucket_index(0, flow);
      same1 = bucket_index(1, other) == bucket_index(1, flow);
      if (other != flow && same0 == rows[0] && same1 == rows[1]) begin
        if ((same0 || !used_bucket[slice][0][bucket_index(0, other)])
            && (same1 || !used_bucket[slice][1][bucket_index(1, other)])) begin
          used_bucket[slice][0][bucket_index(0, other)] = 1'b1;
          used_bucket[slice][1][bucket_index(1, other)] = 1'b1;
          return other;
        end
      end
    end
    fail("bench: no colliding flow found");
    return flow;
  endfunction

  // a flow with both buckets below limit and free, or sharing only the row 0 bucket of partner
  function automatic logic [15:0] low_flow(int slice, int limit, bit share, logic [15:0] partner);
    logic [15:0] flow;
    logic [6:0] index0;
    logic [6:0] index1;
    bit row0_ok;
    for (int attempt = 0; attempt < 200000; attempt++) begin
      flow = 16'(rnd());
      index0 = bucket_index(0, flow);
      index1 = bucket_index(1, flow);
      if (share) begin
        row0_ok = (flow != partner) && (index0 == bucket_index(0, partner));
      end else begin
        row0_ok = (int'(index0) < limit) && !used_bucket[slice][0][index0];
      end
      if (row0_ok && int'(index1) < limit && !used_bucket[slice][1][index1]) begin
        used_bucket[slice][0][index0] = 1'b1;
        used_bucket[slice][1][index1] = 1'b1;
        return flow;
      end
    end
    fail("bench: no flow with free buckets below the limit");
    return '0;
  endfunction

  function automatic void fresh_flows(int slice, int n);
    logic [15:0] flow;
    for (int i = 0; i < n; i++) begin
      if (find_fresh_flow(slice, flow)) begin
        flow_set[slice].push_back(flow);
      end
    end
  endfunction

  function automatic void random_flows(int slice, int n);
    for (int i = 0; i < n; i++) begin
      flow_set[slice].push_back(16'(rnd()));
    end
  endfunction

  task automatic pulse_core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_edges(cycles);
    rst_n = 1'b1;
  endtask

  task automatic pulse_areset(int cycles, bit aligned = 1'b1);
    if (aligned) begin
      @(posedge aclk);
    end
    @(negedge clk);
    aresetn = 1'b0;
    axil_abort = 1'b1;
    wait_edges(2 * cycles);
    aresetn = 1'b1;
    axil_abort = 1'b0;
  endtask

  task automatic wait_ready(int limit = 20000);
    logic [31:0] status;
    int k;
    k = 0;
    status = '0;
    while (!status[ST_READY] && k < limit) begin
      reg_read(REG_STATUS, status);
      k += 8;
    end
    if (!status[ST_READY]) begin
      fail("STATUS.READY did not rise");
    end
  endtask

  // both resets from power-up
  // tod_ns runs on without a jump and reaches tod_start at the first edge of the released core. The timer measures
  // its hold after release from a time taken during the reset, so a jump would shorten the hold.
  task automatic power_up(logic [31:0] tod_start, int cycles = 40);
    @(negedge clk);
    rst_n = 1'b0;
    aresetn = 1'b0;
    axil_abort = 1'b1;
    tod_load_edge = edge_count + 1;
    tod_load_value = tod_start - 32'(cycles + 1) * tod_step;
    wait_edges(cycles);
    rst_n = 1'b1;
    aresetn = 1'b1;
    axil_abort = 1'b0;
    wait_edges(4);
  endtask

  task automatic configure(logic [31:0] epoch_ns, logic [31:0] guard_ns);
    reg_write(REG_EPOCH_NS, epoch_ns);
    reg_write(REG_GUARD_NS, guard_ns);
  endtask

  // wait for the previous export to finish and for no timed switch to be near
  // Clearing the enable then switches at once. A switch that has to wait would count an overrun.
  task automatic wait_export_clear(int limit = 200000);
    int k;
    logic [31:0] remaining;
    k = 0;
    forever begin
      while ((guard_on || expected_trailers.size() > 0 || cross_trailers.size() > 0) && k < limit) begin
        @(negedge clk);
        k++;
      end
      remaining = epoch_len_open - (tod_ns - start_open);
      if (!running || (remaining / tod_step > 40 && remaining <= epoch_len_open) || k >= limit) begin
        break;
      end
      wait_opens(epochs_opened + 1);
    end
    if (k >= limit) begin
      fail("the previous export did not finish");
    end
  endtask

  task automatic set_enable(bit on);
    if (!on) begin
      wait_export_clear();
    end
    reg_write(REG_CTRL, {31'd0, on});
  endtask

  // disable and let the last export drain
  task automatic close_and_drain();
    set_enable(1'b0);
    traffic_off();
    wait_drained();
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        reg_read(REG_SLICE_BASE + 12'(32 * s) + 12'(4 * k), value);
        if (value != 32'((k < 2) ? count_ok[s][k] : count_drop[s][k - 2])) begin
          fail($sformatf("%s: %s(%0d) is %0d, expected %0d", where,
                         k == 0 ? "IG_OK" : k == 1 ? "EG_OK" : k == 2 ? "IG_DROP" : "EG_DROP", s, value,
                         (k < 2) ? count_ok[s][k] : count_drop[s][k - 2]));
        end
      end
    end
    reg_read(REG_EPOCH_SEQ, value);
    if (value != 32'(epochs_opened)) begin
      fail($sformatf("%s: EPOCH_SEQ is %0d, expected %0d", where, value, epochs_opened));
    end
    reg_read(REG_OVERRUN_COUNT, value);
    if (value != 32'(overruns)) begin
      fail($sformatf("%s: OVERRUN_COUNT is %0d, expected %0d", where, value, overruns));
    end
  endtask

  task automatic check_export_cycles(string where, inout int largest);
    logic [31:0] value;
    for (int s = 0; s < 4; s++) begin
      reg_read(REG_SLICE_BASE + 12'(32 * s) + REG_EXPORT_CYCLES, value);
      if (value < 120 || value > 136) begin
        fail($sformatf("%s: EXPORT_CYCLES(%0d) is %0d, expected 120 to 136", where, s, value));
      end
      if (int'(value) > largest) begin
        largest = int'(value);
      end
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic start_bist_and_wait(output logic [31:0] status, input int limit = 20000);
    int k;
    reg_write(REG_CTRL, 32'd2);
    k = 0;
    status = '0;
    status[ST_BIST_BUSY] = 1'b1;
    while (!status[ST_BIST_DONE] && k < limit) begin
      wait_edges(64);
      read_status(status);
      k += 70;
    end
    if (!status[ST_BIST_DONE]) begin
      fail("BIST did not finish");
    end
  endtask

  // runs

  task automatic run_workload();
    logic [31:0] first_value [8];
    logic [31:0] last_value [8];
    longint first_edge [8];
    longint last_edge [8];
    logic [1:0] response;
    real rate;
    int largest;
    bit full_rate;
    power_up(32'h0001_0000);
    configure(32'd2500, 32'd300);
    wait_ready();
    clear_flows();
    for (int s = 0; s < 4; s++) begin
      random_flows(s, 96);
      gen_delay[s] = 40 + 8 * s;
    end
    gen_latency = 64;
    set_enable(1'b1);
    wait_opens(1);
    traffic_on();
    wait_edges(200);
    for (int i = 0; i < 8; i++) begin
      axil_read(REG_SLICE_BASE + 12'(32 * (i / 2)) + 12'(4 * (i % 2)), first_value[i], response, first_edge[i]);
    end
    largest = 0;
    for (int k = 1; k <= 4; k++) begin
      wait_trailers(k);
      check_export_cycles($sformatf("export %0d", k - 1), largest);
    end
    for (int i = 0; i < 8; i++) begin
      axil_read(REG_SLICE_BASE + 12'(32 * (i / 2)) + 12'(4 * (i % 2)), last_value[i], response, last_edge[i]);
    end
    rate = 0.0;
    full_rate = 1'b1;
    for (int i = 0; i < 8; i++) begin
      rate += real'(last_value[i] - first_value[i]) / real'(last_edge[i] - first_edge[i]);
      if (longint'(last_value[i] - first_value[i]) != last_edge[i] - first_edge[i]) begin
        full_rate = 1'b0;
        fail($sformatf("%s(%0d) took %0d digests in %0d cycles of full-rate traffic", (i % 2) ? "EG_OK" : "IG_OK",
                       i / 2, last_value[i] - first_value[i], last_edge[i] - first_edge[i]));
      end
    end
    note($sformatf("window %0d to %0d, epochs opened %0d", first_edge[0], last_edge[7], epochs_opened));
    $display("FIGURE digests_per_cycle %0.2f", rate);
    close_and_drain();
    check_export_cycles("last export", largest);
    $display("FIGURE export_cycles %0d", largest);
    check_counters("workload");
  endtask

  task automatic run_hazards();
    logic [15:0] hot;
    power_up(32'h2000_0000);
    configure(32'd1200, 32'd120);
    wait_ready();
    set_enable(1'b1);
    wait_opens(1);

    // hot flow at gaps 1 to 5 between fillers, egress keeping the same spacing
    clear_flows();
    for (int s = 0; s < 4; s++) begin
      fresh_flows(s, 7);
    end
    pattern_gaps = '{1, 1, 1, 2, 2, 2, 3, 3, 3, 4, 4, 4, 1, 2, 3, 4, 5, 4, 3, 2, 1, 1, 5, 2, 4};
    gen_pattern = 1;
    traffic_on();
    wait_opens(2);

    // three flows at random, some egress lost
    gen_pattern = 0;
    clear_flows();
    for (int s = 0; s < 4; s++) begin
      fresh_flows(s, 3);
      gen_loss[s] = 100;
    end
    wait_opens(3);

    // collisions in one row, in the other, in both, and foreign egress
    clear_flows();
    for (int s = 0; s < 4; s++) begin
      hot = fresh_flow(s);
      flow_set[s].push_back(hot);
      flow_set[s].push_back(colliding_flow(s, hot, 1));
      flow_set[s].push_back(colliding_flow(s, hot, 2));
      flow_set[s].push_back(fresh_flow(s));
      hot = fresh_flow(s);
      flow_set[s].push_back(hot);
      flow_set[s].push_back(colliding_flow(s, hot, 3));
      foreign_set[s].push_back(colliding_flow(s, flow_set[s][3], 1));
      gen_loss[s] = 50;
    end
    gen_rate = 80;
    gen_foreign = 3;
    wait_opens(4);

    // wrong tags, and two flows sharing a slice's whole stream
    clear_flows();
    for (int s = 0; s < 4; s++) begin
      fresh_flows(s, 2);
      gen_loss[s] = 0;
    end
    gen_rate = 100;
    gen_foreign = 0;
    gen_bad_tag = 15;
    gen_next_tag = 5;
    wait_opens(5);
    gen_bad_tag = 0;
    gen_next_tag = 0;
    close_and_drain();
    check_counters("hazards");
  endtask

  task automatic run_saturation();
    power_up(32'h0000_0100);
    configure(32'd36000, 32'd200);
    wait_ready();
    clear_flows();
    for (int s = 0; s < 4; s++) begin
      fresh_flows(s, 1);
      gen_delay[s] = 20;
    end
    gen_jitter = 0;
    gen_latency = 8;

    // slice 0 far above the limit, 1 above it with egress lost, 2 one below, 3 exactly at it
    gen_limit[0] = 33500;
    gen_limit[1] = 33500;
    gen_limit[2] = 32766;
    gen_limit[3] = 32767;
    gen_loss[1] = 150;
    set_enable(1'b1);
    wait_opens(1);
    traffic_on();
    while (gen_limit[0] != 0) begin
      wait_edges(100);
    end
    traffic_off();
    set_enable(1'b0);
    wait_drained();
    check_counters("saturation");
  endtask

  function automatic void schedule_late_egress(int seq, logic [15:0] late_flows [4][7]);
    longint guard_last;
    logic [1:0] tag;
    // the retired tag is accepted up to the first edge at which tod_ns - switch start reaches GUARD_NS
    guard_last = open_edge_of[seq + 1] - 1 + longint'((guard_of[seq] + tod_step - 1) / tod_step);
    tag = tag_of[seq];
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 7; j++) begin
        push_schedule(4 + s, guard_last - 3 + j, late_flows[s][j], start_of[seq + 1] + 32'd100, tag);
      end
    end
  endfunction

  task automatic run_epochs();
    logic [15:0] late_flows [4][7];
    longint target;
    longint accept_edge;
    longint decision;
    logic [31:0] value;
    logic [1:0] response;
    int offsets [6];
    int hits;
    power_up(32'hffff_f000);
    configure(32'd1000, 32'd150);
    wait_ready();
    clear_flows();
    for (int s = 0; s < 4; s++) begin
      fresh_flows(s, 40);
      for (int j = 0; j < 7; j++) begin
        late_flows[s][j] = fresh_flow(s);
      end
    end
    gen_rate = 70;
    gen_jitter = 7;
    set_enable(1'b1);
    wait_opens(1);
    traffic_on();

    // stamps just before each epoch base, one ingress for each late flow, late egress at the guard's end
    for (int k = 1; k <= 3; k++) begin
      wait_opens(k + 1);
      for (int s = 0; s < 4; s++) begin
        for (int j = 1; j <= 4; j++) begin
          push_schedule(s, open_edge_of[k] + 1 + j, flow_set[s][j], start_of[k] - 32'(j) - 32'(s), tag_of[k]);
        end
        if (k < 3) begin
          for (int j = 0; j < 7; j++) begin
            push_schedule(s, open_edge_of[k] + 300 + j, late_flows[s][j], start_of[k] + 32'd300, tag_of[k]);
          end
        end
      end
      if (k >= 2) begin
        schedule_late_egress(k - 1, late_flows);
      end
    end

    // EPOCH_NS written around the switch edge, with odd lengths to move later switch edges onto aclk edges
    offsets = '{0, -2, 0, 2, 0, -2};
    hits = 0;
    for (int i = 0; i < 6; i++) begin
      wait_opens(6 + i);
      decision = open_edge_of[5 + i] + longint'(epoch_len_open);
      target = decision + offsets[i];
      if (target % 2 != 0) begin
        target = target + ((offsets[i] < 0) ? -1 : 1);
        value = (reg_epoch_ns == 32'd1001) ? 32'd1061 : 32'd1001;
      end else begin
        value = (reg_epoch_ns == 32'd1000) ? 32'd1060 : 32'd1000;
      end
      reg_write_at(REG_EPOCH_NS, value, target, accept_edge);
      note($sformatf("EPOCH_NS write of %0d accepted %0d cycles from the switch edge", value, accept_edge - decision));
      if (accept_edge == decision) begin
        hits++;
      end
    end
    if (hits == 0) begin
      fail("bench: no EPOCH_NS write was accepted at a switch edge");
    end

    // disable in mid-epoch with traffic in flight
    wait_opens(12);
    wait_until_edge(open_edge_of[11] + 500);
    no_loss_seqs.push_back(11);
    set_enable(1'b0);
    wait_drained();
    set_enable(1'b1);
    wait_opens(13);

    // aresetn alone in mid-epoch, then a read of the reset GUARD_NS
    wait_until_edge(open_edge_of[12] + 500);
    wait_export_clear();
    no_loss_seqs.push_back(12);
    fork
      pulse_areset(8);
      begin
        wait (!aresetn);
        wait (aresetn);
        @(posedge aclk);
        @(negedge clk);
        axil_read(REG_GUARD_NS, value, response, accept_edge, 0, 1'b0);
        note($sformatf("first read after aresetn accepted at edge %0d, reset inactive from %0d", accept_edge,
                       areset_release_edge));
      end
    join
    configure(32'd1000, 32'd150);
    wait_drained();
    set_enable(1'b1);
    wait_opens(14);
    close_and_drain();
    check_counters("epochs");
  endtask

  // Slice 0 alone exports as many records as the buffers below it hold, with two entries of its export queue left
  // free, while m_axis_tready is low. The queue then has room for the records of every further index, so the sweep
  // runs to its end and EXPORT_CYCLES, zero since rst_n, takes its length.
  task automatic export_into_full_path();
    int records;
    int lone;
    int seq;
    logic [15:0] flows [$];
    logic [15:0] shared;
    logic [31:0] value;
    int limit;
    records = DMA_RECORDS + RECEIVE_BEATS + lda_pkg::EXPORT_QUEUE_DEPTH - 2;
    lone = (records - 3 * (records % 2)) / 2;
    clear_flows();

    // indices from the limit up stay empty, so the sweep has indices left once every record is queued
    limit = 112;
    for (int i = 0; i < lone; i++) begin
      flows.push_back(low_flow(0, limit, 1'b0, '0));
    end

    // three flows in one row 0 bucket give only their three row 1 records
    if (records % 2 == 1) begin
      shared = low_flow(0, limit, 1'b0, '0);
      flows.push_back(shared);
      flows.push_back(low_flow(0, limit, 1'b1, shared));
      flows.push_back(low_flow(0, limit, 1'b1, shared));
    end

    set_enable(1'b1);
    wait_opens(epochs_opened + 1);
    seq = epochs_opened - 1;
    foreach (flows[k]) begin
      push_schedule(0, open_edge_of[seq] + 20 + k, flows[k], start_of[seq] + 32'(20 + k), tag_of[seq]);
      push_schedule(4, open_edge_of[seq] + 60 + k, flows[k], start_of[seq] + 32'(60 + k + k % 5), tag_of[seq]);
    end
    wait_until_edge(open_edge_of[seq] + 300);
    tready_mode = 1;
    set_enable(1'b0);
    wait_closed();
    if (export_records[export_records.size() - 1] != records) begin
      fail($sformatf("bench: %0d records in place of %0d", export_records[export_records.size() - 1], records));
    end
    wait_edges(1500);
    for (int s = 0; s < 4; s++) begin
      reg_read(REG_SLICE_BASE + 12'(32 * s) + REG_EXPORT_CYCLES, value);
      if (value < 120 || value > 136) begin
        fail($sformatf("EXPORT_CYCLES(%0d) is %0d, expected 120 to 136: a sweep with room in its queue did not end",
                       s, value));
      end
    end
    tready_mode = 0;
    wait_drained();
  endtask

  task automatic run_backpressure();
    int seq;
    int first;
    logic [31:0] value;
    power_up(32'h0100_0000);
    configure(32'd900, 32'd150);
    wait_ready();
    export_into_full_path();
    clear_flows();
    for (int s = 0; s < 4; s++) begin
      fresh_flows(s, 60);
      gen_delay[s] = 20 + 4 * s;
    end
    late_switch_allowed = 1'b1;
    first = epochs_opened;
    set_enable(1'b1);
    wait_opens(first + 1);
    traffic_on();

    // tready low across two switches: buffers fill, sweeps stall, switches wait
    wait_opens(first + 2);
    wait_until_edge(open_edge_of[first + 1] + 600);
    tready_mode = 1;
    wait_edges(2600);
    tready_mode = 2;
    tready_percent = 50;
    wait_edges(1500);

    // periodic stalls meeting end markers and trailers
    tready_mode = 3;
    tready_period = 13;
    tready_low = 5;
    wait_edges(2000);
    tready_mode = 0;
    wait_opens(epochs_opened + 1);
    wait_opens(epochs_opened + 1);

    // disable with tready low so the DMA buffer fills at the end of the epoch
    wait_until_edge(open_edge_of[epochs_opened - 1] + 600);
    wait_export_clear();
    tready_mode = 1;
    wait_edges(100);
    seq = epochs_opened - 1;
    set_enable(1'b0);
    traffic_off();
    wait_closed();
    wait_edges(1200);
    note($sformatf("epoch %0d holds %0d records behind tready", seq, export_records[export_records.size() - 1]));
    if (export_records[export_records.size() - 1] < 130) begin
      fail("bench: fewer than 130 records behind tready");
    end
    tready_mode = 2;
    tready_percent = 70;
    wait_drained();
    tready_mode = 0;

    // one slice alone with many records
    clear_flows();
    fresh_flows(0, 120);
    gen_on[0] = 1'b1;
    set_enable(1'b1);
    wait_opens(epochs_opened + 1);
    wait_until_edge(open_edge_of[epochs_opened - 1] + 700);
    watch_seq = epochs_opened - 1;
    watch_started = 1'b0;
    set_enable(1'b0);
    traffic_off();
    wait_closed();
    watch_left = export_records[export_records.size() - 1];
    note($sformatf("lone slice export of %0d records", watch_left));
    wait_drained();
    if (watch_left != 0) begin
      fail($sformatf("lone slice export left %0d records", watch_left));
    end
    watch_seq = -1;

    // many records in every slice against a stream that takes about one beat in eight
    // Each export queue then stays full and moves on by one or two records at a time, so it is full with
    // every one of its entries at the head and a record of both rows arrives whenever it has room.
    for (int round = 0; round < 2; round++) begin
      clear_flows();
      for (int s = 0; s < 4; s++) begin
        fresh_flows(s, 100 + 8 * round);
      end
      set_enable(1'b1);
      wait_opens(epochs_opened + 1);
      traffic_on();
      wait_until_edge(open_edge_of[epochs_opened - 1] + 800);
      set_enable(1'b0);
      traffic_off();
      tready_mode = 2;
      tready_percent = 12;
      wait_closed();
      note($sformatf("export of %0d records at one beat in eight", export_records[export_records.size() - 1]));
      wait_drained();
      tready_mode = 0;
    end

    reg_read(REG_OVERRUN_COUNT, value);
    if (value == 0) begin
      fail("no overrun counted with tready held low across a switch");
    end
    check_counters("backpressure");
  endtask

  task automatic wait_bist_done(output logic [31:0] status, input int limit = 20000);
    int k;
    k = 0;
    status = '0;
    while (!status[ST_BIST_DONE] && k < limit) begin
      wait_edges(64);
      read_status(status);
      k += 70;
    end
    if (!status[ST_BIST_DONE]) begin
      fail("BIST did not finish");
    end
  endtask

  // From an idle block whose slices are ready, a STATUS read taken 1,700 or more clk edges after the edge that takes
  // the BIST_START write shows BIST_DONE, and an earlier one BIST_BUSY. One run, one STATUS read taken at the write's
  // edge plus offset; the run is then waited out
  task automatic bist_status_at(int offset);
    logic [31:0] status;
    logic [1:0] response;
    longint write_edge;
    longint read_edge;
    axil_write(REG_CTRL, 32'd2, 4'hf, response, write_edge);
    if (response != RESP_OKAY || write_edge < 0) begin
      fail($sformatf("BIST_START write answered %0d, taken at edge %0d", response, write_edge));
      return;
    end
    wait_until_edge(write_edge + offset - 1);
    axil_read(REG_STATUS, status, response, read_edge, 0, 1'b0);
    if (read_edge != write_edge + longint'(offset)) begin
      fail($sformatf("bench: the STATUS read was taken at edge %0d, %0d after the BIST_START write, not %0d",
                     read_edge, read_edge - write_edge, offset));
    end else if (offset >= 1700 && status[5:0] != 6'b000011) begin
      fail($sformatf("STATUS read %0d edges after the BIST_START write is 0x%02h, expected READY and BIST_DONE",
                     offset, status));
    end else if (offset < 1700 && (status[5:0] & 6'b011110) != 6'b010000) begin
      fail($sformatf("STATUS read %0d edges after the BIST_START write is 0x%02h, expected BIST_BUSY alone",
                     offset, status));
    end
    note($sformatf("BIST_START write taken at edge %0d, STATUS read at %0d (+%0d): 0x%02h", write_edge, read_edge,
                   read_edge - write_edge, status));
    wait_bist_done(status);
  endtask

  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] value;
    int opened;
    power_up(32'h0300_0000);
    configure(32'd800, 32'd100);
    wait_ready();
    clear_flows();
    for (int s = 0; s < 4; s++) begin
      fresh_flows(s, 40);
    end
    set_enable(1'b1);
    wait_opens(1);
    traffic_on();
    wait_edges(300);

    // refused during traffic
    reg_write(REG_CTRL, 32'd3);
    read_status(status);
    if (!status[ST_BIST_REFUSED] || status[ST_BIST_BUSY] || !status[ST_RUNNING]) begin
      fail($sformatf("BIST start during an epoch: STATUS 0x%02h, expected REFUSED and RUNNING", status));
    end

    // refused during export
    wait_opens(3);
    wait_until_edge(open_edge_of[2] + 400);
    set_enable(1'b0);
    wait_closed();
    wait_edges(10);
    reg_write(REG_CTRL, 32'd2);
    read_status(status);
    if (!status[ST_BIST_REFUSED] || status[ST_BIST_BUSY] || status[ST_BIST_DONE]) begin
      fail($sformatf("BIST start during an export: STATUS 0x%02h, expected REFUSED only", status));
    end
    wait_drained();

    // refused with records held in the DMA buffer after every sweep has finished
    clear_flows();
    for (int s = 0; s < 4; s++) begin
      fresh_flows(s, 20);
    end
    set_enable(1'b1);
    wait_opens(epochs_opened + 1);
    wait_until_edge(open_edge_of[epochs_opened - 1] + 300);
    wait_export_clear();
    tready_mode = 1;
    wait_edges(100);
    set_enable(1'b0);
    traffic_off();
    wait_closed();
    wait_edges(600);
    reg_write(REG_CTRL, 32'd2);
    read_status(status);
    if (!status[ST_BIST_REFUSED] || status[ST_BIST_BUSY] || status[ST_BIST_DONE]) begin
      fail($sformatf("BIST start with a full DMA buffer: STATUS 0x%02h, expected REFUSED only", status));
    end
    tready_mode = 0;
    wait_drained();

    // accepted when idle, with digests arriving during the march
    traffic_on();
    gen_next_tag = 30;
    reg_write(REG_CTRL, 32'd2);
    read_status(status);
    if (!status[ST_BIST_BUSY] || status[ST_BIST_REFUSED] || status[ST_BIST_DONE]) begin
      fail($sformatf("BIST start when idle: STATUS 0x%02h, expected BUSY", status));
    end
    wait_bist_done(status);
    if (status[5:0] != 6'b000011) begin
      fail($sformatf("after the march STATUS is 0x%02h, expected READY and BIST_DONE", status));
    end
    reg_read(REG_BIST_FAIL_LO, value);
    if (value != 0) begin
      fail($sformatf("BIST_FAIL_LO is 0x%08h after a march on good macros", value));
    end
    reg_read(REG_BIST_FAIL_HI, value);
    if (value != 0) begin
      fail($sformatf("BIST_FAIL_HI is 0x%08h after a march on good macros", value));
    end

    // the edge at which BIST_DONE shows: a read at the last aclk edge before 1,700 clk edges after the write, and one
    // at 1,700, each in a run of its own
    bist_status_at(1698);
    bist_status_at(1700);

    // ENABLE and BIST_START together: the march first, then the epoch
    opened = epochs_opened;
    reg_write(REG_CTRL, 32'd3);
    status = '0;
    status[ST_BIST_BUSY] = 1'b1;
    while (status[ST_BIST_BUSY]) begin
      if (epochs_opened != opened) begin
        fail("epoch opened while BIST_BUSY");
        break;
      end
      wait_edges(50);
      read_status(status);
      if (status[ST_BIST_BUSY] && status[ST_RUNNING]) begin
        fail("STATUS shows RUNNING and BIST_BUSY together");
      end
    end
    if (!status[ST_BIST_DONE]) begin
      fail($sformatf("ENABLE with BIST_START: STATUS 0x%02h after the march, expected BIST_DONE", status));
    end
    gen_next_tag = 0;
    wait_opens(opened + 1);
    wait_opens(opened + 2);
    close_and_drain();
    check_counters("bist");
  endtask

  function automatic bit text_contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // fail bits of the macros whose instance path contains the +macro_fault text, all of them without one
  // Slice macro k = 4 side + 2 row + parity stands at u_pipe_<ig|eg>_r<row>.u_bank_p<parity>.
  task automatic run_bist_fault();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] expect_lo;
    logic [31:0] expect_hi;
    string pattern;
    string path;
    if (!$test$plusargs("macro_fault")) begin
      fail("bench: +test=bist_fault needs +macro_fault");
    end
    expect_lo = 32'hffff_ffff;
    expect_hi = 32'h1;
    if ($value$plusargs("macro_fault=%s", pattern)) begin
      expect_lo = '0;
      for (int k = 0; k < 32; k++) begin
        path = $sformatf("u_slice%0d.u_pipe_%s_r%0d.u_bank_p%0d.u_sram.u_macro", k / 8, (k % 8 >= 4) ? "eg" : "ig",
                         (k / 2) % 2, k % 2);
        expect_lo[k] = text_contains(path, pattern);
      end
      expect_hi[0] = text_contains("u_dma_buffer.u_sram.u_macro", pattern);
      note($sformatf("stuck bits in the macros matching %s", pattern));
    end
    power_up(32'h0);
    wait_ready();
    reg_write(REG_CTRL, 32'd2);
    wait_bist_done(status);
    if (status[ST_BIST_FAIL] != (expect_lo != 0 || expect_hi != 0)) begin
      fail($sformatf("STATUS 0x%02h after a march on faulty macros, BIST_FAIL expected %0d", status,
                     expect_lo != 0 || expect_hi != 0));
    end
    reg_read(REG_BIST_FAIL_LO, value);
    if (value != expect_lo) begin
      fail($sformatf("BIST_FAIL_LO is 0x%08h, expected 0x%08h", value, expect_lo));
    end
    reg_read(REG_BIST_FAIL_HI, value);
    if (value != expect_hi) begin
      fail($sformatf("BIST_FAIL_HI is 0x%08h, expected 0x%08h", value, expect_hi));
    end
  endtask

  // a CTRL write whose crossing to clk meets a reset that falls offset cycles after the accepting edge
  task automatic reset_in_transfer(logic [31:0] ctrl, bit core, int offset);
    longint target;
    longint accept_edge;
    target = edge_count + 10;
    if (target % 2 != 0) begin
      target++;
    end
    fork
      reg_write_at(REG_CTRL, ctrl, target, accept_edge);
      begin
        wait_until_edge(target + offset);
        if (core) begin
          rst_n = 1'b0;
          wait_edges(32);
          rst_n = 1'b1;
        end else begin
          pulse_areset(8, 1'b0);
        end
      end
    join
    if (accept_edge != target) begin
      fail($sformatf("bench: transfer write accepted at edge %0d, aimed at %0d", accept_edge, target));
    end
  endtask

  task automatic settle_after_transfer(bit bist);
    logic [31:0] status;
    int k;
    wait_ready();
    if (reg_guard_ns != 32'd100) begin
      configure(32'd600, 32'd100);
    end
    k = 0;
    read_status(status);
    while (status[ST_BIST_BUSY] && k < 8000) begin
      wait_edges(100);
      read_status(status);
      k += 100;
    end
    if (status[ST_BIST_BUSY]) begin
      fail("BIST_BUSY stuck after a reset during a BIST_START transfer");
    end
    if (status[ST_BIST_DONE] && status[ST_BIST_FAIL]) begin
      fail("BIST failed after a reset during a BIST_START transfer");
    end
    if (bist) begin
      wait_edges(300);
      read_status(status);
      if (status[ST_BIST_BUSY]) begin
        fail("a second BIST run started after a reset during a BIST_START transfer");
      end
    end
    if (reg_enable) begin
      wait_opens(1);
    end
    set_enable(1'b0);
    wait_drained();
  endtask

  task automatic check_reset_values(string where);
    logic [31:0] value;
    for (int s = 0; s < 4; s++) begin
      reg_read(REG_SLICE_BASE + 12'(32 * s) + REG_EXPORT_CYCLES, value);
      if (value != 0) begin
        fail($sformatf("%s: EXPORT_CYCLES(%0d) is %0d after rst_n", where, s, value));
      end
    end
    reg_read(REG_BIST_FAIL_LO, value);
    if (value != 0) begin
      fail($sformatf("%s: BIST_FAIL_LO is 0x%08h after rst_n", where, value));
    end
    reg_read(REG_BIST_FAIL_HI, value);
    if (value != 0) begin
      fail($sformatf("%s: BIST_FAIL_HI is 0x%08h after rst_n", where, value));
    end
    reg_read(REG_STATUS, value);
    if (value[5:1] != 0) begin
      fail($sformatf("%s: STATUS is 0x%02h after rst_n", where, value));
    end
    reg_read(REG_CTRL, value);
    reg_read(REG_EPOCH_NS, value);
    reg_read(REG_GUARD_NS, value);
    check_counters(where);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [1:0] response;
    longint accept_edge;
    longint release_edge;
    int skew;
    power_up(32'h0500_0000);
    configure(32'd1000, 32'd150);
    wait_ready();
    clear_flows();
    for (int s = 0; s < 4; s++) begin
      random_flows(s, 50);
    end
    set_enable(1'b1);
    wait_opens(1);
    traffic_on();

    // rst_n alone at its minimum length in mid-traffic, with a read waiting on the reset
    wait_opens(2);
    wait_until_edge(open_edge_of[1] + 400);
    fork
      pulse_core_reset(32);
      begin
        wait_edges(12);
        axil_read(REG_EPOCH_NS, value, response, accept_edge, 0, 1'b1);
        if (accept_edge < core_release_edge) begin
          fail("register read accepted while rst_n was active");
        end
      end
      begin
        // digests at the last edge in reset and the first edge out of it, then old egress in the idle hold
        wait (!rst_n);
        release_edge = edge_count + 34;
        for (int p = 0; p < 8; p++) begin
          push_schedule(p, release_edge - 1, 16'h1234, tod_ns, 2'd1);
          push_schedule(p, release_edge, 16'h1235, tod_ns, 2'd2);
        end
        for (int j = 1; j < 60; j++) begin
          for (int s = 0; s < 4; s++) begin
            push_schedule(4 + s, release_edge + 2 * j, 16'(rnd()), tod_ns - 32'd100, 2'(j));
          end
        end
      end
    join
    wait_opens(1);
    wait_edges(300);
    close_and_drain();
    check_counters("rst_n alone");

    // aresetn alone at its minimum length in mid-traffic, a write in the first cycle after it
    configure(32'd1000, 32'd150);
    traffic_on();
    set_enable(1'b1);
    wait_opens(epochs_opened + 1);
    wait_until_edge(open_edge_of[epochs_opened - 1] + 400);
    wait_export_clear();
    no_loss_seqs.push_back(epochs_opened - 1);
    fork
      pulse_areset(8);
      begin
        wait (!aresetn);
        wait (aresetn);
        // the reset is inactive from the second aclk edge after the rise
        @(posedge aclk);
        @(negedge clk);
        axil_write(REG_GUARD_NS, 32'd150, 4'hf, response, accept_edge, 0, 0, 0, 1'b0);
        note($sformatf("first write after aresetn accepted at edge %0d, reset inactive from %0d", accept_edge,
                       areset_release_edge));
      end
    join
    reg_read(REG_GUARD_NS, value);
    reg_read(REG_EPOCH_NS, value);
    reg_read(REG_CTRL, value);
    reg_write(REG_EPOCH_NS, 32'd1000);
    traffic_off();
    wait_drained();
    check_counters("aresetn alone");

    // resets in each cycle of a register transfer between aclk and clk
    configure(32'd600, 32'd100);
    for (int offset = 0; offset < 6; offset++) begin
      reset_in_transfer(32'd1, 1'b1, offset);
      settle_after_transfer(1'b0);
      reset_in_transfer(32'd1, 1'b0, offset);
      settle_after_transfer(1'b0);
    end
    for (int offset = 0; offset < 4; offset++) begin
      reset_in_transfer(32'd2, 1'b1, offset);
      settle_after_transfer(1'b1);
      reset_in_transfer(32'd2, 1'b0, offset);
      settle_after_transfer(1'b1);
    end

    // both resets together from random states
    for (int i = 0; i < 3; i++) begin
      configure(32'(rnd_range(600, 1200)), 32'(rnd_range(100, 200)));
      tready_mode = 2;
      tready_percent = rnd_range(20, 90);
      traffic_on();
      if (i == 2) begin
        reg_write(REG_CTRL, 32'd2);
        wait_edges(rnd_range(100, 1500));
      end else begin
        set_enable(1'b1);
        wait_opens(epochs_opened + 1);
        wait_edges(rnd_range(200, 1500));
      end
      skew = rnd_range(0, 3);
      fork
        pulse_core_reset(32 + 2 * skew);
        begin
          wait_edges(skew);
          pulse_areset(8, 1'b0);
        end
      join
      tready_mode = 0;
      traffic_off();
      wait_ready();
      check_reset_values($sformatf("both resets %0d", i));
    end
    configure(32'd600, 32'd100);
    traffic_on();
    set_enable(1'b1);
    wait_opens(2);
    close_and_drain();
    check_counters("resets");
  endtask

  task automatic run_axil();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0] response;
    logic [1:0] read_response;
    longint write_edge;
    longint read_edge;
    logic [11:0] unmapped [11];
    logic [11:0] address;
    int largest;
    int together;
    power_up(32'h0700_0000);

    // every register at reset
    wait_ready();
    for (int a = 0; a <= 'h1c; a += 4) begin
      reg_read(12'(a), value);
    end
    check_reset_values("register reset values");

    // read and write back
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_EPOCH_NS, rnd());
      reg_read(REG_EPOCH_NS, value);
      reg_write(REG_GUARD_NS, rnd());
      reg_read(REG_GUARD_NS, value);
    end
    reg_write(REG_CTRL, 32'hffff_fffc);
    reg_read(REG_CTRL, value);

    // byte strobes
    reg_write(REG_EPOCH_NS, 32'h0000_0000);
    for (int strobe = 0; strobe < 16; strobe++) begin
      axil_write(REG_EPOCH_NS, rnd(), 4'(strobe), response, write_edge);
      reg_read(REG_EPOCH_NS, value);
      axil_write(REG_GUARD_NS, rnd(), 4'(strobe), response, write_edge);
      reg_read(REG_GUARD_NS, value);
    end
    axil_write(REG_CTRL, 32'h0000_0001, 4'he, response, write_edge);
    reg_read(REG_CTRL, value);

    // unmapped addresses
    unmapped = '{12'h020, 12'h024, 12'h0fc, 12'h114, 12'h118, 12'h11c, 12'h180, 12'h1a0, 12'h200, 12'h7fc, 12'hffc};
    foreach (unmapped[i]) begin
      axil_write(unmapped[i], 32'h0000_0001, 4'hf, response, write_edge);
      axil_read(unmapped[i], value, response, read_edge);
    end
    reg_read(REG_CTRL, value);
    reg_read(REG_EPOCH_NS, value);
    reg_read(REG_GUARD_NS, value);

    // writes to read-only registers change nothing
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_write(REG_OVERRUN_COUNT, 32'hffff_ffff);
    reg_write(REG_EPOCH_SEQ, 32'hffff_ffff);
    reg_write(REG_SLICE_BASE + 12'h024, 32'hffff_ffff);
    reg_write(REG_BIST_FAIL_LO, 32'hffff_ffff);
    check_reset_values("after writes to read-only registers");

    // a read and a write of one register accepted at one edge, the read presented 0 to 3 aclk cycles later
    configure(32'd1500, 32'd100);
    for (int i = 0; i < 6; i++) begin
      address = (i % 3 == 0) ? REG_EPOCH_NS : (i % 3 == 1) ? REG_GUARD_NS : REG_CTRL;
      together = 0;
      for (int delay = 0; delay < 4; delay++) begin
        fork
          axil_write(address, (address == REG_CTRL) ? 32'(delay % 2) : (address == REG_EPOCH_NS) ?
                     32'(rnd_range(1000, 2000)) : 32'(rnd_range(50, 150)), 4'hf, response, write_edge);
          axil_read(address, old_value, read_response, read_edge, 0, 1'b1, delay);
        join
        if (write_edge == read_edge) begin
          together++;
        end
      end
      if (together == 0) begin
        fail($sformatf("no read of 0x%03h was accepted at the edge of a write to it", address));
      end
    end
    reg_write(REG_CTRL, 32'd0);
    wait_drained();

    // address and data apart, slow response handshakes
    axil_write(REG_EPOCH_NS, 32'd111, 4'hf, response, write_edge, 3, 0, 2);
    reg_read(REG_EPOCH_NS, value);
    axil_write(REG_EPOCH_NS, 32'd222, 4'hf, response, write_edge, 0, 3, 4);
    axil_read(REG_EPOCH_NS, value, response, read_edge, 5);
    axil_write(REG_GUARD_NS, 32'd333, 4'hf, response, write_edge, 2, 2, 0);
    axil_read(REG_GUARD_NS, value, response, read_edge, 1);

    // counters, status and export cycles over a few epochs
    configure(32'd700, 32'd100);
    clear_flows();
    for (int s = 0; s < 4; s++) begin
      random_flows(s, 30);
    end
    gen_rate = 60;
    gen_bad_tag = 10;
    set_enable(1'b1);
    wait_opens(epochs_opened + 1);
    traffic_on();
    read_status(value);
    if (value[5:0] != 6'b100001) begin
      fail($sformatf("STATUS 0x%02h during an epoch, expected READY and RUNNING", value));
    end
    wait_opens(epochs_opened + 3);
    largest = 0;
    check_export_cycles("axil", largest);
    close_and_drain();
    read_status(value);
    if (value[5:0] != 6'b000001) begin
      fail($sformatf("STATUS 0x%02h when idle, expected READY", value));
    end
    check_counters("axil");
  endtask

  function automatic bit load_case(string name);
    string path;
    int fd;
    int epoch;
    path = {"tests/cases/", name, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("model case file missing: %s (written by model/gen_cases.py)", path));
      return 1'b0;
    end
    $fclose(fd);
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = '0;
    end
    $readmemh(path, case_words);
    case_digests = int'(case_words[0][31:16]);
    case_epochs = int'(case_words[0][15:0]);
    case_beats = int'(case_words[1][95:64]);
    if (case_epochs < 1 || 2 + case_digests + case_beats > CASE_WORDS || case_words[1][111:96] == 0) begin
      fail($sformatf("model case %s has a bad header", name));
      return 1'b0;
    end
    case_first.delete();
    epoch = 0;
    case_first.push_back(0);
    for (int i = 0; i < case_digests; i++) begin
      while (int'(case_words[2 + i][127:120]) > epoch) begin
        case_first.push_back(i);
        epoch++;
      end
    end
    while (epoch < case_epochs) begin
      case_first.push_back(case_digests);
      epoch++;
    end
    return 1'b1;
  endfunction

  // a BIST_START write whose address is taken before rst_n falls, with its data and a read presented just after:
  // neither may be taken while the core reset is active, and the start then runs. After an odd edge the core reset
  // becomes active at the edge that they meet, which still takes them
  task automatic run_reset_port();
    logic [31:0] status;
    logic [1:0] response;
    longint fall_edge;
    longint target;
    longint write_edge;
    longint read_edge;
    bit write_done;
    bit read_done;
    int k;
    power_up(32'h0200_0000);
    wait_ready();
    for (int variant = 0; variant < 2; variant++) begin
      // address alone
      @(posedge aclk);
      @(negedge clk);
      s_axil_awaddr = REG_CTRL;
      s_axil_awvalid = 1'b1;
      @(posedge aclk);
      if (!s_axil_awready) begin
        fail("bench: the address of the BIST_START write was not taken at once");
      end
      @(negedge clk);
      s_axil_awvalid = 1'b0;

      // rst_n falls after an even edge, then after an odd one; data and read meet the first aclk edge 3 or more later
      fall_edge = edge_count + 6 + ((edge_count + variant) % 2);
      target = fall_edge + 3 + (fall_edge + 3) % 2;
      wait_until_edge(fall_edge);
      rst_n = 1'b0;
      wait_until_edge(target - 1);
      s_axil_wdata = 32'h0000_0002;
      s_axil_wstrb = 4'h1;
      s_axil_wvalid = 1'b1;
      s_axil_araddr = REG_STATUS;
      s_axil_arvalid = 1'b1;
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
      write_edge = -1;
      read_edge = -1;
      write_done = 1'b0;
      read_done = 1'b0;
      response = 2'b11;
      k = 0;
      while (!(write_done && read_done) && k < 400) begin
        @(posedge aclk);
        if (s_axil_wvalid && s_axil_wready) begin
          write_edge = edge_count;
        end
        if (s_axil_arvalid && s_axil_arready) begin
          read_edge = edge_count;
        end
        if (s_axil_bvalid && s_axil_bready) begin
          write_done = 1'b1;
          response = s_axil_bresp;
        end
        if (s_axil_rvalid && s_axil_rready) begin
          read_done = 1'b1;
        end
        @(negedge clk);
        if (write_edge >= 0) begin
          s_axil_wvalid = 1'b0;
        end
        if (read_edge >= 0) begin
          s_axil_arvalid = 1'b0;
        end
        if (edge_count >= fall_edge + 32) begin
          rst_n = 1'b1;
        end
        k++;
      end
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      rst_n = 1'b1;
      note($sformatf("rst_n fell after edge %0d, core reset active from %0d, write data taken at %0d, read at %0d",
                     fall_edge, core_start_edge, write_edge, read_edge));
      if (!write_done || !read_done) begin
        fail("the write or the read was not answered after the core reset");
      end
      // the reset table: active at the first aclk edge after the clk edge that first samples rst_n low
      if (core_start_edge != fall_edge + 2 + fall_edge % 2) begin
        fail($sformatf("core reset active from edge %0d, the reset table gives %0d", core_start_edge,
                       fall_edge + 2 + fall_edge % 2));
      end
      if ((write_edge > core_start_edge && (core_release_edge < core_start_edge || write_edge <= core_release_edge))
          || (read_edge > core_start_edge && (core_release_edge < core_start_edge || read_edge <= core_release_edge)))
      begin
        fail($sformatf("write data taken at edge %0d and read at %0d, in the core reset (active from edge %0d to %0d)",
                       write_edge, read_edge, core_start_edge, core_release_edge));
      end
      if (response != RESP_OKAY) begin
        fail($sformatf("the BIST_START write was answered %0d", response));
      end

      // the start taken after release runs once the slices are ready
      wait_ready();
      k = 0;
      status = '0;
      while (!status[ST_BIST_DONE] && !status[ST_BIST_REFUSED] && k < 4000) begin
        wait_edges(100);
        read_status(status);
        k += 110;
      end
      if (!status[ST_BIST_DONE] || status[ST_BIST_FAIL] || status[ST_BIST_REFUSED]) begin
        fail($sformatf("STATUS is 0x%02h after the BIST_START write taken across rst_n: the start was lost", status));
      end
    end
  endtask

  // an epoch switches at its natural edge once the previous epoch's sweeps have ended, while that export's end
  // markers wait behind tready. its guard is held until the arbiter has taken them, and stays ended once they are,
  // when tod_ns has stepped back into the guard meanwhile
  task automatic run_marker_wait();
    logic [15:0] flows [4][$];
    logic [31:0] value;
    longint switch_edge;
    longint trailer_edge;
    int trailers;
    power_up(32'h0300_0000);
    configure(32'd1500, 32'd40);
    wait_ready();
    clear_flows();
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 20; k++) begin
        flows[s].push_back(fresh_flow(s));
      end
    end

    // epoch A: 40 records in every slice, all held behind tready
    set_enable(1'b1);
    wait_opens(1);
    tready_mode = 1;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 20; k++) begin
        push_schedule(s, open_edge_of[0] + 2 + k, flows[s][k], start_of[0] + 32'(2 + k), tag_of[0]);
        push_schedule(4 + s, open_edge_of[0] + 2 + k, flows[s][k], start_of[0] + 32'(102 + k), tag_of[0]);
      end
    end
    reg_write(REG_GUARD_NS, 32'd300);

    // B opens at A's natural edge, and every slice ends A's sweep long before B's own edge
    wait_opens(2);
    wait_until_edge(open_edge_of[1] + 1300);
    for (int s = 0; s < 4; s++) begin
      reg_read(REG_SLICE_BASE + 12'(32 * s) + REG_EXPORT_CYCLES, value);
      if (value != 32'd126) begin
        fail($sformatf("EXPORT_CYCLES(%0d) is %0d after A's sweep, expected 126", s, value));
      end
    end
    wait_until_edge(open_edge_of[1] + 1540);
    if (epochs_opened < 3) begin
      fail("epoch B did not switch at its natural edge after A's sweeps had ended");
      wait_opens(3);
    end
    switch_edge = open_edge_of[2];

    // B's guard is held for A's markers: a digest of B's tag after its guard time is still accepted
    wait_until_edge(switch_edge + 380);
    if (!guard_extended) begin
      fail("bench: B's guard is not held for A's end markers");
    end
    extension_certain = 1'b1;
    push_schedule(1, switch_edge + 400, flows[1][0], start_of[1] + 32'd50, tag_of[1]);
    wait_until_edge(switch_edge + 402);
    extension_certain = 1'b0;

    // tod_ns steps back into B's guard time, then the markers are taken: the guard ends with them
    tod_load_edge = switch_edge + 420;
    tod_load_value = start_of[2] + 32'd5;
    wait_until_edge(switch_edge + 430);
    trailers = trailers_seen;
    tready_mode = 0;
    wait_trailers(trailers + 1);
    trailer_edge = edge_count;
    wait_edges(2);
    if (guard_on) begin
      fail("bench: B's guard still runs after A's trailer");
    end
    push_schedule(2, trailer_edge + 4, flows[2][0], start_of[1] + 32'd60, tag_of[1]);
    wait_edges(40);

    set_enable(1'b0);
    wait_drained();
    check_counters("marker wait");
  endtask

  // a switch decided while the previous export is held keeps its decision when tod_ns steps back, and so does a
  // close decided by clearing ENABLE when ENABLE is set again before the switch
  task automatic run_tod_step();
    longint trailer_edge;
    int trailers_before;
    int seq;
    power_up(32'h0400_0000);
    trailers_before = trailers_seen;
    configure(32'd2000, 32'd20);
    wait_ready();
    late_switch_allowed = 1'b1;

    for (int round = 0; round < 2; round++) begin
      // epoch A: every bucket that fresh flows reach, held behind tready
      clear_flows();
      for (int s = 0; s < 4; s++) begin
        fresh_flows(s, 128);
      end
      if (round == 0) begin
        set_enable(1'b1);
      end
      wait_opens(epochs_opened + 1);
      seq = epochs_opened - 1;
      tready_mode = 1;
      for (int s = 0; s < 4; s++) begin
        foreach (flow_set[s][k]) begin
          push_schedule(s, open_edge_of[seq] + 2 + k, flow_set[s][k], start_of[seq] + 32'(2 + k), tag_of[seq]);
          push_schedule(4 + s, open_edge_of[seq] + 2 + k, flow_set[s][k], start_of[seq] + 32'(102 + k),
                        tag_of[seq]);
        end
      end
      wait_opens(seq + 2);

      if (round == 0) begin
        // B decides at its natural edge and waits for A's export, then tod_ns steps back to B's start plus 5 ns
        wait_until_edge(open_edge_of[seq + 1] + 2100);
        if (epochs_opened != seq + 2) begin
          fail("bench: B switched before A's export had finished");
        end
        tod_load_edge = edge_count + 2;
        tod_load_value = start_of[seq + 1] + 32'd5;
      end else begin
        // B decides to close when ENABLE is cleared, waits for A's export, and ENABLE is set again
        wait_until_edge(open_edge_of[seq + 1] + 300);
        reg_write(REG_CTRL, 32'd0);
        wait_edges(100);
        reg_write(REG_CTRL, 32'd1);
      end
      wait_edges(100);
      if (epochs_opened != seq + 2) begin
        fail("bench: B switched while A's export was held");
      end

      // A's export ends: B switches with it
      tready_mode = 0;
      wait_trailers(trailers_before + seq + 1);
      trailer_edge = edge_count;
      while (epochs_opened < seq + 3 && edge_count < trailer_edge + 40) begin
        @(negedge clk);
      end
      if (epochs_opened < seq + 3) begin
        fail($sformatf("epoch B did not switch when A's export ended (round %0d): its decision was dropped", round));
        wait_opens(seq + 3);
      end
      note($sformatf("round %0d: A's trailer at edge %0d, B switched at %0d", round, trailer_edge,
                     open_edge_of[seq + 2]));
    end

    set_enable(1'b0);
    wait_drained();
    check_counters("tod step");
  endtask

  task automatic run_model();
    logic [127:0] word;
    int k;
    longint accept_edge;
    for (int c = 0; c < CASE_COUNT; c++) begin
      if (!load_case(CASE_NAMES[c])) begin
        continue;
      end
      note($sformatf("case %s: %0d digests, %0d epochs, %0d beats", CASE_NAMES[c], case_digests, case_epochs,
                     case_beats));
      tod_step = case_words[1][111:96];
      model_mode = 1'b1;
      power_up(case_words[0][63:32]);
      for (int j = 0; j < case_beats; j++) begin
        word = case_words[2 + case_digests + j];
        if (word[119]) begin
          expected_trailers.push_back({24'd0, word[127:120], word[63:0]});
        end else begin
          expected_records[word[1:0]].push_back({24'd0, word[127:120], word[63:0]});
        end
      end
      configure(case_words[0][127:96], case_words[0][95:64]);
      wait_ready();
      model_scheduled = 0;
      model_active = 1'b1;
      set_enable(1'b1);
      wait_opens(case_epochs);
      reg_write_at(REG_CTRL, 32'd0, open_edge_of[case_epochs - 1] + longint'(case_words[1][127:112]), accept_edge);
      k = 0;
      while (pending_beats() > 0 && k < 400000) begin
        @(negedge clk);
        k++;
      end
      if (pending_beats() > 0) begin
        fail($sformatf("case %s: %0d expected beats never arrived", CASE_NAMES[c], pending_beats()));
      end
      wait_drained();
      if (epochs_opened != case_epochs) begin
        fail($sformatf("case %s: %0d epochs opened, the case has %0d", CASE_NAMES[c], epochs_opened, case_epochs));
      end
      for (int s = 0; s < 4; s++) begin
        if (cross_records[s].size() != 0) begin
          fail($sformatf("case %s: bench scoreboard has %0d records of slice %0d more than the model case",
                         CASE_NAMES[c], cross_records[s].size(), s));
        end
      end
      check_counters($sformatf("case %s", CASE_NAMES[c]));
      model_active = 1'b0;
      model_mode = 1'b0;
      tod_step = 32'd1;
    end
  endtask

  // main

  longint watchdog_edges;

  always @(negedge clk) begin
    if (edge_count > watchdog_edges) begin
      $display("BENCH FAIL [%s] watchdog: the run did not finish within %0d cycles", test_name, watchdog_edges);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    int unsigned seed;
    errors = 0;
    random_state = 32'h1234_5678;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (seed * 32'h9e37_79b9);
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    rst_n = 1'b0;
    aresetn = 1'b0;
    tod_ns = 32'd0;
    tod_step = 32'd1;
    tod_load_edge = -1;
    tod_load_value = 32'd0;
    for (int p = 0; p < 8; p++) begin
      port_valid[p] = 1'b0;
      port_flow[p] = '0;
      port_stamp[p] = '0;
      port_tag[p] = '0;
    end
    m_axis_tready = 1'b1;
    tready_mode = 0;
    tready_percent = 100;
    tready_period = 8;
    tready_low = 0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    axil_abort = 1'b1;
    write_lag = 0;
    core_sync1 = 1'b0;
    core_active = 1'b1;
    core_history = '{1'b1, 1'b1, 1'b1};
    rst_n_seen = 1'b0;
    core_start_edge = 0;
    core_release_edge = -1;
    stream_ignore = 1'b1;
    areset_sync1 = 1'b0;
    areset_sync2 = 1'b0;
    areset_active = 1'b1;
    areset_start_edge = 0;
    areset_release_edge = -1;
    monitor_armed = 1'b0;
    first_open_pending = 1'b0;
    tod_at_release = '0;
    guard_at_release = '0;
    register_reset();
    enable_history = '{1'b0, 1'b0};
    epoch_history = '{EPOCH_NS_RESET, EPOCH_NS_RESET};
    guard_history = '{GUARD_NS_RESET, GUARD_NS_RESET};
    enable_clear_edge = -1000;
    tod_last = '0;
    tod_last2 = '0;
    tod_last3 = '0;
    sampled_judge = 1'b0;
    sampled_tod = '0;
    seq_open = 0;
    start_open = '0;
    epoch_len_open = EPOCH_NS_RESET;
    guard_len_open = GUARD_NS_RESET;
    retired_tag = '0;
    retired_seq = 0;
    retired_start = '0;
    retired_guard = '0;
    base = '{32'd0, 32'd0};
    late_switch_allowed = 1'b0;
    extension_certain = 1'b0;
    model_mode = 1'b0;
    model_active = 1'b0;
    model_scheduled = 0;
    exports_made = 0;
    trailers_seen = 0;
    records_seen = 0;
    watch_seq = -1;
    watch_left = 0;
    watch_started = 1'b0;
    stream_check_off = 1'b1;
    axil_check_off = 1'b1;
    unknown_check_on = 1'b0;
    model_flush();
    generator_defaults();
    clear_flows();
    watchdog_edges = 400000;

    case (test_name)
      "workload": run_workload();
      "model": run_model();
      "hazards": run_hazards();
      "saturation": run_saturation();
      "epochs": run_epochs();
      "backpressure": run_backpressure();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "resets": begin
        run_resets();
        run_reset_port();
      end
      "axil": run_axil();
      "waits": begin
        run_marker_wait();
        run_tod_step();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_edges(50);
    if (pending_beats() > 0) begin
      fail($sformatf("%0d expected beats still pending at the end", pending_beats()));
    end
    note($sformatf("%0d records, %0d trailers, %0d epochs checked", records_seen, trailers_seen, exports_made));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
