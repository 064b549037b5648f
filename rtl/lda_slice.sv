module lda_slice
  import lda_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         ig_valid,
  input  logic [FLOW_BITS-1:0]         ig_flow,
  input  logic [TIME_BITS-1:0]         ig_time,
  input  logic [TAG_BITS-1:0]          ig_epoch,
  input  logic                         eg_valid,
  input  logic [FLOW_BITS-1:0]         eg_flow,
  input  logic [TIME_BITS-1:0]         eg_time,
  input  logic [TAG_BITS-1:0]          eg_epoch,

  input  logic [TAG_BITS-1:0]          ep_tag,
  input  logic [TIME_BITS-1:0]         ep_base0,
  input  logic [TIME_BITS-1:0]         ep_base1,
  input  logic                         ep_run,
  input  logic                         ep_late_ok,
  input  logic                         exp_start,

  output logic                         rec_valid,
  output logic [REC_BITS-1:0]          rec_data,
  output logic                         rec_last,
  input  logic                         rec_credit,

  output logic                         ready,
  output logic                         exp_done,
  output logic                         exp_stall,
  output logic                         cnt_ig_ok,
  output logic                         cnt_eg_ok,
  output logic                         cnt_ig_drop,
  output logic                         cnt_eg_drop,

  input  logic                         bist_en,
  input  logic [BIST_CMD_BITS-1:0]     bist_cmd,
  output logic [7:0]                   bist_fail,

  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  localparam int LEVEL_BITS = $clog2(EXPORT_QUEUE_DEPTH + 1);

  // port stage
  logic [1:0]                    digest_valid;
  logic [1:0]                    digest_parity;
  logic [1:0][INDEX_BITS-1:0]    digest_index0;
  logic [1:0][INDEX_BITS-1:0]    digest_index1;
  logic [1:0][FLOW_BITS-1:0]     digest_flow;
  logic [1:0][REBASED_BITS-1:0]  digest_time;
  logic                          open_parity;
  logic                          exp_start_q;
  logic                          rec_credit_q;
  logic                          bist_en_q;
  logic [BIST_CMD_BITS-1:0]      bist_cmd_q;

  lda_port_stage u_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .ig_valid      (ig_valid),
    .ig_flow       (ig_flow),
    .ig_time       (ig_time),
    .ig_epoch      (ig_epoch),
    .eg_valid      (eg_valid),
    .eg_flow       (eg_flow),
    .eg_time       (eg_time),
    .eg_epoch      (eg_epoch),
    .ep_tag        (ep_tag),
    .ep_base0      (ep_base0),
    .ep_base1      (ep_base1),
    .ep_run        (ep_run),
    .ep_late_ok    (ep_late_ok),
    .exp_start     (exp_start),
    .rec_credit    (rec_credit),
    .bist_en       (bist_en),
    .bist_cmd      (bist_cmd),
    .ready         (ready),
    .digest_valid  (digest_valid),
    .digest_parity (digest_parity),
    .digest_index0 (digest_index0),
    .digest_index1 (digest_index1),
    .digest_flow   (digest_flow),
    .digest_time   (digest_time),
    .cnt_ig_ok     (cnt_ig_ok),
    .cnt_eg_ok     (cnt_eg_ok),
    .cnt_ig_drop   (cnt_ig_drop),
    .cnt_eg_drop   (cnt_eg_drop),
    .open_parity   (open_parity),
    .exp_start_q   (exp_start_q),
    .rec_credit_q  (rec_credit_q),
    .bist_en_q     (bist_en_q),
    .bist_cmd_q    (bist_cmd_q)
  );

  // clear after reset and after bist
  logic                  clear_en;
  logic [INDEX_BITS-1:0] clear_addr;

  lda_clear u_clear (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_en    (bist_en_q),
    .clear_en   (clear_en),
    .clear_addr (clear_addr),
    .ready      (ready)
  );

  // update pipelines by side and hash row
  logic                        sweep_parity;
  logic                        sweep_rd_en;
  logic [INDEX_BITS-1:0]       sweep_rd_addr;
  logic                        sweep_wr_en;
  logic [INDEX_BITS-1:0]       sweep_wr_addr;
  logic [1:0][1:0][BUCKET_BITS-1:0] ingress_data;
  logic [1:0][1:0][BUCKET_BITS-1:0] egress_data;

  lda_update_pipe u_pipe_ig_r0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .digest_valid  (digest_valid[0]),
    .digest_parity (digest_parity[0]),
    .digest_index  (digest_index0[0]),
    .digest_flow   (digest_flow[0]),
    .digest_time   (digest_time[0]),
    .sweep_parity  (sweep_parity),
    .sweep_rd_en   (sweep_rd_en),
    .sweep_rd_addr (sweep_rd_addr),
    .sweep_wr_en   (sweep_wr_en),
    .sweep_wr_addr (sweep_wr_addr),
    .clear_en      (clear_en),
    .clear_addr    (clear_addr),
    .bist_en       (bist_en_q),
    .bist_cmd      (bist_cmd_q),
    .bist_fail     (bist_fail[1:0]),
    .macro_rd_data (ingress_data[0])
  );

  lda_update_pipe u_pipe_ig_r1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .digest_valid  (digest_valid[0]),
    .digest_parity (digest_parity[0]),
    .digest_index  (digest_index1[0]),
    .digest_flow   (digest_flow[0]),
    .digest_time   (digest_time[0]),
    .sweep_parity  (sweep_parity),
    .sweep_rd_en   (sweep_rd_en),
    .sweep_rd_addr (sweep_rd_addr),
    .sweep_wr_en   (sweep_wr_en),
    .sweep_wr_addr (sweep_wr_addr),
    .clear_en      (clear_en),
    .clear_addr    (clear_addr),
    .bist_en       (bist_en_q),
    .bist_cmd      (bist_cmd_q),
    .bist_fail     (bist_fail[3:2]),
    .macro_rd_data (ingress_data[1])
  );

  lda_update_pipe u_pipe_eg_r0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .digest_valid  (digest_valid[1]),
    .digest_parity (digest_parity[1]),
    .digest_index  (digest_index0[1]),
    .digest_flow   (digest_flow[1]),
    .digest_time   (digest_time[1]),
    .sweep_parity  (sweep_parity),
    .sweep_rd_en   (sweep_rd_en),
    .sweep_rd_addr (sweep_rd_addr),
    .sweep_wr_en   (sweep_wr_en),
    .sweep_wr_addr (sweep_wr_addr),
    .clear_en      (clear_en),
    .clear_addr    (clear_addr),
    .bist_en       (bist_en_q),
    .bist_cmd      (bist_cmd_q),
    .bist_fail     (bist_fail[5:4]),
    .macro_rd_data (egress_data[0])
  );

  lda_update_pipe u_pipe_eg_r1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .digest_valid  (digest_valid[1]),
    .digest_parity (digest_parity[1]),
    .digest_index  (digest_index1[1]),
    .digest_flow   (digest_flow[1]),
    .digest_time   (digest_time[1]),
    .sweep_parity  (sweep_parity),
    .sweep_rd_en   (sweep_rd_en),
    .sweep_rd_addr (sweep_rd_addr),
    .sweep_wr_en   (sweep_wr_en),
    .sweep_wr_addr (sweep_wr_addr),
    .clear_en      (clear_en),
    .clear_addr    (clear_addr),
    .bist_en       (bist_en_q),
    .bist_cmd      (bist_cmd_q),
    .bist_fail     (bist_fail[7:6]),
    .macro_rd_data (egress_data[1])
  );

  // export sweep and pairing
  logic [LEVEL_BITS-1:0]     queue_level;
  logic                      push;
  logic [1:0]                push_keep;
  logic [1:0][REC_BITS-1:0]  push_record;
  logic                      push_end;

  lda_export_engine #(.LEVEL_BITS(LEVEL_BITS)) u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .exp_start     (exp_start_q),
    .open_parity   (open_parity),
    .ingress_data  (ingress_data),
    .egress_data   (egress_data),
    .sweep_parity  (sweep_parity),
    .sweep_rd_en   (sweep_rd_en),
    .sweep_rd_addr (sweep_rd_addr),
    .sweep_wr_en   (sweep_wr_en),
    .sweep_wr_addr (sweep_wr_addr),
    .queue_level   (queue_level),
    .push          (push),
    .push_keep     (push_keep),
    .push_record   (push_record),
    .push_end      (push_end),
    .exp_done      (exp_done),
    .exp_stall     (exp_stall)
  );

  // export queue
  lda_export_queue #(.LEVEL_BITS(LEVEL_BITS)) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .push        (push),
    .push_keep   (push_keep),
    .push_record (push_record),
    .push_end    (push_end),
    .rec_credit  (rec_credit_q),
    .level       (queue_level),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_last    (rec_last)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
