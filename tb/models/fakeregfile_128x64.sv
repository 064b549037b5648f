module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // with +macro_fault each instance reads one bit stuck, at an address and bit taken from its own name,
  // and with +macro_fault=TEXT only the instances whose path contains TEXT
  logic       fault_on;
  logic [6:0] fault_address;
  logic [5:0] fault_bit;
  logic       fault_value;
  logic [63:0] read_word;

  initial begin
    string name;
    string pattern;
    int unsigned digest;
    name = $sformatf("%m");
    digest = 32'd2166136261;
    for (int i = 0; i < name.len(); i++) begin
      digest = (digest ^ 32'(name[i])) * 32'd16777619;
    end
    fault_on = $test$plusargs("macro_fault");
    if ($value$plusargs("macro_fault=%s", pattern)) begin
      fault_on = 1'b0;
      for (int i = 0; i + pattern.len() <= name.len(); i++) begin
        if (name.substr(i, i + pattern.len() - 1) == pattern) begin
          fault_on = 1'b1;
        end
      end
    end
    fault_address = digest[6:0];
    fault_bit = digest[12:7];
    fault_value = digest[13];
  end

  always_comb begin
    read_word = mem[raddr_in];
    if (fault_on && raddr_in == fault_address) begin
      read_word[fault_bit] = fault_value;
    end
  end

  // a read that meets a write of its own address returns the inverted word,
  // so that any missing forward in the design shows in simulation
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~read_word;
      end else begin
        rdata_out <= read_word;
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

endmodule
