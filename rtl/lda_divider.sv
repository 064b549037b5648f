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

  // registered stage boundaries
  logic                  valid [1:STAGES-1];
  logic                  trailer [1:STAGES-1];
  logic [1:0]            slice [1:STAGES-1];
  logic [FLOW_BITS-1:0]  flow [1:STAGES-1];
  logic [COUNT_BITS-1:0] count [1:STAGES-1];
  logic [COUNT_BITS-1:0] loss [1:STAGES-1];
  logic                  no_mean [1:STAGES-1];
  logic                  saturate [1:STAGES-1];
  logic [DELAY_BITS-1:0] remainder [1:STAGES-1];
  logic [MEAN_BITS-1:0]  quotient [1:STAGES-1];

  // two quotient bits a stage
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    localparam int SHIFT = MEAN_BITS - 2 - 2 * k;

    logic                  valid_in;
    logic                  trailer_in;
    logic [1:0]            slice_in;
    logic [FLOW_BITS-1:0]  flow_in;
    logic [COUNT_BITS-1:0] count_in;
    logic [COUNT_BITS-1:0] loss_in;
    logic                  no_mean_in;
    logic                  saturate_in;
    logic [DELAY_BITS-1:0] remainder_in;
    logic [MEAN_BITS-1:0]  quotient_in;

    if (k == 0) begin : g_first
      // record fields: delay, loss, count, flow
      assign valid_in = in_valid;
      assign trailer_in = in_trailer;
      assign slice_in = in_slice;
      assign flow_in = in_data[FLOW_BITS-1:0];
      assign count_in = in_data[FLOW_BITS +: COUNT_BITS];
      assign loss_in = in_data[FLOW_BITS+COUNT_BITS +: COUNT_BITS];
      assign remainder_in = in_data[REC_BITS-1 -: DELAY_BITS];
      assign quotient_in = '0;

      // a loss or a saturated count gives no mean, a quotient above 16 bits saturates
      assign no_mean_in = (loss_in != '0) || (count_in == COUNT_MAX);
      assign saturate_in = ({2'b00, remainder_in[DELAY_BITS-1:MEAN_BITS]} >= {1'b0, count_in});
    end else begin : g_next
      assign valid_in = valid[k];
      assign trailer_in = trailer[k];
      assign slice_in = slice[k];
      assign flow_in = flow[k];
      assign count_in = count[k];
      assign loss_in = loss[k];
      assign no_mean_in = no_mean[k];
      assign saturate_in = saturate[k];
      assign remainder_in = remainder[k];
      assign quotient_in = quotient[k];
    end

    logic [DIGIT_BITS-1:0] partial;
    logic [DIGIT_BITS-1:0] divisor1;
    logic [DIGIT_BITS-1:0] divisor2;
    logic [DIGIT_BITS-1:0] divisor3;
    logic [DIGIT_BITS:0]   difference1;
    logic [DIGIT_BITS:0]   difference2;
    logic [DIGIT_BITS:0]   difference3;
    logic [1:0]            digit;
    logic [MEAN_BITS-1:0]  quotient_next;

    assign partial = DIGIT_BITS'(remainder_in >> SHIFT);
    assign divisor1 = DIGIT_BITS'(count_in);
    assign divisor2 = DIGIT_BITS'({count_in, 1'b0});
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

    assign quotient_next = quotient_in | (MEAN_BITS'(digit) << SHIFT);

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

      assign lower = remainder_in & ((DELAY_BITS'(1) << SHIFT) - DELAY_BITS'(1));
      assign remainder_next = (DELAY_BITS'(rest) << SHIFT) | lower;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid[k+1] <= 1'b0;
        end else begin
          valid[k+1] <= valid_in;
        end
      end

      always_ff @(posedge clk) begin
        trailer[k+1] <= trailer_in;
        slice[k+1] <= slice_in;
        flow[k+1] <= flow_in;
        count[k+1] <= count_in;
        loss[k+1] <= loss_in;
        no_mean[k+1] <= no_mean_in;
        saturate[k+1] <= saturate_in;
        remainder[k+1] <= remainder_next;
        quotient[k+1] <= quotient_next;
      end
    end else begin : g_last
      logic [MEAN_BITS-1:0] mean;

      always_comb begin
        if (no_mean_in) begin
          mean = '0;
        end else if (saturate_in) begin
          mean = '1;
        end else begin
          mean = quotient_next;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
        end else begin
          out_valid <= valid_in;
        end
      end

      // record beat: flow, count, loss, mean, slice
      always_ff @(posedge clk) begin
        out_trailer <= trailer_in;
        out_beat <= {flow_in, count_in, loss_in, mean, slice_in};
      end
    end
  end

endmodule
