module lda_update_pipe
  import lda_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     digest_valid,
  input  logic                     digest_parity,
  input  logic [INDEX_BITS-1:0]    digest_index,
  input  logic [FLOW_BITS-1:0]     digest_flow,
  input  logic [REBASED_BITS-1:0]  digest_time,

  input  logic                     sweep_parity,
  input  logic                     sweep_rd_en,
  input  logic [INDEX_BITS-1:0]    sweep_rd_addr,
  input  logic                     sweep_wr_en,
  input  logic [INDEX_BITS-1:0]    sweep_wr_addr,

  input  logic                     clear_en,
  input  logic [INDEX_BITS-1:0]    clear_addr,

  input  logic                     bist_en,
  input  logic [BIST_CMD_BITS-1:0] bist_cmd,
  output logic [1:0]               bist_fail,

  output logic [1:0][BUCKET_BITS-1:0] macro_rd_data
);

  // address stage
  logic                    a_valid;
  logic                    a_parity;
  logic [INDEX_BITS-1:0]   a_index;
  logic [FLOW_BITS-1:0]    a_flow;
  logic [REBASED_BITS-1:0] a_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= digest_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_parity <= digest_parity;
    a_index <= digest_index;
    a_flow <= digest_flow;
    a_time <= digest_time;
  end

  // data stage
  logic                    d_valid;
  logic                    d_parity;
  logic [INDEX_BITS-1:0]   d_index;
  logic [FLOW_BITS-1:0]    d_flow;
  logic [REBASED_BITS-1:0] d_time;

  logic                    u_valid;
  logic                    u_parity;
  logic [INDEX_BITS-1:0]   u_index;
  logic [FLOW_BITS-1:0]    u_flow;
  logic [REBASED_BITS-1:0] u_time;

  logic                    r_valid;
  logic                    r_parity;
  logic [INDEX_BITS-1:0]   r_index;
  logic [BUCKET_BITS-1:0]  r_data;

  logic [BUCKET_BITS-1:0]  w_data;

  logic [1:0]              collar_active;
  logic [1:0]              bist_read;

  logic                    select_result;
  logic                    select_write;
  logic [1:0]              select_macro;
  logic [BUCKET_BITS-1:0]  read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_parity <= a_parity;
    d_index <= a_index;
    d_flow <= a_flow;
    d_time <= a_time;
  end

  // forward selects
  // the selects are one-hot and registered a stage early, so the macro data passes a single
  // and-or level into the read data register. in bist the macro being read is selected.
  logic bist_active;
  logic hit_result;
  logic hit_write;
  logic from_macro;

  assign bist_active = collar_active[0] || collar_active[1];
  assign hit_result = u_valid && (a_parity == u_parity) && (a_index == u_index);
  assign hit_write = r_valid && (a_parity == r_parity) && (a_index == r_index);
  assign from_macro = !hit_result && !hit_write;

  always_ff @(posedge clk) begin
    select_result <= !bist_active && hit_result;
    select_write <= !bist_active && !hit_result && hit_write;
    select_macro[0] <= bist_active ? bist_read[0] : (from_macro && !a_parity);
    select_macro[1] <= bist_active ? bist_read[1] : (from_macro && a_parity);
  end

  always_ff @(posedge clk) begin
    read_data <= ({BUCKET_BITS{select_result}} & r_data)
               | ({BUCKET_BITS{select_write}} & w_data)
               | ({BUCKET_BITS{select_macro[0]}} & macro_rd_data[0])
               | ({BUCKET_BITS{select_macro[1]}} & macro_rd_data[1]);
  end

  // update stage
  logic bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    u_parity <= d_parity;
    u_index <= d_index;
    u_flow <= d_flow;
    u_time <= d_time;
    bypass <= u_valid && (d_parity == u_parity) && (d_index == u_index);
  end

  logic [BUCKET_BITS-1:0] old_bucket;
  logic [COUNT_BITS-1:0]  old_count;
  logic [SUM_BITS-1:0]    old_sum;
  logic [FLOW_BITS-1:0]   old_flow;
  logic                   old_flag;
  logic                   empty;
  logic [COUNT_BITS-1:0]  new_count;
  logic [SUM_BITS-1:0]    new_sum;
  logic [FLOW_BITS-1:0]   new_flow;
  logic                   new_flag;

  assign old_bucket = bypass ? r_data : read_data;
  assign old_count = old_bucket[COUNT_BITS-1:0];
  assign old_sum = old_bucket[BUCKET_SUM_LSB +: SUM_BITS];
  assign old_flow = old_bucket[BUCKET_FLOW_LSB +: FLOW_BITS];
  assign old_flag = old_bucket[BUCKET_FLAG];
  assign empty = (old_count == '0);

  // an empty bucket holds a zero sum, so the add needs no select for the first digest
  always_comb begin
    if (empty) begin
      new_count = COUNT_BITS'(1);
    end else if (old_count == COUNT_MAX) begin
      new_count = COUNT_MAX;
    end else begin
      new_count = old_count + 1'b1;
    end
  end

  assign new_sum = old_sum + SUM_BITS'(u_time);
  assign new_flow = empty ? u_flow : old_flow;
  assign new_flag = !empty && (old_flag || (old_flow != u_flow));

  // result register drives the write port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= u_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_parity <= u_parity;
    r_index <= u_index;
    r_data <= {new_flag, new_flow, new_sum, new_count};
  end

  // write stage holds data only, its match is taken against R a cycle earlier
  always_ff @(posedge clk) begin
    w_data <= r_data;
  end

  // one bank for each epoch parity

  lda_bucket_bank #(.PARITY(1'b0)) u_bank_p0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_valid     (a_valid),
    .read_parity    (a_parity),
    .read_index     (a_index),
    .write_valid    (r_valid),
    .write_parity   (r_parity),
    .write_index    (r_index),
    .write_data     (r_data),
    .sweep_parity   (sweep_parity),
    .sweep_rd_en    (sweep_rd_en),
    .sweep_rd_addr  (sweep_rd_addr),
    .sweep_wr_en    (sweep_wr_en),
    .sweep_wr_addr  (sweep_wr_addr),
    .clear_en       (clear_en),
    .clear_addr     (clear_addr),
    .bist_en        (bist_en),
    .bist_cmd       (bist_cmd),
    .bist_read_data (read_data),
    .bist_active    (collar_active[0]),
    .bist_read      (bist_read[0]),
    .bist_fail      (bist_fail[0]),
    .rd_data        (macro_rd_data[0])
  );

  lda_bucket_bank #(.PARITY(1'b1)) u_bank_p1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_valid     (a_valid),
    .read_parity    (a_parity),
    .read_index     (a_index),
    .write_valid    (r_valid),
    .write_parity   (r_parity),
    .write_index    (r_index),
    .write_data     (r_data),
    .sweep_parity   (sweep_parity),
    .sweep_rd_en    (sweep_rd_en),
    .sweep_rd_addr  (sweep_rd_addr),
    .sweep_wr_en    (sweep_wr_en),
    .sweep_wr_addr  (sweep_wr_addr),
    .clear_en       (clear_en),
    .clear_addr     (clear_addr),
    .bist_en        (bist_en),
    .bist_cmd       (bist_cmd),
    .bist_read_data (read_data),
    .bist_active    (collar_active[1]),
    .bist_read      (bist_read[1]),
    .bist_fail      (bist_fail[1]),
    .rd_data        (macro_rd_data[1])
  );

endmodule
