module lda_bist_ctrl
  import lda_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // start request from the register block
  input  logic                     start_toggle,
  input  logic                     register_rst_n,
  output logic                     request,
  input  logic                     accept,
  input  logic                     refuse,

  input  logic [3:0]               slice_ready,
  input  logic [7:0]               slice_fail [4],
  input  logic                     buffer_fail,

  output logic                     bist_en,
  output logic [BIST_CMD_BITS-1:0] bist_cmd,
  output logic                     busy,
  output logic                     done,
  output logic                     refused,
  output logic [31:0]              fail_lo,
  output logic                     fail_hi
);

  localparam int LEAD_CYCLES = 4;
  localparam int TAIL_CYCLES = 16;
  localparam int ELEMENTS = 6;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_READY,
    LEAD,
    MARCH,
    TAIL,
    CLEAR
  } state_t;

  state_t     state;
  logic [4:0] wait_count;
  logic [7:0] step;
  logic [2:0] element;
  logic       parity;
  logic [3:0] ready_fell;
  logic       start_copy;

  // the clk side follows the toggle and sees a request while both domains are out of reset. The copy holds during
  // the core reset alone, so that a start taken at the aclk edge at which the core reset becomes active is decided
  // after it ends
  always_ff @(posedge clk) begin
    if (rst_n || !register_rst_n) begin
      start_copy <= start_toggle;
    end
  end

  assign request = (start_toggle != start_copy) && register_rst_n && rst_n;

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic up;
  logic has_read;
  logic has_write;
  logic read_expect;
  logic write_data;

  always_comb begin
    up = (element != 3'd3) && (element != 3'd4);
    has_read = (element != 3'd0);
    has_write = (element != 3'd5);
    read_expect = (element == 3'd2) || (element == 3'd4);
    write_data = (element == 3'd1) || (element == 3'd3);
  end

  // a read-write element writes each address one step after reading it
  logic [6:0] write_step;
  logic [6:0] read_addr;
  logic [6:0] write_addr;
  logic       read_en;
  logic       write_en;
  logic       last_step;
  logic       last_element;

  assign write_step = has_read ? step[6:0] - 7'd1 : step[6:0];
  assign read_addr = up ? step[6:0] : ~step[6:0];
  assign write_addr = up ? write_step : ~write_step;
  assign read_en = has_read && !step[7];
  assign write_en = has_write && (!has_read || (step != 8'd0));
  assign last_step = (has_read && has_write) ? (step == 8'd128) : (step == 8'd127);
  assign last_element = (element == 3'(ELEMENTS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      step <= '0;
      element <= '0;
      parity <= 1'b0;
      ready_fell <= 4'h0;
      bist_en <= 1'b0;
      bist_cmd <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      fail_lo <= '0;
      fail_hi <= 1'b0;
    end else begin
      bist_cmd <= '0;

      if (refuse) begin
        refused <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            busy <= 1'b1;
            done <= 1'b0;
            refused <= 1'b0;
            fail_lo <= '0;
            fail_hi <= 1'b0;
            state <= WAIT_READY;
          end
        end

        WAIT_READY: begin
          if (&slice_ready) begin
            bist_en <= 1'b1;
            wait_count <= 5'(LEAD_CYCLES - 1);
            step <= '0;
            element <= '0;
            parity <= 1'b0;
            state <= LEAD;
          end
        end

        LEAD: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == '0) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          bist_cmd <= {parity, read_en, read_addr, read_expect, write_en, write_addr, write_data};
          step <= step + 1'b1;
          if (last_step) begin
            step <= '0;
            element <= element + 1'b1;
            if (last_element) begin
              element <= '0;
              parity <= 1'b1;
              if (parity) begin
                wait_count <= 5'(TAIL_CYCLES - 1);
                state <= TAIL;
              end
            end
          end
        end

        TAIL: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == '0) begin
            bist_en <= 1'b0;
            ready_fell <= 4'h0;
            state <= CLEAR;
          end
        end

        CLEAR: begin
          ready_fell <= ready_fell | ~slice_ready;
          if ((&ready_fell) && (&slice_ready)) begin
            busy <= 1'b0;
            done <= 1'b1;
            fail_lo <= {slice_fail[3], slice_fail[2], slice_fail[1], slice_fail[0]};
            fail_hi <= buffer_fail;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
