module lda_hash
  import lda_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic [FLOW_BITS-1:0]  flow,
  output logic [INDEX_BITS-1:0] index
);

  localparam logic [FLOW_BITS*INDEX_BITS-1:0] MATRIX = (ROW == 0) ? HASH_ROW0 : HASH_ROW1;

  // xor of the columns selected by the set flow bits
  always_comb begin
    index = '0;
    for (int k = 0; k < FLOW_BITS; k++) begin
      index = index ^ (MATRIX[INDEX_BITS*k +: INDEX_BITS] & {INDEX_BITS{flow[k]}});
    end
  end

endmodule
