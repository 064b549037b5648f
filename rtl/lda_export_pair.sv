module lda_export_pair
  import lda_pkg::*;
(
  input  logic                         clk,
  input  logic                         parity,
  input  logic                         capture,
  input  logic                         pair,
  input  logic [1:0][BUCKET_BITS-1:0]  ingress_data,
  input  logic [1:0][BUCKET_BITS-1:0]  egress_data,
  output logic                         keep,
  output logic [REC_BITS-1:0]          record
);

  logic [BUCKET_BITS-1:0] ingress_bucket;
  logic [BUCKET_BITS-1:0] egress_bucket;

  // sweep read registers of the retired parity
  always_ff @(posedge clk) begin
    if (capture) begin
      ingress_bucket <= ingress_data[parity];
      egress_bucket <= egress_data[parity];
    end
  end

  logic [COUNT_BITS-1:0] ingress_count;
  logic [COUNT_BITS-1:0] egress_count;
  logic [SUM_BITS-1:0]   ingress_sum;
  logic [SUM_BITS-1:0]   egress_sum;
  logic [FLOW_BITS-1:0]  ingress_flow;
  logic [FLOW_BITS-1:0]  egress_flow;
  logic                  alone;
  logic [COUNT_BITS-1:0] loss;
  logic [DELAY_BITS-1:0] delay;

  assign ingress_count = ingress_bucket[COUNT_BITS-1:0];
  assign egress_count = egress_bucket[COUNT_BITS-1:0];
  assign ingress_sum = ingress_bucket[BUCKET_SUM_LSB +: SUM_BITS];
  assign egress_sum = egress_bucket[BUCKET_SUM_LSB +: SUM_BITS];
  assign ingress_flow = ingress_bucket[BUCKET_FLOW_LSB +: FLOW_BITS];
  assign egress_flow = egress_bucket[BUCKET_FLOW_LSB +: FLOW_BITS];

  // keep rule
  assign alone = (ingress_count != '0)
              && !ingress_bucket[BUCKET_FLAG]
              && !egress_bucket[BUCKET_FLAG]
              && ((egress_count == '0) || (egress_flow == ingress_flow));

  assign loss = ingress_count - egress_count;
  assign delay = DELAY_BITS'(egress_sum - ingress_sum);

  // pairing register
  always_ff @(posedge clk) begin
    if (pair) begin
      keep <= alone;
      record <= {delay, loss, ingress_count, ingress_flow};
    end
  end

endmodule
