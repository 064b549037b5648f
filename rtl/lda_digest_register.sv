module lda_digest_register
  import lda_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_mode,

  input  logic                 in_valid,
  input  logic [FLOW_BITS-1:0] in_flow,
  input  logic [TIME_BITS-1:0] in_time,
  input  logic [TAG_BITS-1:0]  in_epoch,

  output logic                 out_valid,
  output logic [FLOW_BITS-1:0] out_flow,
  output logic [TIME_BITS-1:0] out_time,
  output logic [TAG_BITS-1:0]  out_epoch
);

  logic payload_clk;

  // the valid bit is a plain register, the payload loads only with a digest
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  lda_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    out_flow <= in_flow;
    out_time <= in_time;
    out_epoch <= in_epoch;
  end

endmodule
