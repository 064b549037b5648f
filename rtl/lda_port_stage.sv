module lda_port_stage
  import lda_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     ig_valid,
  input  logic [FLOW_BITS-1:0]     ig_flow,
  input  logic [TIME_BITS-1:0]     ig_time,
  input  logic [TAG_BITS-1:0]      ig_epoch,
  input  logic                     eg_valid,
  input  logic [FLOW_BITS-1:0]     eg_flow,
  input  logic [TIME_BITS-1:0]     eg_time,
  input  logic [TAG_BITS-1:0]      eg_epoch,

  input  logic [TAG_BITS-1:0]      ep_tag,
  input  logic [TIME_BITS-1:0]     ep_base0,
  input  logic [TIME_BITS-1:0]     ep_base1,
  input  logic                     ep_run,
  input  logic                     ep_late_ok,
  input  logic                     exp_start,
  input  logic                     rec_credit,
  input  logic                     bist_en,
  input  logic [BIST_CMD_BITS-1:0] bist_cmd,

  input  logic                     ready,

  output logic [1:0]               digest_valid,
  output logic [1:0]               digest_parity,
  output logic [1:0][INDEX_BITS-1:0] digest_index0,
  output logic [1:0][INDEX_BITS-1:0] digest_index1,
  output logic [1:0][FLOW_BITS-1:0] digest_flow,
  output logic [1:0][REBASED_BITS-1:0] digest_time,

  output logic                     cnt_ig_ok,
  output logic                     cnt_eg_ok,
  output logic                     cnt_ig_drop,
  output logic                     cnt_eg_drop,

  output logic                     open_parity,
  output logic                     exp_start_q,
  output logic                     rec_credit_q,
  output logic                     bist_en_q,
  output logic [BIST_CMD_BITS-1:0] bist_cmd_q
);

  logic [TAG_BITS-1:0]  ep_tag_q;
  logic [TIME_BITS-1:0] ep_base0_q;
  logic [TIME_BITS-1:0] ep_base1_q;
  logic                 ep_run_q;
  logic                 ep_late_ok_q;

  // control port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ep_run_q <= 1'b0;
      ep_late_ok_q <= 1'b0;
      exp_start_q <= 1'b0;
      rec_credit_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_cmd_q[BIST_RD_EN] <= 1'b0;
      bist_cmd_q[BIST_WR_EN] <= 1'b0;
    end else begin
      ep_run_q <= ep_run;
      ep_late_ok_q <= ep_late_ok;
      exp_start_q <= exp_start;
      rec_credit_q <= rec_credit;
      bist_en_q <= bist_en;
      bist_cmd_q[BIST_RD_EN] <= bist_cmd[BIST_RD_EN];
      bist_cmd_q[BIST_WR_EN] <= bist_cmd[BIST_WR_EN];
    end
  end

  always_ff @(posedge clk) begin
    ep_tag_q <= ep_tag;
    ep_base0_q <= ep_base0;
    ep_base1_q <= ep_base1;
    bist_cmd_q[BIST_PARITY] <= bist_cmd[BIST_PARITY];
    bist_cmd_q[BIST_RD_ADDR +: INDEX_BITS] <= bist_cmd[BIST_RD_ADDR +: INDEX_BITS];
    bist_cmd_q[BIST_RD_EXPECT] <= bist_cmd[BIST_RD_EXPECT];
    bist_cmd_q[BIST_WR_ADDR +: INDEX_BITS] <= bist_cmd[BIST_WR_ADDR +: INDEX_BITS];
    bist_cmd_q[BIST_WR_DATA] <= bist_cmd[BIST_WR_DATA];
  end

  assign open_parity = ep_tag_q[0];

  // ingress
  lda_digest_port u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_valid    (ig_valid),
    .port_flow     (ig_flow),
    .port_time     (ig_time),
    .port_epoch    (ig_epoch),
    .ready         (ready),
    .ep_tag        (ep_tag_q),
    .ep_base0      (ep_base0_q),
    .ep_base1      (ep_base1_q),
    .ep_run        (ep_run_q),
    .ep_late_ok    (ep_late_ok_q),
    .digest_valid  (digest_valid[0]),
    .digest_parity (digest_parity[0]),
    .digest_index0 (digest_index0[0]),
    .digest_index1 (digest_index1[0]),
    .digest_flow   (digest_flow[0]),
    .digest_time   (digest_time[0]),
    .cnt_ok        (cnt_ig_ok),
    .cnt_drop      (cnt_ig_drop)
  );

  // egress
  lda_digest_port u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_valid    (eg_valid),
    .port_flow     (eg_flow),
    .port_time     (eg_time),
    .port_epoch    (eg_epoch),
    .ready         (ready),
    .ep_tag        (ep_tag_q),
    .ep_base0      (ep_base0_q),
    .ep_base1      (ep_base1_q),
    .ep_run        (ep_run_q),
    .ep_late_ok    (ep_late_ok_q),
    .digest_valid  (digest_valid[1]),
    .digest_parity (digest_parity[1]),
    .digest_index0 (digest_index0[1]),
    .digest_index1 (digest_index1[1]),
    .digest_flow   (digest_flow[1]),
    .digest_time   (digest_time[1]),
    .cnt_ok        (cnt_eg_ok),
    .cnt_drop      (cnt_eg_drop)
  );

endmodule
