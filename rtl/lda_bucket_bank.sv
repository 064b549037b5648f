module lda_bucket_bank
  import lda_pkg::*;
#(
  parameter bit PARITY = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     read_valid,
  input  logic                     read_parity,
  input  logic [INDEX_BITS-1:0]    read_index,
  input  logic                     write_valid,
  input  logic                     write_parity,
  input  logic [INDEX_BITS-1:0]    write_index,
  input  logic [BUCKET_BITS-1:0]   write_data,

  input  logic                     sweep_parity,
  input  logic                     sweep_rd_en,
  input  logic [INDEX_BITS-1:0]    sweep_rd_addr,
  input  logic                     sweep_wr_en,
  input  logic [INDEX_BITS-1:0]    sweep_wr_addr,

  input  logic                     clear_en,
  input  logic [INDEX_BITS-1:0]    clear_addr,

  input  logic                     bist_en,
  input  logic [BIST_CMD_BITS-1:0] bist_cmd,
  input  logic [BUCKET_BITS-1:0]   bist_read_data,
  output logic                     bist_active,
  output logic                     bist_read,
  output logic                     bist_fail,

  output logic [BUCKET_BITS-1:0]   rd_data
);

  logic [INDEX_BITS-1:0]  bist_rd_addr;
  logic                   bist_wr_en;
  logic [INDEX_BITS-1:0]  bist_wr_addr;
  logic [BUCKET_BITS-1:0] bist_wr_data;

  lda_bist_collar #(.PARITY(PARITY)) u_collar (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_en   (bist_en),
    .bist_cmd  (bist_cmd),
    .read_data (bist_read_data),
    .active    (bist_active),
    .rd_en     (bist_read),
    .rd_addr   (bist_rd_addr),
    .wr_en     (bist_wr_en),
    .wr_addr   (bist_wr_addr),
    .wr_data   (bist_wr_data),
    .fail      (bist_fail)
  );

  // pin selects: bist, then clear, then sweep, then update pipeline
  logic                   sweep_read;
  logic                   sweep_write;
  logic                   rd_en;
  logic [INDEX_BITS-1:0]  rd_addr;
  logic                   wr_en;
  logic [INDEX_BITS-1:0]  wr_addr;
  logic [BUCKET_BITS-1:0] wr_data;

  assign sweep_read = sweep_rd_en && (sweep_parity == PARITY);
  assign sweep_write = sweep_wr_en && (sweep_parity == PARITY);

  always_comb begin
    if (bist_active) begin
      rd_en = bist_read;
      rd_addr = bist_rd_addr;
    end else if (sweep_read) begin
      rd_en = 1'b1;
      rd_addr = sweep_rd_addr;
    end else begin
      rd_en = read_valid && (read_parity == PARITY);
      rd_addr = read_index;
    end
  end

  always_comb begin
    if (bist_active) begin
      wr_en = bist_wr_en;
      wr_addr = bist_wr_addr;
      wr_data = bist_wr_data;
    end else if (clear_en) begin
      wr_en = 1'b1;
      wr_addr = clear_addr;
      wr_data = '0;
    end else if (sweep_write) begin
      wr_en = 1'b1;
      wr_addr = sweep_wr_addr;
      wr_data = '0;
    end else begin
      wr_en = write_valid && (write_parity == PARITY);
      wr_addr = write_index;
      wr_data = write_data;
    end
  end

  lda_sram_128x64 u_sram (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

endmodule
