package lda_pkg;

  // digest fields
  localparam int FLOW_BITS = 16;
  localparam int TIME_BITS = 32;
  localparam int TAG_BITS = 2;
  localparam int REBASED_BITS = 30;

  // bucket fields
  localparam int COUNT_BITS = 15;
  localparam int SUM_BITS = 32;
  localparam int BUCKET_BITS = 64;
  localparam int BUCKETS = 128;
  localparam int INDEX_BITS = 7;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = 15'h7fff;
  localparam int BUCKET_SUM_LSB = COUNT_BITS;
  localparam int BUCKET_FLOW_LSB = BUCKET_SUM_LSB + SUM_BITS;
  localparam int BUCKET_FLAG = BUCKET_FLOW_LSB + FLOW_BITS;

  // slice record: delay, loss, count, flow
  localparam int DELAY_BITS = 30;
  localparam int REC_BITS = DELAY_BITS + COUNT_BITS + COUNT_BITS + FLOW_BITS;

  // export queue and credits
  localparam int EXPORT_QUEUE_DEPTH = 24;
  localparam int RX_CREDITS = 8;

  // edges from the port register sampling the last retired digest to the first sweep read
  localparam int SWEEP_START_DELAY = 6;

  // bist command: parity, read enable, read address, read expect, write enable, write address, write data
  localparam int BIST_CMD_BITS = 19;
  localparam int BIST_PARITY = 18;
  localparam int BIST_RD_EN = 17;
  localparam int BIST_RD_ADDR = 10;
  localparam int BIST_RD_EXPECT = 9;
  localparam int BIST_WR_EN = 8;
  localparam int BIST_WR_ADDR = 1;
  localparam int BIST_WR_DATA = 0;

  // scan
  localparam int SLICE_SCAN_CHAINS = 20;
  localparam int TOP_SCAN_CHAINS = 24;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * SLICE_SCAN_CHAINS;

  // hash matrices, column k (flow bit k) at bits 7k+6:7k
  localparam logic [16*7-1:0] HASH_ROW0 = {
    7'h16, 7'h2E, 7'h3C, 7'h79, 7'h03, 7'h2D, 7'h56, 7'h72,
    7'h32, 7'h5C, 7'h25, 7'h3A, 7'h6A, 7'h58, 7'h4A, 7'h53
  };
  localparam logic [16*7-1:0] HASH_ROW1 = {
    7'h52, 7'h2B, 7'h41, 7'h64, 7'h46, 7'h45, 7'h1D, 7'h63,
    7'h2E, 7'h16, 7'h75, 7'h2F, 7'h43, 7'h22, 7'h6D, 7'h5A
  };

endpackage
