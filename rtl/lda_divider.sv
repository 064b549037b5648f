module lda_divider
  import lda_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic                in_trailer,
  input  logic [1:0]          in_slice,
  input  logic [REC_BITS-1:0] in_data,

  output logic                out_valid,
  output logic                out_trailer,
  output logic [63:0]         out_beat
);

  localparam int STAGES = 8;
  localparam int MEAN_BITS = 16;
  localparam int DIGIT_BITS = COUNT_BITS + 2;

  // stage boundaries, 0 is the arbiter's register
  logic                  valid [STAGES];
  logic                  trailer [STAGES];
  logic [1:0]            slice [STAGES];
  logic [FLOW_BITS-1:0]  flow [STAGES];
  logic [COUNT_BITS-1:0] count [STAGES];
  logic [COUNT_BITS-1:0] loss [STAGES];
  logic                  no_mean [STAGES];
  logic                  saturate [STAGES];
  logic [DELAY_BITS-1:0] remainder [STAGES];
  logic [MEAN_BITS-1:0]  quotient [STAGES];

  // record fields: delay, loss, count, flow
  assign valid[0] = in_valid;
  assign trailer[0] = in_trailer;
  assign slice[0] = in_slice;
  assign flow[0] = in_data[FLOW_BITS-1:0];
  assign count[0] = in_data[FLOW_BITS +: COUNT_BITS];
  assign loss[0] = in_data[FLOW_BITS+COUNT_BITS +: COUNT_BITS];
  assign remainder[0] = in_data[REC_BITS-1 -: DELAY_BITS];
  assign quotient[0] = '0;

  // a loss or a saturated count gives no mean, a quotient above 16 bits saturates
  assign no_mean[0] = (loss[0] != '0) || (count[0] == COUNT_MAX);
  assign saturate[0] = ({2'b00, remainder[0][DELAY_BITS-1:MEAN_BITS]} >= {1'b0, count[0]});

  // two quotient bits a stage
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    localparam int SHIFT = MEAN_BITS - 2 - 2 * k;

    logic [DIGIT_BITS-1:0] partial;
    logic [DIGIT_BITS-1:0] divisor1;
    logic [DIGIT_BITS-1:0] divisor2;
    logic [DIGIT_BITS-1:0] divisor3;
    logic [DIGIT_BITS:0]   difference1;
    logic [DIGIT_BITS:0]   difference2;
    logic [DIGIT_BITS:0]   difference3;
    logic [1:0]            digit;
    logic [MEAN_BITS-1:0]  quotient_next;

    assign partial = DIGIT_BITS'(remainder[k] >> SHIFT);
    assign divisor1 = DIGIT_BITS'(count[k]);
    assign divisor2 = DIGIT_BITS'({count[k], 1'b0});
    assign divisor3 = divisor1 + divisor2;
    assign difference1 = {1'b0, partial} - {1'b0, divisor1};
    assign difference2 = {1'b0, partial} - {1'b0, divisor2};
    assign difference3 = {1'b0, partial} - {1'b0, divisor3};

    always_comb begin
      if (!difference3[DIGIT_BITS]) begin
        digit = 2'd3;
      end else if (!difference2[DIGIT_BITS]) begin
        digit = 2'd2;
      end else if (!difference1[DIGIT_BITS]) begin
        digit = 2'd1;
      end else begin
        digit = 2'd0;
      end
    end

    assign quotient_next = quotient[k] | (MEAN_BITS'(digit) << SHIFT);

    if (k < STAGES - 1) begin : g_inner
      logic [COUNT_BITS-1:0] rest;
      logic [DELAY_BITS-1:0] lower;
      logic [DELAY_BITS-1:0] remainder_next;

      always_comb begin
        case (digit)
          2'd3: rest = difference3[COUNT_BITS-1:0];
          2'd2: rest = difference2[COUNT_BITS-1:0];
          2'd1: rest = difference1[COUNT_BITS-1:0];
          default: rest = partial[COUNT_BITS-1:0];
        endcase
      end

      assign lower = remainder[k] & ((DELAY_BITS'(1) << SHIFT) - DELAY_BITS'(1));
      assign remainder_next = (DELAY_BITS'(rest) << SHIFT) | lower;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid[k+1] <= 1'b0;
        end else begin
          valid[k+1] <= valid[k];
        end
      end

      always_ff @(posedge clk) begin
        trailer[k+1] <= trailer[k];
        slice[k+1] <= slice[k];
        flow[k+1] <= flow[k];
        count[k+1] <= count[k];
        loss[k+1] <= loss[k];
        no_mean[k+1] <= no_mean[k];
        saturate[k+1] <= saturate[k];
        remainder[k+1] <= remainder_next;
        quotient[k+1] <= quotient_next;
      end
    end else begin : g_last
      logic [MEAN_BITS-1:0] mean;

      always_comb begin
        if (no_mean[k]) begin
          mean = '0;
        end else if (saturate[k]) begin
          mean = '1;
        end else begin
          mean = quotient_next;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
        end else begin
          out_valid <= valid[k];
        end
      end

      // record beat: flow, count, loss, mean, slice
      always_ff @(posedge clk) begin
        out_trailer <= trailer[k];
        out_beat <= {flow[k], count[k], loss[k], mean, slice[k]};
      end
    end
  end

endmodule
