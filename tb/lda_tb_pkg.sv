package lda_tb_pkg;

  // hash columns, bit 0 of the flow first
  localparam logic [6:0] HASH_COLUMNS [2][16] = '{
    '{7'h53, 7'h4A, 7'h58, 7'h6A, 7'h3A, 7'h25, 7'h5C, 7'h32,
      7'h72, 7'h56, 7'h2D, 7'h03, 7'h79, 7'h3C, 7'h2E, 7'h16},
    '{7'h5A, 7'h6D, 7'h22, 7'h43, 7'h2F, 7'h75, 7'h16, 7'h2E,
      7'h63, 7'h1D, 7'h45, 7'h46, 7'h64, 7'h41, 7'h2B, 7'h52}
  };

  localparam logic [14:0] COUNT_MAX = 15'h7fff;

  // records held below a slice: the DMA buffer's 128 entries less the one kept for the trailer, the beat read ahead at
  // the macro's read port and the two of the output register, then a receive buffer
  localparam int DMA_RECORDS = 128 - 1 + 1 + 2;
  localparam int RECEIVE_BEATS = 8;

  // register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_EPOCH_NS = 12'h004;
  localparam logic [11:0] REG_GUARD_NS = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_BIST_FAIL_LO = 12'h010;
  localparam logic [11:0] REG_BIST_FAIL_HI = 12'h014;
  localparam logic [11:0] REG_OVERRUN_COUNT = 12'h018;
  localparam logic [11:0] REG_EPOCH_SEQ = 12'h01C;
  localparam logic [11:0] REG_SLICE_BASE = 12'h100;
  localparam logic [11:0] REG_IG_OK = 12'h000;
  localparam logic [11:0] REG_EG_OK = 12'h004;
  localparam logic [11:0] REG_IG_DROP = 12'h008;
  localparam logic [11:0] REG_EG_DROP = 12'h00C;
  localparam logic [11:0] REG_EXPORT_CYCLES = 12'h010;

  localparam logic [31:0] EPOCH_NS_RESET = 32'd1000000;
  localparam logic [31:0] GUARD_NS_RESET = 32'd2000;

  // status bits
  localparam int ST_READY = 0;
  localparam int ST_BIST_DONE = 1;
  localparam int ST_BIST_FAIL = 2;
  localparam int ST_BIST_REFUSED = 3;
  localparam int ST_BIST_BUSY = 4;
  localparam int ST_RUNNING = 5;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // digest waiting for its edge on one port
  typedef struct packed {
    longint      edge_number;
    logic [15:0] flow;
    logic [31:0] stamp;
    logic [1:0]  tag;
  } scheduled_t;

  // read answer expected from the register model, known only within mask
  typedef struct packed {
    logic [11:0] address;
    logic [1:0]  response;
    logic [31:0] mask;
    logic [31:0] value;
  } read_expectation_t;

  // expected record or trailer beat
  typedef struct packed {
    logic [31:0] seq;
    logic [63:0] data;
  } expected_t;

  function automatic logic [6:0] bucket_index(int row, logic [15:0] flow);
    logic [6:0] index;
    index = '0;
    for (int k = 0; k < 16; k++) begin
      if (flow[k]) begin
        index = index ^ HASH_COLUMNS[row][k];
      end
    end
    return index;
  endfunction

  function automatic logic [29:0] rebase(logic [31:0] stamp, logic [31:0] base);
    logic [31:0] difference;
    difference = stamp - base;
    return difference[31:2];
  endfunction

  // bucket word: flag[63], flow[62:47], sum[46:15], count[14:0]
  function automatic logic [63:0] bucket_update(logic [63:0] bucket, logic [15:0] flow, logic [29:0] rebased);
    logic [14:0] count;
    logic [31:0] sum;
    logic [15:0] owner;
    logic flag;
    count = bucket[14:0];
    sum = bucket[46:15];
    owner = bucket[62:47];
    flag = bucket[63];
    if (count == 0) begin
      return {1'b0, flow, {2'b00, rebased}, 15'd1};
    end
    if (count != COUNT_MAX) begin
      count = count + 15'd1;
    end
    sum = sum + {2'b00, rebased};
    if (flow != owner) begin
      flag = 1'b1;
    end
    return {flag, owner, sum, count};
  endfunction

  // pairing of one ingress and one egress bucket into a stream beat
  function automatic bit bucket_pair(logic [63:0] ingress, logic [63:0] egress, logic [1:0] slice,
                                     output logic [63:0] beat);
    logic [14:0] count;
    logic [14:0] loss;
    logic [29:0] delay;
    logic [31:0] sum_difference;
    logic [15:0] mean;
    int unsigned quotient;
    beat = '0;
    if (ingress[14:0] == 0 || ingress[63] || egress[63]) begin
      return 1'b0;
    end
    if (egress[14:0] != 0 && egress[62:47] != ingress[62:47]) begin
      return 1'b0;
    end
    count = ingress[14:0];
    loss = ingress[14:0] - egress[14:0];
    sum_difference = egress[46:15] - ingress[46:15];
    delay = sum_difference[29:0];
    mean = '0;
    if (loss == 0 && count != COUNT_MAX) begin
      quotient = 32'(delay) / 32'(count);
      mean = (quotient > 65535) ? 16'hffff : quotient[15:0];
    end
    beat = {ingress[62:47], count, loss, mean, slice};
    return 1'b1;
  endfunction

  function automatic string beat_text(logic [63:0] beat);
    return $sformatf("flow %h count %0d loss %0d mean %0d slice %0d", beat[63:48], beat[47:33], beat[32:18],
                     beat[17:2], beat[1:0]);
  endfunction

endpackage
