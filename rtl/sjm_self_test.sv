// Memory self-test sequencer
module sjm_self_test (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,

  // test bus to the SRAM wrappers
  output logic       bist_enable,
  output logic       bist_write,
  output logic       bist_read,
  output logic [7:0] bist_address,
  output logic [1:0] bist_data,
  output logic       bist_check,
  output logic [1:0] bist_expect,
  output logic       bist_clear,
  input  logic [7:0] bist_fail,

  // result
  output logic       busy,
  output logic       done,
  output logic [7:0] fail
);

  typedef enum logic [1:0] {
    IDLE,
    LEAD,
    RUN,
    TAIL
  } state_t;

  state_t      state;
  logic [1:0]  wait_count;
  logic        background;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second;
  logic        read_delayed;
  logic [1:0]  expect_delayed;
  logic        test_clk;

  logic        op_write;
  logic        op_value;
  logic        descending;
  logic        element_last_op;
  logic        address_last;
  logic        last_op;
  logic [1:0]  op_data;

  // Decode the March C- operation
  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  // Value 0 is the background, 0x55555555 first and then 0x00000000.
  always_comb begin
    descending = (element == 3'd3) | (element == 3'd4);
    case (element)
      3'd0:    begin op_write = 1'b1;    op_value = 1'b0;    end
      3'd1:    begin op_write = second;  op_value = second;  end
      3'd2:    begin op_write = second;  op_value = ~second; end
      3'd3:    begin op_write = second;  op_value = second;  end
      3'd4:    begin op_write = second;  op_value = ~second; end
      default: begin op_write = 1'b0;    op_value = 1'b0;    end
    endcase
    element_last_op = (element == 3'd0) | (element == 3'd5) | second;
    address_last = descending ? (address == 8'd0) : (address == 8'd255);
    last_op = background & (element == 3'd5) & address_last;
    op_data = background ? {op_value, op_value} : {op_value, ~op_value};
  end

  // Open the gate from the start to the end, and in reset
  sjm_clock_gate u_test_clock_gate (
    .clk         (clk),
    .enable      (start | busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  // Step through the elements and addresses
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      background <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LEAD;
            wait_count <= '0;
            background <= 1'b0;
            element <= '0;
            address <= '0;
            second <= 1'b0;
            busy <= 1'b1;
            done <= 1'b0;
            fail <= '0;
          end
        end
        LEAD: state <= RUN;
        RUN: begin
          if (last_op) begin
            state <= TAIL;
            wait_count <= '0;
          end else if (!element_last_op) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!address_last) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else begin
              element <= (element == 3'd5) ? 3'd0 : element + 1'b1;
              address <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
              if (element == 3'd5) begin
                background <= 1'b1;
              end
            end
          end
        end
        TAIL: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 2'd3) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            fail <= bist_fail;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Register the test bus
  // Raise the enable two edges before the first operation and drop it three
  // after the last, because the macro allows no operation in the cycle
  // before or after its test enable changes.
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      bist_data <= '0;
      bist_clear <= 1'b0;
      read_delayed <= 1'b0;
      expect_delayed <= '0;
      bist_check <= 1'b0;
      bist_expect <= '0;
    end else begin
      bist_clear <= (state == IDLE) & start;
      if ((state == IDLE) & start) begin
        bist_enable <= 1'b1;
      end else if ((state == TAIL) & (wait_count == 2'd2)) begin
        bist_enable <= 1'b0;
      end
      bist_write <= (state == RUN) & op_write;
      bist_read <= (state == RUN) & ~op_write;
      if (state == RUN) begin
        bist_address <= address;
        bist_data <= op_data;
      end
      read_delayed <= bist_read;
      expect_delayed <= bist_data;
      bist_check <= read_delayed;
      bist_expect <= expect_delayed;
    end
  end

endmodule
