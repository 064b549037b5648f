module lda_slice_tb;
  import lda_tb_pkg::*;

  localparam int REC_BITS = lda_pkg::REC_BITS;
  localparam int SWEEP_START_DELAY = lda_pkg::SWEEP_START_DELAY;
  localparam int RESET_CYCLES = 32;
  localparam int CREDIT_DELAY = 3;
  localparam int FLOWS = 40;
  localparam int MAX_MESSAGES = 200;

  // clock
  logic clk;
  real period_ns;
  real high_ns;
  real low_ns;
  longint edge_count;

  logic rst_n;

  // digest ports, 0 ingress and 1 egress
  logic        port_valid [2];
  logic [15:0] port_flow [2];
  logic [31:0] port_stamp [2];
  logic [1:0]  port_tag [2];

  // epoch control as the spine drives it
  logic [1:0]  ep_tag;
  logic [31:0] ep_base [2];
  logic        ep_run;
  logic        ep_late_ok;
  logic        exp_start;

  // records toward the spine
  logic                rec_valid;
  logic [REC_BITS-1:0] rec_data;
  logic                rec_last;
  logic                rec_credit;

  // status
  logic                                  ready;
  logic                                  exp_done;
  logic                                  exp_stall;
  logic [1:0]                            cnt_ok;
  logic [1:0]                            cnt_drop;
  logic [7:0]                            bist_fail;
  logic [lda_pkg::SLICE_SCAN_CHAINS-1:0] scan_out;

  lda_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ig_valid    (port_valid[0]),
    .ig_flow     (port_flow[0]),
    .ig_time     (port_stamp[0]),
    .ig_epoch    (port_tag[0]),
    .eg_valid    (port_valid[1]),
    .eg_flow     (port_flow[1]),
    .eg_time     (port_stamp[1]),
    .eg_epoch    (port_tag[1]),
    .ep_tag      (ep_tag),
    .ep_base0    (ep_base[0]),
    .ep_base1    (ep_base[1]),
    .ep_run      (ep_run),
    .ep_late_ok  (ep_late_ok),
    .exp_start   (exp_start),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_last    (rec_last),
    .rec_credit  (rec_credit),
    .ready       (ready),
    .exp_done    (exp_done),
    .exp_stall   (exp_stall),
    .cnt_ig_ok   (cnt_ok[0]),
    .cnt_eg_ok   (cnt_ok[1]),
    .cnt_ig_drop (cnt_drop[0]),
    .cnt_eg_drop (cnt_drop[1]),
    .bist_en     (1'b0),
    .bist_cmd    ('0),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // clock generation
  initial begin
    clk = 1'b0;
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

  // inputs as the slice's port registers sample them
  logic        sampled_rst_n;
  logic        sampled_valid [2];
  logic [15:0] sampled_flow [2];
  logic [31:0] sampled_stamp [2];
  logic [1:0]  sampled_tag [2];
  logic [1:0]  sampled_ep_tag;
  logic [31:0] sampled_base [2];
  logic        sampled_run;
  logic        sampled_late_ok;
  logic        sampled_exp_start;

  always @(posedge clk) begin
    sampled_rst_n = rst_n;
    for (int side = 0; side < 2; side++) begin
      sampled_valid[side] = port_valid[side];
      sampled_flow[side] = port_flow[side];
      sampled_stamp[side] = port_stamp[side];
      sampled_tag[side] = port_tag[side];
      sampled_base[side] = ep_base[side];
    end
    sampled_ep_tag = ep_tag;
    sampled_run = ep_run;
    sampled_late_ok = ep_late_ok;
    sampled_exp_start = exp_start;
  end

  // scoreboard: buckets by side, row, parity and index
  logic [63:0]         buckets [2][2][2][128];
  logic [REC_BITS-1:0] expected_records [$];
  bit                  pulse_ok [2];
  bit                  pulse_drop [2];
  longint              accepted_total [2];
  longint              dropped_total [2];

  function automatic void clear_buckets(int parity);
    for (int side = 0; side < 2; side++) begin
      for (int row = 0; row < 2; row++) begin
        for (int index = 0; index < 128; index++) begin
          buckets[side][row][parity][index] = '0;
        end
      end
    end
  endfunction

  function automatic string record_text(logic [REC_BITS-1:0] record);
    return $sformatf("flow %h count %0d loss %0d delay %0d", record[15:0], record[30:16], record[45:31],
                     record[75:46]);
  endfunction

  // a digest sampled at this edge, judged with the control sampled at the same edge
  function automatic bit judge(int side);
    bit accept;
    bit parity;
    logic [29:0] rebased;
    logic [6:0] index;
    accept = ready && ((sampled_run && sampled_tag[side] == sampled_ep_tag)
                       || (sampled_late_ok && sampled_tag[side] == sampled_ep_tag - 2'd1));
    if (!accept) begin
      return 1'b0;
    end
    parity = sampled_tag[side][0];
    rebased = rebase(sampled_stamp[side], sampled_base[parity]);
    for (int row = 0; row < 2; row++) begin
      index = bucket_index(row, sampled_flow[side]);
      buckets[side][row][parity][index] = bucket_update(buckets[side][row][parity][index], sampled_flow[side],
                                                        rebased);
    end
    return 1'b1;
  endfunction

  // records of the retired parity in sweep order, index ascending and row 0 first
  function automatic void make_export(bit parity);
    logic [63:0] beat;
    logic [31:0] sum_difference;
    int made;
    made = 0;
    for (int index = 0; index < 128; index++) begin
      for (int row = 0; row < 2; row++) begin
        if (bucket_pair(buckets[0][row][parity][index], buckets[1][row][parity][index], 2'd0, beat)) begin
          sum_difference = buckets[1][row][parity][index][46:15] - buckets[0][row][parity][index][46:15];
          expected_records.push_back({sum_difference[29:0], beat[32:18], beat[47:33], beat[63:48]});
          made++;
        end
      end
    end
    clear_buckets(parity);
    note($sformatf("export of parity %0d: %0d records expected", parity, made));
  endfunction

  // export and receive state
  typedef enum int {EXPORT_IDLE, EXPORT_STARTED, EXPORT_SWEEPING, EXPORT_SWEPT} export_state_t;

  export_state_t export_state;
  longint        export_start_edge;
  bit            marker_taken;
  int            done_low_cycles;
  int            export_stalls;
  int            stalls_total;
  int            exports_checked;
  int            sweep_shortest;
  int            sweep_longest;
  int            records_checked;
  int            loss_records [2];
  int            lossless_records;
  bit            export_parity;
  bit            receive_queue [$];
  bit            credit_pipe [CREDIT_DELAY];
  int            drain_percent;
  int            drain_hold;
  longint        drain_hold_until;

  // reset tracking
  bit     in_reset;
  longint release_edge;
  bit     ready_seen;
  bit     ready_late;

  function automatic void reset_edge();
    if (ready || rec_valid || rec_last || !exp_done || exp_stall || bist_fail != '0) begin
      fail($sformatf("outputs in reset: ready %0d rec_valid %0d rec_last %0d exp_done %0d exp_stall %0d bist_fail %h",
                     ready, rec_valid, rec_last, exp_done, exp_stall, bist_fail));
    end
    if (!in_reset && expected_records.size() > 0) begin
      note($sformatf("reset with %0d records of the export not yet sent", expected_records.size()));
    end
    in_reset = 1'b1;
    ready_seen = 1'b0;
    ready_late = 1'b0;
    clear_buckets(0);
    clear_buckets(1);
    expected_records.delete();
    receive_queue.delete();
    for (int i = 0; i < CREDIT_DELAY; i++) begin
      credit_pipe[i] = 1'b0;
    end
    rec_credit = 1'b0;
    export_state = EXPORT_IDLE;
    marker_taken = 1'b0;
    done_low_cycles = 0;
    export_stalls = 0;
  endfunction

  function automatic void ready_edge();
    longint since;
    if (in_reset) begin
      in_reset = 1'b0;
      release_edge = edge_count;
    end
    since = edge_count - release_edge;
    if (ready && !ready_seen) begin
      ready_seen = 1'b1;
      if (since < 127 || since > 132) begin
        fail($sformatf("ready rose %0d edges after the reset ended, expected after the clear of 128 cycles", since));
      end
    end else if (!ready && ready_seen) begin
      fail("ready fell without a reset");
      ready_seen = 1'b0;
    end else if (!ready && !ready_late && since > 132) begin
      fail("ready did not rise after the clear");
      ready_late = 1'b1;
    end
  endfunction

  function automatic void export_edge();
    int sweep;
    if (sampled_exp_start) begin
      if (export_state != EXPORT_IDLE) begin
        fail("exp_start while the previous export is still running");
      end
      export_parity = !sampled_ep_tag[0];
      make_export(export_parity);
      export_state = EXPORT_STARTED;
      export_start_edge = edge_count;
      marker_taken = 1'b0;
      done_low_cycles = 0;
      export_stalls = 0;
      if (drain_hold > 0) begin
        drain_hold_until = edge_count + drain_hold;
      end
    end
    if (exp_stall) begin
      export_stalls++;
      stalls_total++;
      if (exp_done) begin
        fail("exp_stall pulse outside a sweep");
      end
    end
    if (!exp_done) begin
      if (export_state == EXPORT_STARTED) begin
        export_state = EXPORT_SWEEPING;
      end else if (export_state != EXPORT_SWEEPING) begin
        fail("exp_done low without exp_start");
      end
      done_low_cycles++;
    end else if (export_state == EXPORT_SWEEPING) begin
      sweep = done_low_cycles - export_stalls - SWEEP_START_DELAY;
      if (trace) begin
        note($sformatf("sweep of %0d cycles, %0d stalled", sweep, export_stalls));
      end
      if (sweep < 120 || sweep > 136) begin
        fail($sformatf("exp_done low for %0d cycles with %0d stall pulses, a sweep of %0d cycles, expected 120 to 136",
                       done_low_cycles, export_stalls, sweep));
      end
      if (exports_checked == 0 || sweep < sweep_shortest) begin
        sweep_shortest = sweep;
      end
      if (exports_checked == 0 || sweep > sweep_longest) begin
        sweep_longest = sweep;
      end
      exports_checked++;
      export_state = marker_taken ? EXPORT_IDLE : EXPORT_SWEPT;
    end else if (export_state == EXPORT_STARTED && edge_count - export_start_edge > 3) begin
      fail("exp_done did not fall within 3 cycles of exp_start");
      export_state = EXPORT_SWEPT;
    end
  endfunction

  function automatic void record_edge();
    logic [REC_BITS-1:0] head;
    if (rec_last && !rec_valid) begin
      fail("rec_last without rec_valid");
    end
    if (!rec_valid) begin
      return;
    end
    if (receive_queue.size() >= RECEIVE_BEATS) begin
      fail($sformatf("beat sent with no credit, %0d beats already held", receive_queue.size()));
    end else begin
      receive_queue.push_back(rec_last);
    end
    if (rec_last) begin
      if (rec_data != '0) begin
        fail($sformatf("end marker with data %h", rec_data));
      end
      if (export_state == EXPORT_IDLE) begin
        fail("end marker without an export");
      end
      if (expected_records.size() > 0) begin
        fail($sformatf("end marker with %0d records missing, the first %s", expected_records.size(),
                       record_text(expected_records[0])));
        expected_records.delete();
      end
      return;
    end
    if (expected_records.size() == 0) begin
      fail($sformatf("unexpected record %s", record_text(rec_data)));
      return;
    end
    head = expected_records.pop_front();
    records_checked++;
    if (rec_data != head) begin
      fail($sformatf("record of parity %0d: expected %s, seen %s", export_parity, record_text(head),
                     record_text(rec_data)));
    end else if (head[45:31] != '0) begin
      loss_records[export_parity]++;
    end else begin
      lossless_records++;
    end
  endfunction

  // the receive buffer takes beats and returns one credit for each, a few cycles later
  function automatic void receive_edge();
    bit marker;
    rec_credit = credit_pipe[0];
    for (int i = 0; i < CREDIT_DELAY - 1; i++) begin
      credit_pipe[i] = credit_pipe[i + 1];
    end
    credit_pipe[CREDIT_DELAY - 1] = 1'b0;
    if (receive_queue.size() == 0 || edge_count < drain_hold_until || rnd() % 100 >= 32'(drain_percent)) begin
      return;
    end
    marker = receive_queue.pop_front();
    credit_pipe[CREDIT_DELAY - 1] = 1'b1;
    if (marker) begin
      marker_taken = 1'b1;
      if (export_state == EXPORT_SWEPT) begin
        export_state = EXPORT_IDLE;
      end
    end
  endfunction

  // the monitor's state starts in a block of its own, because Verilator's lifetime optimization would otherwise carry
  // these starting values to the reads at the end of the main block
  initial begin
    errors = 0;
    rec_credit = 1'b0;
    for (int side = 0; side < 2; side++) begin
      sampled_valid[side] = 1'b0;
      sampled_flow[side] = '0;
      sampled_stamp[side] = '0;
      sampled_tag[side] = '0;
      sampled_base[side] = '0;
      pulse_ok[side] = 1'b0;
      pulse_drop[side] = 1'b0;
      accepted_total[side] = 0;
      dropped_total[side] = 0;
      loss_records[side] = 0;
    end
    sampled_rst_n = 1'b0;
    sampled_ep_tag = '0;
    sampled_run = 1'b0;
    sampled_late_ok = 1'b0;
    sampled_exp_start = 1'b0;
    for (int i = 0; i < CREDIT_DELAY; i++) begin
      credit_pipe[i] = 1'b0;
    end
    clear_buckets(0);
    clear_buckets(1);
    export_state = EXPORT_IDLE;
    export_start_edge = 0;
    export_parity = 1'b0;
    marker_taken = 1'b0;
    done_low_cycles = 0;
    export_stalls = 0;
    stalls_total = 0;
    exports_checked = 0;
    sweep_shortest = 0;
    sweep_longest = 0;
    records_checked = 0;
    lossless_records = 0;
    drain_hold_until = 0;
    in_reset = 1'b1;
    release_edge = 0;
    ready_seen = 1'b0;
    ready_late = 1'b0;
  end

  // monitor, after each edge
  always @(negedge clk) begin
    if (edge_count > 0) begin
      for (int side = 0; side < 2; side++) begin
        if (cnt_ok[side] != (sampled_rst_n && pulse_ok[side])
            || cnt_drop[side] != (sampled_rst_n && pulse_drop[side])) begin
          fail($sformatf("side %0d count pulses ok %0d drop %0d, expected ok %0d drop %0d", side, cnt_ok[side],
                         cnt_drop[side], sampled_rst_n && pulse_ok[side], sampled_rst_n && pulse_drop[side]));
        end
        pulse_ok[side] = 1'b0;
        pulse_drop[side] = 1'b0;
      end
      if (!sampled_rst_n) begin
        reset_edge();
      end else begin
        ready_edge();
        if (bist_fail != '0) begin
          fail($sformatf("bist_fail %h without BIST", bist_fail));
        end
        for (int side = 0; side < 2; side++) begin
          if (sampled_valid[side]) begin
            if (judge(side)) begin
              pulse_ok[side] = 1'b1;
              accepted_total[side]++;
            end else begin
              pulse_drop[side] = 1'b1;
              dropped_total[side]++;
            end
          end
        end
        export_edge();
        record_edge();
        receive_edge();
      end
    end
  end

  // traffic: one flow set for each epoch, each flow with its own delay, a third of them losing packets
  logic [15:0]  flow_value [FLOWS];
  int           flow_delay [FLOWS];
  bit           flow_lossy [FLOWS];
  int           recent [4];
  logic [31:0]  tod;
  bit           gen_on;
  int           gen_rate;
  int           early_left;
  scheduled_t   egress_pending [$];
  bit           probe_on;
  scheduled_t   probe;
  scheduled_t   probes [$];

  // flow 0 takes bucket 0 of row 0, the first that the sweep reads, and its delay outlasts the guard, so that its
  // egress is still pending at the switch and can be held back for the last cycles of the guard
  function automatic void new_flows();
    for (int i = 0; i < FLOWS; i++) begin
      flow_value[i] = 16'(rnd());
      flow_delay[i] = 16 + int'(rnd() % 160);
      flow_lossy[i] = (i % 3 == 1);
    end
    flow_delay[0] = 240;
    while (bucket_index(0, flow_value[0]) != 7'd0) begin
      flow_value[0] = 16'(rnd());
    end
    for (int i = 0; i < 4; i++) begin
      recent[i] = i;
    end
  endfunction

  // a quarter of the picks repeat one of the last four, for hits on one bucket 1 to 4 cycles apart
  function automatic int pick_flow();
    int slot;
    if (edge_count % 16 == 0) begin
      slot = 0;
    end else if (rnd() % 4 == 0) begin
      slot = recent[rnd() % 4];
    end else begin
      slot = int'(rnd() % FLOWS);
    end
    for (int i = 3; i > 0; i--) begin
      recent[i] = recent[i - 1];
    end
    recent[0] = slot;
    return slot;
  endfunction

  function automatic void drive_digests();
    int slot;
    int latency;
    int chosen;
    scheduled_t item;
    tod = tod + 32'd1;

    // ingress
    port_valid[0] = 1'b0;
    port_flow[0] = 16'(rnd());
    port_stamp[0] = rnd();
    port_tag[0] = 2'(rnd());
    if (gen_on && rnd() % 100 < 32'(gen_rate)) begin
      slot = pick_flow();
      port_valid[0] = 1'b1;
      port_flow[0] = flow_value[slot];
      port_stamp[0] = tod + (rnd() % 4);
      port_tag[0] = ep_tag;
      if (early_left > 0) begin
        port_stamp[0] = ep_base[ep_tag[0]] - (1 + rnd() % 12);
        early_left--;
      end
      if (rnd() % 100 < 3) begin
        port_tag[0] = ep_tag + 2'(1 + rnd() % 2);
      end
      if (!(flow_lossy[slot] && rnd() % 100 < 30)) begin
        latency = flow_delay[slot] + int'(rnd() % 4);
        item.edge_number = edge_count + latency;
        item.flow = port_flow[0];
        item.stamp = port_stamp[0] + 32'(latency);
        item.tag = port_tag[0];
        egress_pending.push_back(item);
      end
    end

    // egress, the earliest due first
    port_valid[1] = 1'b0;
    port_flow[1] = 16'(rnd());
    port_stamp[1] = rnd();
    port_tag[1] = 2'(rnd());
    if (probe_on) begin
      probe_on = 1'b0;
      port_valid[1] = 1'b1;
      port_flow[1] = probe.flow;
      port_stamp[1] = probe.stamp;
      port_tag[1] = probe.tag;
      return;
    end
    chosen = -1;
    for (int i = 0; i < egress_pending.size(); i++) begin
      if (egress_pending[i].edge_number <= edge_count
          && (chosen < 0 || egress_pending[i].edge_number < egress_pending[chosen].edge_number)) begin
        chosen = i;
      end
    end
    if (chosen >= 0) begin
      item = egress_pending[chosen];
      egress_pending.delete(chosen);
      port_valid[1] = 1'b1;
      port_flow[1] = item.flow;
      port_stamp[1] = item.stamp;
      port_tag[1] = item.tag;
    end
  endfunction

  // the two pending egress digests of a flow that are due last, taken out of the schedule
  function automatic void take_probes(logic [15:0] flow, logic [1:0] tag);
    int chosen;
    probes.delete();
    repeat (2) begin
      chosen = -1;
      for (int i = 0; i < egress_pending.size(); i++) begin
        if (egress_pending[i].flow == flow && egress_pending[i].tag == tag
            && (chosen < 0 || egress_pending[i].edge_number > egress_pending[chosen].edge_number)) begin
          chosen = i;
        end
      end
      if (chosen >= 0) begin
        probes.push_back(egress_pending[chosen]);
        egress_pending.delete(chosen);
      end
    end
  endfunction

  // sequence steps, each driving the inputs for the next edge
  task automatic cycle();
    @(negedge clk);
    drive_digests();
  endtask

  task automatic cycles(int n);
    repeat (n) begin
      cycle();
    end
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    ep_tag = 2'd0;
    ep_run = 1'b0;
    ep_late_ok = 1'b0;
    exp_start = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int k;
    k = 0;
    while (!ready && k < 400) begin
      cycle();
      k++;
    end
    if (!ready) begin
      fail("the slice did not become ready");
    end
    cycles(8);
  endtask

  // the epoch timer waits for the previous export before a switch
  task automatic wait_export_done();
    int k;
    k = 0;
    while (export_state != EXPORT_IDLE && k < 4000) begin
      cycle();
      k++;
    end
    if (export_state != EXPORT_IDLE) begin
      fail("the export did not end");
    end
  endtask

  task automatic open_epoch(logic [1:0] tag, logic [31:0] start);
    new_flows();
    tod = start;
    ep_base[tag[0]] = start;
    ep_tag = tag;
    ep_run = 1'b1;
    early_left = 4;
  endtask

  task automatic switch_epoch(bit run, logic [31:0] start);
    logic [1:0] tag;
    wait_export_done();
    tag = ep_tag + 2'd1;
    take_probes(flow_value[0], ep_tag);
    ep_base[tag[0]] = run ? start : tod;
    ep_tag = tag;
    ep_run = run;
    ep_late_ok = 1'b1;
    if (run) begin
      new_flows();
      tod = start;
      early_left = 4;
    end
  endtask

  // a retired egress digest in the last cycle of the guard is taken, one sampled with exp_start is not
  task automatic guard_and_export(int guard_cycles);
    cycles(guard_cycles - 2);
    if (probes.size() < 2) begin
      fail("bench: no egress of flow 0 pending at the switch");
    end
    for (int i = 0; i < 2; i++) begin
      if (probes.size() > 0) begin
        probe = probes.pop_front();
        probe_on = 1'b1;
      end
      cycle();
    end
    ep_late_ok = 1'b0;
    exp_start = 1'b1;
    cycle();
    exp_start = 1'b0;
  endtask

  task automatic run_epochs(logic [31:0] starts [], int mid_reset);
    open_epoch(2'd1, starts[0]);
    cycles(600);
    for (int k = 1; k < starts.size(); k++) begin
      switch_epoch(1'b1, starts[k]);
      guard_and_export(200);
      if (k == mid_reset) begin
        cycles(100);
        note($sformatf("core reset in the export of epoch %0d, %0d beats held", k, receive_queue.size()));
        core_reset();
        wait_ready();
        return;
      end
      cycles(400);
    end
    switch_epoch(1'b0, '0);
    guard_and_export(200);
  endtask

  task automatic finish_traffic();
    gen_on = 1'b0;
    cycles(300);
    wait_export_done();
    cycles(40);
    if (egress_pending.size() > 0) begin
      fail($sformatf("%0d egress digests never sent", egress_pending.size()));
    end
  endtask

  // tests

  // bases of one parity are complements, so every base bit is seen at 0 and at 1, and the last wraps the time of day
  task automatic run_traffic();
    gen_rate = 80;
    drain_percent = 85;
    drain_hold = 0;
    core_reset();
    wait_ready();
    run_epochs('{32'h0123_4568, 32'h7654_3210, 32'hFEDC_BA97, 32'h89AB_CDEF, 32'hFFFF_FF00}, -1);
    finish_traffic();
  endtask

  // the receive buffer holds its beats for 150 cycles after each exp_start, so the export queue fills and the sweep
  // stalls, and a core reset falls in one export with records queued and credits out
  task automatic run_credits();
    gen_rate = 100;
    drain_percent = 40;
    drain_hold = 150;
    core_reset();
    wait_ready();
    run_epochs('{32'h0123_4568, 32'h7654_3210, 32'hFEDC_BA97}, 2);
    run_epochs('{32'hA5C3_0F1C, 32'h5A3C_F0E3, 32'h5A3C_F0E0}, -1);
    finish_traffic();
    if (stalls_total == 0) begin
      fail("no sweep stalled on a full export queue");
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
    random_state = 32'h2468_ace1;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (seed * 32'h9e37_79b9);
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    watchdog_edges = 30000;
    rst_n = 1'b0;
    ep_tag = 2'd0;
    ep_base = '{32'd0, 32'd0};
    ep_run = 1'b0;
    ep_late_ok = 1'b0;
    exp_start = 1'b0;
    for (int side = 0; side < 2; side++) begin
      port_valid[side] = 1'b0;
      port_flow[side] = '0;
      port_stamp[side] = '0;
      port_tag[side] = '0;
    end
    drain_percent = 100;
    drain_hold = 0;
    tod = 32'h0000_1000;
    gen_on = 1'b1;
    gen_rate = 80;
    early_left = 0;
    probe_on = 1'b0;
    probe = '0;
    new_flows();

    case (test_name)
      "traffic": run_traffic();
      "credits": run_credits();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (expected_records.size() > 0 || receive_queue.size() > 0 || export_state != EXPORT_IDLE) begin
      fail($sformatf("at the end %0d records expected, %0d beats held, export state %0d", expected_records.size(),
                     receive_queue.size(), export_state));
    end
    if (loss_records[0] == 0 || loss_records[1] == 0 || lossless_records == 0) begin
      fail($sformatf("too few records checked: %0d and %0d with loss (parity 0, 1), %0d without", loss_records[0],
                     loss_records[1], lossless_records));
    end
    note($sformatf("digests accepted %0d ingress %0d egress, discarded %0d ingress %0d egress", accepted_total[0],
                   accepted_total[1], dropped_total[0], dropped_total[1]));
    note($sformatf("%0d records checked, %0d and %0d with loss (parity 0, 1), %0d without", records_checked,
                   loss_records[0], loss_records[1], lossless_records));
    note($sformatf("%0d sweeps of %0d to %0d cycles, %0d stalled cycles", exports_checked, sweep_shortest,
                   sweep_longest, stalls_total));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
