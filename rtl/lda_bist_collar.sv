module lda_bist_collar
  import lda_pkg::*;
#(
  parameter bit PARITY = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     bist_en,
  input  logic [BIST_CMD_BITS-1:0] bist_cmd,
  input  logic [BUCKET_BITS-1:0]   read_data,

  output logic                     active,
  output logic                     rd_en,
  output logic [INDEX_BITS-1:0]    rd_addr,
  output logic                     wr_en,
  output logic [INDEX_BITS-1:0]    wr_addr,
  output logic [BUCKET_BITS-1:0]   wr_data,
  output logic                     fail
);

  logic selected;
  logic wr_bit;
  logic expect_bit;
  logic compare_stage1;
  logic compare_stage2;
  logic expect_stage1;
  logic expect_stage2;

  assign selected = bist_en && (bist_cmd[BIST_PARITY] == PARITY);

  // command register at the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      rd_en <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      active <= bist_en;
      rd_en <= selected && bist_cmd[BIST_RD_EN];
      wr_en <= selected && bist_cmd[BIST_WR_EN];
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= bist_cmd[BIST_RD_ADDR +: INDEX_BITS];
    wr_addr <= bist_cmd[BIST_WR_ADDR +: INDEX_BITS];
    wr_bit <= bist_cmd[BIST_WR_DATA];
    expect_bit <= bist_cmd[BIST_RD_EXPECT];
  end

  assign wr_data = {BUCKET_BITS{wr_bit}};

  // expected word follows the read to the read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_stage1 <= 1'b0;
      compare_stage2 <= 1'b0;
    end else begin
      compare_stage1 <= rd_en;
      compare_stage2 <= compare_stage1;
    end
  end

  always_ff @(posedge clk) begin
    expect_stage1 <= expect_bit;
    expect_stage2 <= expect_stage1;
  end

  // sticky compare, off the update loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_en && !active) begin
      fail <= 1'b0;
    end else if (compare_stage2 && (read_data != {BUCKET_BITS{expect_stage2}})) begin
      fail <= 1'b1;
    end
  end

endmodule
