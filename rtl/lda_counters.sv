module lda_counters
  import lda_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  cnt_ig_ok,
  input  logic [3:0]  cnt_eg_ok,
  input  logic [3:0]  cnt_ig_drop,
  input  logic [3:0]  cnt_eg_drop,
  input  logic [3:0]  exp_done,
  input  logic [3:0]  exp_stall,
  input  logic        export_active,

  output logic [31:0] ig_ok [4],
  output logic [31:0] eg_ok [4],
  output logic [31:0] ig_drop [4],
  output logic [31:0] eg_drop [4],
  output logic [31:0] export_cycles [4]
);

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic        done_q;
    logic        sweeping;
    logic [15:0] sweep_count;
    logic [15:0] sweep_cycles;

    // digest counters
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ig_ok[s] <= '0;
        eg_ok[s] <= '0;
        ig_drop[s] <= '0;
        eg_drop[s] <= '0;
      end else begin
        ig_ok[s] <= ig_ok[s] + 32'(cnt_ig_ok[s]);
        eg_ok[s] <= eg_ok[s] + 32'(cnt_eg_ok[s]);
        ig_drop[s] <= ig_drop[s] + 32'(cnt_ig_drop[s]);
        eg_drop[s] <= eg_drop[s] + 32'(cnt_eg_drop[s]);
      end
    end

    // sweep length: cycles with exp_done low, less stalls and the start delay, which stays
    // near 130 and so is kept in 16 bits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_q <= 1'b1;
        sweeping <= 1'b0;
        sweep_count <= '0;
        sweep_cycles <= '0;
      end else begin
        done_q <= exp_done[s];
        if (export_active && done_q && !exp_done[s]) begin
          sweeping <= 1'b1;
          sweep_count <= 16'(!exp_stall[s]);
        end else if (sweeping && !exp_done[s]) begin
          sweep_count <= sweep_count + 16'(!exp_stall[s]);
        end else if (sweeping && exp_done[s]) begin
          sweeping <= 1'b0;
          sweep_cycles <= sweep_count - 16'(SWEEP_START_DELAY);
        end
      end
    end

    assign export_cycles[s] = {16'd0, sweep_cycles};
  end

endmodule
