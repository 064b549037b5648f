module lda_epoch_timer
  import lda_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [TIME_BITS-1:0] tod_ns,
  input  logic                 enable,
  input  logic [31:0]          epoch_ns,
  input  logic [31:0]          guard_ns,

  input  logic [3:0]           slice_ready,
  input  logic [3:0]           exp_done,
  input  logic                 markers_taken,

  input  logic                 bist_request,
  input  logic                 bist_busy,
  input  logic                 path_empty,
  output logic                 bist_accept,
  output logic                 bist_refuse,

  output logic [TAG_BITS-1:0]  ep_tag,
  output logic [TIME_BITS-1:0] ep_base0,
  output logic [TIME_BITS-1:0] ep_base1,
  output logic                 ep_run,
  output logic                 ep_late_ok,
  output logic                 exp_start,
  output logic                 export_active,

  output logic [31:0]          overrun_count,
  output logic [31:0]          epoch_seq
);

  logic [TIME_BITS-1:0] tod_q;
  logic [TIME_BITS-1:0] start;
  logic [31:0]          epoch_length;
  logic [31:0]          open_guard_length;
  logic [31:0]          guard_length;
  logic                 settle;
  logic                 waiting;
  logic                 markers_pending;
  logic                 switch_decided;
  logic                 guard_decided;
  logic [3:0]           done_fell;

  // time of day port register
  always_ff @(posedge clk) begin
    tod_q <= tod_ns;
  end

  // elapsed time since the last switch, or since reset while settling
  logic [TIME_BITS-1:0] elapsed;
  logic                 epoch_due;
  logic                 guard_due;

  assign elapsed = tod_q - start;
  assign epoch_due = (elapsed >= epoch_length);
  assign guard_due = (elapsed >= guard_length);

  // open, switch and bist decisions, bist first
  logic                all_ready;
  logic                previous_clear;
  logic                switch_want;
  logic                switch_go;
  logic                open_go;
  logic                advance;
  logic                bist_idle;
  logic [TAG_BITS-1:0] next_tag;
  logic                guard_end;
  logic                export_end;

  assign all_ready = &slice_ready;
  // a switch waits for the previous guard and sweep. The previous export's end markers hold only an open and a bist
  // start, and a decision to switch or to end the guard stands while it waits, whatever tod_ns does meanwhile
  assign previous_clear = !ep_late_ok && !export_active;
  assign switch_want = ep_run && (epoch_due || !enable || switch_decided);
  assign switch_go = switch_want && previous_clear;
  assign open_go = !ep_run && enable && all_ready && !settle && previous_clear && !markers_pending && !bist_busy
                   && !bist_request;
  assign advance = switch_go || open_go;
  assign next_tag = ep_tag + 1'b1;

  assign bist_idle = !ep_run && previous_clear && !markers_pending && path_empty && !bist_busy;
  assign bist_accept = bist_request && bist_idle;
  assign bist_refuse = bist_request && !bist_idle;

  assign guard_end = ep_late_ok && (guard_due || guard_decided) && !markers_pending;
  assign export_end = export_active && (&done_fell) && (&exp_done);

  // phase state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ep_tag <= '0;
      ep_run <= 1'b0;
      ep_late_ok <= 1'b0;
      exp_start <= 1'b0;
      export_active <= 1'b0;
      markers_pending <= 1'b0;
      switch_decided <= 1'b0;
      guard_decided <= 1'b0;
      done_fell <= 4'h0;
      settle <= 1'b1;
      waiting <= 1'b0;
      overrun_count <= '0;
      epoch_seq <= '0;
    end else begin
      if (advance) begin
        ep_tag <= next_tag;
        ep_run <= enable;
      end
      if (advance && enable) begin
        epoch_seq <= epoch_seq + 1'b1;
      end

      if (switch_go) begin
        ep_late_ok <= 1'b1;
      end else if (guard_end) begin
        ep_late_ok <= 1'b0;
      end

      if (advance) begin
        switch_decided <= 1'b0;
      end else if (switch_want) begin
        switch_decided <= 1'b1;
      end

      if (guard_end) begin
        guard_decided <= 1'b0;
      end else if (ep_late_ok && guard_due) begin
        guard_decided <= 1'b1;
      end
      exp_start <= guard_end;

      if (guard_end) begin
        export_active <= 1'b1;
      end else if (export_end) begin
        export_active <= 1'b0;
      end

      if (guard_end) begin
        markers_pending <= 1'b1;
      end else if (markers_taken) begin
        markers_pending <= 1'b0;
      end

      if (guard_end) begin
        done_fell <= 4'h0;
      end else if (export_active) begin
        done_fell <= done_fell | ~exp_done;
      end

      if (settle && guard_due) begin
        settle <= 1'b0;
      end

      // one overrun for each switch that has to wait
      if (advance) begin
        waiting <= 1'b0;
      end else if (switch_want && !waiting) begin
        waiting <= 1'b1;
        overrun_count <= overrun_count + 1'b1;
      end
    end
  end

  // start times and copied lengths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= tod_q;
      guard_length <= guard_ns;
    end else begin
      if (advance) begin
        start <= tod_q;
      end
      if (switch_go) begin
        guard_length <= open_guard_length;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      epoch_length <= epoch_ns;
      open_guard_length <= guard_ns;
    end
    if (advance && !next_tag[0]) begin
      ep_base0 <= tod_q;
    end
    if (advance && next_tag[0]) begin
      ep_base1 <= tod_q;
    end
  end

endmodule
