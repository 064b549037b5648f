module lda_digest_port
  import lda_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    port_valid,
  input  logic [FLOW_BITS-1:0]    port_flow,
  input  logic [TIME_BITS-1:0]    port_time,
  input  logic [TAG_BITS-1:0]     port_epoch,

  input  logic                    ready,
  input  logic [TAG_BITS-1:0]     ep_tag,
  input  logic [TIME_BITS-1:0]    ep_base0,
  input  logic [TIME_BITS-1:0]    ep_base1,
  input  logic                    ep_run,
  input  logic                    ep_late_ok,

  output logic                    digest_valid,
  output logic                    digest_parity,
  output logic [INDEX_BITS-1:0]   digest_index0,
  output logic [INDEX_BITS-1:0]   digest_index1,
  output logic [FLOW_BITS-1:0]    digest_flow,
  output logic [REBASED_BITS-1:0] digest_time,

  output logic                    cnt_ok,
  output logic                    cnt_drop
);

  logic                 valid_q;
  logic [FLOW_BITS-1:0] flow_q;
  logic [TIME_BITS-1:0] time_q;
  logic [TAG_BITS-1:0]  epoch_q;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    flow_q <= port_flow;
    time_q <= port_time;
    epoch_q <= port_epoch;
  end

  // accept rule
  logic open_hit;
  logic retired_hit;
  logic accept;

  assign open_hit = ep_run && (epoch_q == ep_tag);
  assign retired_hit = ep_late_ok && (epoch_q == ep_tag - 2'd1);
  assign accept = ready && (open_hit || retired_hit);

  // rebase to 4 ns units
  logic [TIME_BITS-1:0] base;

  assign base = epoch_q[0] ? ep_base1 : ep_base0;

  // hash rows
  lda_hash #(.ROW(0)) u_hash0 (
    .flow  (flow_q),
    .index (digest_index0)
  );

  lda_hash #(.ROW(1)) u_hash1 (
    .flow  (flow_q),
    .index (digest_index1)
  );

  assign digest_valid = valid_q && accept;
  assign digest_parity = epoch_q[0];
  assign digest_flow = flow_q;
  assign digest_time = REBASED_BITS'((time_q - base) >> 2);

  // count pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_ok <= 1'b0;
      cnt_drop <= 1'b0;
    end else begin
      cnt_ok <= valid_q && accept;
      cnt_drop <= valid_q && !accept;
    end
  end

endmodule
