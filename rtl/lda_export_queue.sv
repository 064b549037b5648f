module lda_export_queue
  import lda_pkg::*;
#(
  parameter int LEVEL_BITS = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  input  logic                     push,
  input  logic [1:0]               push_keep,
  input  logic [1:0][REC_BITS-1:0] push_record,
  input  logic                     push_end,
  input  logic                     rec_credit,

  output logic [LEVEL_BITS-1:0]    level,

  output logic                     rec_valid,
  output logic [REC_BITS-1:0]      rec_data,
  output logic                     rec_last
);

  localparam int POINTER_BITS = $clog2(EXPORT_QUEUE_DEPTH);
  localparam int CREDIT_BITS = $clog2(RX_CREDITS + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(EXPORT_QUEUE_DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    marker_pending;
  logic [1:0]              push_count;
  logic [REC_BITS-1:0]     first_record;
  logic                    send_record;
  logic                    send_marker;
  logic [REC_BITS-1:0]     entry [EXPORT_QUEUE_DEPTH];

  // row 1 takes the first free entry when row 0 has no record
  assign push_count = push ? (2'(push_keep[0]) + 2'(push_keep[1])) : 2'd0;
  assign first_record = push_keep[0] ? push_record[0] : push_record[1];
  assign write_pointer_next = (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;

  assign send_record = (level != '0) && (credits != '0);
  assign send_marker = marker_pending && (level == '0) && (credits != '0);

  // entries, each behind its own clock gate
  for (genvar i = 0; i < EXPORT_QUEUE_DEPTH; i++) begin : g_entry
    logic take_first;
    logic take_second;
    logic entry_clk;
    logic [REC_BITS-1:0] stored;

    assign take_first = (push_count != 2'd0) && (write_pointer == POINTER_BITS'(i));
    assign take_second = (push_count == 2'd2) && (write_pointer_next == POINTER_BITS'(i));

    lda_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_first || take_second),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= take_first ? first_record : push_record[1];
    end

    assign entry[i] = stored;
  end

  // pointers, level and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      credits <= CREDIT_BITS'(RX_CREDITS);
      marker_pending <= 1'b0;
    end else begin
      if (push_count == 2'd1) begin
        write_pointer <= write_pointer_next;
      end else if (push_count == 2'd2) begin
        write_pointer <= (write_pointer_next == LAST_ENTRY) ? '0 : write_pointer_next + 1'b1;
      end
      if (send_record) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      level <= level + LEVEL_BITS'(push_count) - LEVEL_BITS'(send_record);
      credits <= credits - CREDIT_BITS'(send_record || send_marker) + CREDIT_BITS'(rec_credit);
      if (push && push_end) begin
        marker_pending <= 1'b1;
      end else if (send_marker) begin
        marker_pending <= 1'b0;
      end
    end
  end

  // beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
    end else begin
      rec_valid <= send_record || send_marker;
      rec_last <= send_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (send_marker) begin
      rec_data <= '0;
    end else if (send_record) begin
      rec_data <= entry[read_pointer];
    end
  end

endmodule
