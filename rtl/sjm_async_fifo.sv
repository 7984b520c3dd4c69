// Asynchronous FIFO
module sjm_async_fifo #(
  parameter int WIDTH        = 33,
  parameter int ADDRESS_BITS = 3
) (
  // write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             scan_en,
  input  logic             write_clear,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  // read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  // Keep the storage a packed array. Each word is written from its own gated
  // clock, and an unpacked array would become a memory with eight write clocks,
  // which the formal tools cannot map to flip-flops.
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  /* verilator lint_on MULTIDRIVEN */
  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_gray_synced;
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_gray_synced;
  logic                  full;
  logic                  empty;
  logic                  write_fire;
  logic                  read_fire;
  logic [DEPTH-1:0]      word_clk;

  // Bring each Gray pointer into the other domain
  sjm_sync #(
    .WIDTH  (ADDRESS_BITS + 1),
    .STAGES (3)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  sjm_sync #(
    .WIDTH  (ADDRESS_BITS + 1),
    .STAGES (3)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  // Full when the pointers differ in the top two Gray bits only
  assign full = write_gray == {~read_gray_synced[ADDRESS_BITS -: 2], read_gray_synced[ADDRESS_BITS-2:0]};
  assign write_ready = ~write_clear & ~full;
  assign write_fire = write_valid & write_ready;
  assign write_binary_next = write_binary + 1'b1;

  // Advance the write pointer
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_fire) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Leave the storage without reset, because the other side can still read
  // it in the two edges before this side's reset reaches that side.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_word
    sjm_clock_gate u_word_gate (
      .clk         (write_clk),
      .enable      (write_fire && write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clk[i])
    );

    always_ff @(posedge word_clk[i]) begin
      storage[i] <= write_data;
    end
  end

  // Offer the oldest word
  assign empty = read_gray == write_gray_synced;
  assign read_valid = ~read_clear & ~empty;
  assign read_fire = read_valid & read_ready;
  assign read_binary_next = read_binary + 1'b1;
  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

  // Advance the read pointer
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_fire) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
