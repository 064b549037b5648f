module lda_stream_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        land_valid,
  input  logic        land_last,
  input  logic [63:0] land_data,
  output logic [1:0]  occupancy,
  output logic        land_taken,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  logic        pop;
  logic [63:0] spare_data;
  logic        spare_last;
  logic [1:0]  occupancy_next;
  logic        head_load;
  logic        head_from_spare;
  logic        spare_load;

  // two entries: the head drives the port, the spare catches a beat behind it, and a beat
  // waiting at the macro output moves in whenever an entry is free at the edge
  assign pop = m_axis_tvalid && m_axis_tready;
  assign land_taken = land_valid && (pop || (occupancy != 2'd2));
  assign occupancy_next = occupancy + 2'(land_taken) - 2'(pop);
  assign head_from_spare = pop && (occupancy == 2'd2);
  assign head_load = head_from_spare || (land_taken && (pop || (occupancy == 2'd0)));
  assign spare_load = land_taken && ((occupancy - 2'(pop)) == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 2'd0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      m_axis_tvalid <= (occupancy_next != 2'd0);
      if (head_from_spare) begin
        m_axis_tlast <= spare_last;
      end else if (head_load) begin
        m_axis_tlast <= land_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_spare) begin
      m_axis_tdata <= spare_data;
    end else if (head_load) begin
      m_axis_tdata <= land_data;
    end
    if (spare_load) begin
      spare_data <= land_data;
      spare_last <= land_last;
    end
  end

endmodule
