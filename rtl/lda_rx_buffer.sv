module lda_rx_buffer
  import lda_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                rec_valid,
  input  logic [REC_BITS-1:0] rec_data,
  input  logic                rec_last,

  input  logic                take,
  output logic                head_valid,
  output logic                head_last,
  output logic [REC_BITS-1:0] head_data,
  output logic                rec_credit
);

  localparam int PTR_BITS = 3;

  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS:0]   count;
  logic [REC_BITS:0]   entry [RX_CREDITS];

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
      rec_credit <= 1'b0;
    end else begin
      if (rec_valid) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (take) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      count <= count + (PTR_BITS+1)'(rec_valid) - (PTR_BITS+1)'(take);
      rec_credit <= take;
    end
  end

  // entries, each on its own gated clock
  for (genvar i = 0; i < RX_CREDITS; i++) begin : g_entry
    logic              entry_clk;
    logic              entry_load;
    logic [REC_BITS:0] entry_q;

    assign entry_load = rec_valid && (wr_ptr == PTR_BITS'(i));

    lda_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {rec_last, rec_data};
    end

    assign entry[i] = entry_q;
  end

  // head of the queue
  assign head_valid = (count != '0);
  assign head_last = entry[rd_ptr][REC_BITS];
  assign head_data = entry[rd_ptr][REC_BITS-1:0];

endmodule
