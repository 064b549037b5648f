module march_tb;
  import lda_tb_pkg::*;

  lda_tb bench ();

  // register reads as the port answers them
  logic [11:0] read_address;

  always @(posedge bench.aclk) begin
    if (bench.s_axil_rvalid && bench.s_axil_rready) begin
      if (read_address == REG_STATUS || read_address == REG_BIST_FAIL_LO || read_address == REG_BIST_FAIL_HI) begin
        $display("march: read %03h %b edge %0d", read_address, bench.s_axil_rdata, bench.edge_count);
      end
    end
    if (bench.s_axil_arvalid && bench.s_axil_arready) begin
      read_address <= bench.s_axil_araddr;
    end
  end

  final begin
    $display("march: end at edge %0d", bench.edge_count);
  end

endmodule
