module lda_export_engine
  import lda_pkg::*;
#(
  parameter int LEVEL_BITS = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    exp_start,
  input  logic                    open_parity,

  input  logic [1:0][1:0][BUCKET_BITS-1:0] ingress_data,
  input  logic [1:0][1:0][BUCKET_BITS-1:0] egress_data,

  output logic                    sweep_parity,
  output logic                    sweep_rd_en,
  output logic [INDEX_BITS-1:0]   sweep_rd_addr,
  output logic                    sweep_wr_en,
  output logic [INDEX_BITS-1:0]   sweep_wr_addr,

  input  logic [LEVEL_BITS-1:0]   queue_level,
  output logic                    push,
  output logic [1:0]              push_keep,
  output logic [1:0][REC_BITS-1:0] push_record,
  output logic                    push_end,

  output logic                    exp_done,
  output logic                    exp_stall
);

  // without a wait the first read would come four edges after the port samples the last
  // retired digest, one edge before exp_start
  localparam int WAIT_CYCLES = SWEEP_START_DELAY - 4;
  localparam int WAIT_BITS = $clog2(WAIT_CYCLES + 1);

  logic                  waiting;
  logic [WAIT_BITS-1:0]  wait_count;
  logic                  armed;
  logic [INDEX_BITS-1:0] next_index;
  logic                  room;
  logic                  issue;

  logic                  read_valid;
  logic                  read_last;
  logic                  pair_valid;
  logic                  pair_last;

  // start delay and retired parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_count <= '0;
      armed <= 1'b0;
      next_index <= '0;
    end else if (exp_start) begin
      waiting <= 1'b1;
      wait_count <= WAIT_BITS'(WAIT_CYCLES - 1);
      armed <= 1'b0;
      next_index <= '0;
    end else if (waiting) begin
      wait_count <= wait_count - 1'b1;
      if (wait_count == '0) begin
        waiting <= 1'b0;
        armed <= 1'b1;
      end
    end else if (issue) begin
      next_index <= next_index + 1'b1;
      if (next_index == INDEX_BITS'(BUCKETS - 1)) begin
        armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exp_start) begin
      sweep_parity <= !open_parity;
    end
  end

  // two records are reserved for every index in flight that is not yet paired
  logic [1:0]            paired_records;
  logic [LEVEL_BITS+1:0] committed;

  assign paired_records = push ? (2'(push_keep[0]) + 2'(push_keep[1])) : 2'd0;
  assign committed = (LEVEL_BITS+2)'(queue_level)
                   + (LEVEL_BITS+2)'(paired_records)
                   + (LEVEL_BITS+2)'({sweep_rd_en, 1'b0})
                   + (LEVEL_BITS+2)'({read_valid, 1'b0})
                   + (LEVEL_BITS+2)'({pair_valid, 1'b0})
                   + (LEVEL_BITS+2)'(2);
  assign room = (committed <= (LEVEL_BITS+2)'(EXPORT_QUEUE_DEPTH));
  assign issue = armed && room;

  // read issue, then zero write one edge after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_rd_en <= 1'b0;
      read_valid <= 1'b0;
      pair_valid <= 1'b0;
      push <= 1'b0;
      exp_done <= 1'b1;
      exp_stall <= 1'b0;
    end else begin
      sweep_rd_en <= issue;
      read_valid <= sweep_rd_en;
      pair_valid <= read_valid;
      push <= pair_valid;
      exp_stall <= armed && !room;
      if (exp_start) begin
        exp_done <= 1'b0;
      end else if (sweep_wr_en && (sweep_wr_addr == INDEX_BITS'(BUCKETS - 1))) begin
        exp_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    sweep_rd_addr <= next_index;
    sweep_wr_addr <= sweep_rd_addr;
    read_last <= (sweep_rd_addr == INDEX_BITS'(BUCKETS - 1));
    pair_last <= read_last;
    push_end <= pair_last;
  end

  assign sweep_wr_en = read_valid;

  // pairing per hash row, next to where its channels meet the corridor
  lda_export_pair u_pair_r0 (
    .clk          (clk),
    .parity       (sweep_parity),
    .capture      (read_valid),
    .pair         (pair_valid),
    .ingress_data (ingress_data[0]),
    .egress_data  (egress_data[0]),
    .keep         (push_keep[0]),
    .record       (push_record[0])
  );

  lda_export_pair u_pair_r1 (
    .clk          (clk),
    .parity       (sweep_parity),
    .capture      (read_valid),
    .pair         (pair_valid),
    .ingress_data (ingress_data[1]),
    .egress_data  (egress_data[1]),
    .keep         (push_keep[1]),
    .record       (push_record[1])
  );

endmodule
