module lda_spine_station
  import lda_pkg::*;
(
  input  logic                     clk,
  input  logic                     test_mode,

  // northbound from the south band
  input  logic                     ig_valid_in,
  input  logic [FLOW_BITS-1:0]     ig_flow_in,
  input  logic [TIME_BITS-1:0]     ig_time_in,
  input  logic [TAG_BITS-1:0]      ig_epoch_in,
  input  logic                     eg_valid_in,
  input  logic [FLOW_BITS-1:0]     eg_flow_in,
  input  logic [TIME_BITS-1:0]     eg_time_in,
  input  logic [TAG_BITS-1:0]      eg_epoch_in,
  input  logic                     core_rst_n_in,
  input  logic [TAG_BITS-1:0]      ep_tag_in,
  input  logic [TIME_BITS-1:0]     ep_base0_in,
  input  logic [TIME_BITS-1:0]     ep_base1_in,
  input  logic                     ep_run_in,
  input  logic                     ep_late_ok_in,
  input  logic                     exp_start_in,
  input  logic                     rec_credit_in,
  input  logic                     bist_en_in,
  input  logic [BIST_CMD_BITS-1:0] bist_cmd_in,

  // northbound to the slice
  output logic                     ig_valid,
  output logic [FLOW_BITS-1:0]     ig_flow,
  output logic [TIME_BITS-1:0]     ig_time,
  output logic [TAG_BITS-1:0]      ig_epoch,
  output logic                     eg_valid,
  output logic [FLOW_BITS-1:0]     eg_flow,
  output logic [TIME_BITS-1:0]     eg_time,
  output logic [TAG_BITS-1:0]      eg_epoch,
  output logic                     slice_rst_n,
  output logic [TAG_BITS-1:0]      ep_tag,
  output logic [TIME_BITS-1:0]     ep_base0,
  output logic [TIME_BITS-1:0]     ep_base1,
  output logic                     ep_run,
  output logic                     ep_late_ok,
  output logic                     exp_start,
  output logic                     rec_credit,
  output logic                     bist_en,
  output logic [BIST_CMD_BITS-1:0] bist_cmd,

  // southbound from the slice
  input  logic                     rec_valid_in,
  input  logic [REC_BITS-1:0]      rec_data_in,
  input  logic                     rec_last_in,
  input  logic                     ready_in,
  input  logic                     exp_done_in,
  input  logic                     exp_stall_in,
  input  logic                     cnt_ig_ok_in,
  input  logic                     cnt_eg_ok_in,
  input  logic                     cnt_ig_drop_in,
  input  logic                     cnt_eg_drop_in,
  input  logic [7:0]               bist_fail_in,

  // southbound to the top
  output logic                     rec_valid,
  output logic [REC_BITS-1:0]      rec_data,
  output logic                     rec_last,
  output logic                     ready,
  output logic                     exp_done,
  output logic                     exp_stall,
  output logic                     cnt_ig_ok,
  output logic                     cnt_eg_ok,
  output logic                     cnt_ig_drop,
  output logic                     cnt_eg_drop,
  output logic [7:0]               bist_fail
);

  // digests
  lda_digest_register u_ig (
    .clk       (clk),
    .test_mode (test_mode),
    .in_valid  (ig_valid_in),
    .in_flow   (ig_flow_in),
    .in_time   (ig_time_in),
    .in_epoch  (ig_epoch_in),
    .out_valid (ig_valid),
    .out_flow  (ig_flow),
    .out_time  (ig_time),
    .out_epoch (ig_epoch)
  );

  lda_digest_register u_eg (
    .clk       (clk),
    .test_mode (test_mode),
    .in_valid  (eg_valid_in),
    .in_flow   (eg_flow_in),
    .in_time   (eg_time_in),
    .in_epoch  (eg_epoch_in),
    .out_valid (eg_valid),
    .out_flow  (eg_flow),
    .out_time  (eg_time),
    .out_epoch (eg_epoch)
  );

  // reset, epoch control, credit and bist
  always_ff @(posedge clk) begin
    slice_rst_n <= core_rst_n_in;
    ep_tag <= ep_tag_in;
    ep_base0 <= ep_base0_in;
    ep_base1 <= ep_base1_in;
    ep_run <= ep_run_in;
    ep_late_ok <= ep_late_ok_in;
    exp_start <= exp_start_in;
    rec_credit <= rec_credit_in;
    bist_en <= bist_en_in;
    bist_cmd <= bist_cmd_in;
  end

  // records
  logic record_clk;

  always_ff @(posedge clk) begin
    rec_valid <= rec_valid_in;
    rec_last <= rec_last_in;
  end

  lda_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (rec_valid_in),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_data <= rec_data_in;
  end

  // status, count pulses and bist results
  always_ff @(posedge clk) begin
    ready <= ready_in;
    exp_done <= exp_done_in;
    exp_stall <= exp_stall_in;
    cnt_ig_ok <= cnt_ig_ok_in;
    cnt_eg_ok <= cnt_eg_ok_in;
    cnt_ig_drop <= cnt_ig_drop_in;
    cnt_eg_drop <= cnt_eg_drop_in;
    bist_fail <= bist_fail_in;
  end

endmodule
