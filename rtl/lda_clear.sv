module lda_clear
  import lda_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_en,
  output logic                  clear_en,
  output logic [INDEX_BITS-1:0] clear_addr,
  output logic                  ready
);

  logic bist_seen;

  // the clear starts at the edge at which the collars give up the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_seen <= 1'b0;
      clear_en <= 1'b1;
      clear_addr <= '0;
      ready <= 1'b0;
    end else begin
      bist_seen <= bist_en;
      if (bist_en) begin
        clear_en <= 1'b0;
        clear_addr <= '0;
        ready <= 1'b0;
      end else if (bist_seen) begin
        clear_en <= 1'b1;
      end else if (clear_en) begin
        clear_addr <= clear_addr + 1'b1;
        if (clear_addr == INDEX_BITS'(BUCKETS - 1)) begin
          clear_en <= 1'b0;
          ready <= 1'b1;
        end
      end
    end
  end

endmodule
