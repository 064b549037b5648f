module lda_axil_regs (
  input  logic        aclk,
  input  logic        areset_n,
  input  logic        core_rst_n,

  // register port
  input  logic [11:2] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:2] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // configuration, read by the clk domain
  output logic        ctrl_enable,
  output logic        bist_toggle,
  output logic [31:0] epoch_ns,
  output logic [31:0] guard_ns,

  // clk domain values
  input  logic [5:0]  status,
  input  logic [31:0] bist_fail_lo,
  input  logic        bist_fail_hi,
  input  logic [31:0] overrun_count,
  input  logic [31:0] epoch_seq,
  input  logic [31:0] ig_ok [4],
  input  logic [31:0] eg_ok [4],
  input  logic [31:0] ig_drop [4],
  input  logic [31:0] eg_drop [4],
  input  logic [31:0] export_cycles [4]
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] EPOCH_NS_RESET = 32'd1000000;
  localparam logic [31:0] GUARD_NS_RESET = 32'd2000;

  // the core reset is registered on aclk: the port closes at the first aclk edge after it becomes active
  logic port_open;

  assign port_open = areset_n && core_rst_n;

  // address map
  function automatic logic mapped(input logic [11:2] word);
    if (word[11:8] == 4'h0) begin
      return (word[7:5] == 3'd0);
    end else if (word[11:8] == 4'h1) begin
      return !word[7] && (word[4:2] <= 3'd4);
    end else begin
      return 1'b0;
    end
  endfunction

  function automatic logic [31:0] lane_write(input logic [31:0] old, input logic [31:0] data,
                                             input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
    return result;
  endfunction

  // write channel: address first, then data
  logic        aw_held;
  logic [11:2] aw_addr;
  logic        write_now;

  assign s_axil_awready = !aw_held && !s_axil_bvalid && port_open;
  assign s_axil_wready = aw_held && port_open;
  assign write_now = s_axil_wvalid && s_axil_wready;

  always_ff @(posedge aclk) begin
    if (!areset_n) begin
      aw_held <= 1'b0;
      aw_addr <= '0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
      ctrl_enable <= 1'b0;
      bist_toggle <= 1'b0;
      epoch_ns <= EPOCH_NS_RESET;
      guard_ns <= GUARD_NS_RESET;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_held <= 1'b1;
        aw_addr <= s_axil_awaddr;
      end

      if (write_now) begin
        aw_held <= 1'b0;
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= mapped(aw_addr) ? OKAY : SLVERR;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end

      if (write_now && (aw_addr == 10'h000) && s_axil_wstrb[0]) begin
        ctrl_enable <= s_axil_wdata[0];
        if (s_axil_wdata[1]) begin
          bist_toggle <= !bist_toggle;
        end
      end
      if (write_now && (aw_addr == 10'h001)) begin
        epoch_ns <= lane_write(epoch_ns, s_axil_wdata, s_axil_wstrb);
      end
      if (write_now && (aw_addr == 10'h002)) begin
        guard_ns <= lane_write(guard_ns, s_axil_wdata, s_axil_wstrb);
      end
    end
  end

  // read channel, one snapshot at the accepting edge
  logic [31:0] read_value;
  logic [1:0]  read_slice;

  assign read_slice = s_axil_araddr[6:5];

  always_comb begin
    read_value = '0;
    if (s_axil_araddr[11:8] == 4'h0) begin
      case (s_axil_araddr[4:2])
        3'd0: read_value = {31'd0, ctrl_enable};
        3'd1: read_value = epoch_ns;
        3'd2: read_value = guard_ns;
        3'd3: read_value = {26'd0, status};
        3'd4: read_value = bist_fail_lo;
        3'd5: read_value = {31'd0, bist_fail_hi};
        3'd6: read_value = overrun_count;
        default: read_value = epoch_seq;
      endcase
    end else begin
      case (s_axil_araddr[4:2])
        3'd0: read_value = ig_ok[read_slice];
        3'd1: read_value = eg_ok[read_slice];
        3'd2: read_value = ig_drop[read_slice];
        3'd3: read_value = eg_drop[read_slice];
        default: read_value = export_cycles[read_slice];
      endcase
    end
  end

  assign s_axil_arready = !s_axil_rvalid && port_open;

  always_ff @(posedge aclk) begin
    if (!areset_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
      s_axil_rdata <= '0;
    end else if (s_axil_arvalid && s_axil_arready) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rresp <= mapped(s_axil_araddr) ? OKAY : SLVERR;
      s_axil_rdata <= mapped(s_axil_araddr) ? read_value : '0;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

endmodule
