module lda_arbiter
  import lda_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [3:0]          head_valid,
  input  logic [3:0]          head_last,
  input  logic [REC_BITS-1:0] head_data [4],
  output logic [3:0]          take,

  input  logic                fifo_pop,
  input  logic                trailer_written,

  output logic                out_valid,
  output logic                out_trailer,
  output logic [1:0]          out_slice,
  output logic [REC_BITS-1:0] out_data,

  output logic                markers_taken,
  output logic                path_empty
);

  localparam int DMA_ENTRIES = 128;
  localparam logic [7:0] RECORD_LIMIT = 8'(DMA_ENTRIES - 2);

  logic [1:0] last_grant;
  logic [3:0] marker_seen;
  logic       trailer_pending;
  logic [7:0] used;
  logic       room;
  logic       freed;

  // end markers carry nothing into the divider, so every marker at a head is taken at once,
  // beside one record, and a lone slice's stream keeps one record a cycle
  logic [3:0] marker_ready;
  logic [3:0] record_ready;
  logic [3:0] markers_after;
  logic       take_final;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      marker_ready[s] = head_valid[s] && head_last[s] && !trailer_pending;
      record_ready[s] = head_valid[s] && !head_last[s] && !trailer_pending && room;
    end
  end

  assign markers_after = marker_seen | marker_ready;
  assign take_final = (marker_ready != 4'h0) && (markers_after == 4'hf);

  // round robin over records, starting after the last grant
  logic       found;
  logic [1:0] grant;
  logic [1:0] candidate;

  always_comb begin
    found = 1'b0;
    grant = 2'd0;
    for (int k = 1; k <= 4; k++) begin
      candidate = last_grant + 2'(k);
      if (!found && record_ready[candidate]) begin
        found = 1'b1;
        grant = candidate;
      end
    end
  end

  // the fourth marker sends the trailer token, and no record of the next export goes with it
  logic       take_record;
  logic [7:0] used_next;

  assign take_record = found && !take_final;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      take[s] = marker_ready[s] || (take_record && (grant == 2'(s)));
    end
  end

  assign used_next = used + 8'(take_record) + 8'(take_final) - 8'(freed);

  // an entry leaving the fifo is returned one edge late, which keeps m_axis_tready off the
  // room arithmetic and only holds back room for a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= 1'b0;
    end else begin
      freed <= fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
      marker_seen <= 4'h0;
      trailer_pending <= 1'b0;
      used <= 8'd0;
      room <= 1'b1;
      path_empty <= 1'b1;
      out_valid <= 1'b0;
      out_trailer <= 1'b0;
      markers_taken <= 1'b0;
    end else begin
      if (take_record) begin
        last_grant <= grant;
      end
      if (take_final) begin
        marker_seen <= 4'h0;
      end else begin
        marker_seen <= markers_after;
      end
      if (take_final) begin
        trailer_pending <= 1'b1;
      end else if (trailer_written) begin
        trailer_pending <= 1'b0;
      end
      used <= used_next;
      room <= (used_next <= RECORD_LIMIT);
      path_empty <= (used_next == 8'd0);
      out_valid <= take_record || take_final;
      out_trailer <= take_final;
      markers_taken <= take_final;
    end
  end

  // beat toward the divider
  always_ff @(posedge clk) begin
    out_slice <= grant;
    out_data <= head_data[grant];
  end

endmodule
