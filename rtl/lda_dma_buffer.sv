module lda_dma_buffer
  import lda_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // beats from the divider
  input  logic                     wr_valid,
  input  logic                     wr_trailer,
  input  logic [63:0]              wr_beat,
  output logic                     trailer_written,

  // toward the stream output register
  input  logic [1:0]               out_occupancy,
  input  logic                     land_taken,
  output logic                     fifo_pop,
  output logic                     land_valid,
  output logic                     land_last,
  output logic [63:0]              land_data,

  // bist collar
  input  logic                     bist_en,
  input  logic [BIST_CMD_BITS-1:0] bist_cmd,
  input  logic                     bist_clear,
  output logic                     bist_fail
);

  localparam int ADDR_BITS = 7;
  localparam int ENTRIES = 128;

  logic [ADDR_BITS-1:0] wr_ptr;
  logic [ADDR_BITS-1:0] rd_ptr;
  logic [ADDR_BITS:0]   count;
  logic [ENTRIES-1:0]   last_flag;
  logic [31:0]          epoch_seq;
  logic [10:0]          records;
  logic                 read_enable;
  logic [63:0]          fifo_data;
  logic [63:0]          macro_rd_data;

  // trailer: sequence number and record count of the epoch, at most 4 x 128 x 2 records
  assign fifo_data = wr_trailer ? {epoch_seq, 21'd0, records} : wr_beat;
  assign trailer_written = wr_valid && wr_trailer;

  // the macro's read data register holds a beat until the output register takes it, so a read
  // is issued from registered state only and m_axis_tready never reaches the pointers
  assign read_enable = (count != '0);
  assign fifo_pop = read_enable && (!land_valid || (out_occupancy != 2'd2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
      epoch_seq <= '0;
      records <= '0;
      land_valid <= 1'b0;
    end else begin
      if (wr_valid) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (fifo_pop) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      count <= count + (ADDR_BITS+1)'(wr_valid) - (ADDR_BITS+1)'(fifo_pop);
      if (wr_valid && wr_trailer) begin
        epoch_seq <= epoch_seq + 1'b1;
        records <= '0;
      end else if (wr_valid) begin
        records <= records + 1'b1;
      end
      land_valid <= fifo_pop || (land_valid && !land_taken);
    end
  end

  // tlast beside the macro
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      last_flag[wr_ptr] <= wr_trailer;
    end
    if (fifo_pop) begin
      land_last <= last_flag[rd_ptr];
    end
  end

  assign land_data = macro_rd_data;

  // bist collar, its muxes selected straight from the controller's enable register
  logic [BIST_CMD_BITS-1:0] cmd_q;
  logic                     check_q;
  logic                     expect_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= bist_en && cmd_q[BIST_RD_EN];
    end
  end

  always_ff @(posedge clk) begin
    cmd_q <= bist_cmd;
    expect_q <= cmd_q[BIST_RD_EXPECT];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_q && (macro_rd_data != {64{expect_q}})) begin
      bist_fail <= 1'b1;
    end
  end

  // macro ports
  logic                 macro_rd_en;
  logic [ADDR_BITS-1:0] macro_rd_addr;
  logic                 macro_wr_en;
  logic [ADDR_BITS-1:0] macro_wr_addr;
  logic [63:0]          macro_wr_data;

  always_comb begin
    if (bist_en) begin
      macro_rd_en = cmd_q[BIST_RD_EN];
      macro_rd_addr = cmd_q[BIST_RD_ADDR +: ADDR_BITS];
      macro_wr_en = cmd_q[BIST_WR_EN];
      macro_wr_addr = cmd_q[BIST_WR_ADDR +: ADDR_BITS];
      macro_wr_data = {64{cmd_q[BIST_WR_DATA]}};
    end else begin
      macro_rd_en = fifo_pop;
      macro_rd_addr = rd_ptr;
      macro_wr_en = wr_valid;
      macro_wr_addr = wr_ptr;
      macro_wr_data = fifo_data;
    end
  end

  lda_sram_128x64 u_sram (
    .clk     (clk),
    .rd_en   (macro_rd_en),
    .rd_addr (macro_rd_addr),
    .rd_data (macro_rd_data),
    .wr_en   (macro_wr_en),
    .wr_addr (macro_wr_addr),
    .wr_data (macro_wr_data)
  );

endmodule
