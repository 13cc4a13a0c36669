// Asynchronous FIFO with Gray-coded pointers crossing through two-flop synchronizers.
module txd_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_BITS = 2
) (
  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_rst_sync_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_empty,

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_rst_sync_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop
);

  localparam int DEPTH = 1 << DEPTH_BITS;
  localparam int POINTER_BITS = DEPTH_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  localparam logic [POINTER_BITS-1:0] FULL_MASK = POINTER_BITS'(3) << (POINTER_BITS - 2);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    write_accept;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;

  // WRITE POINTER

  assign write_accept = write_valid && !write_full;
  assign write_pointer_next = write_pointer + POINTER_BITS'(write_accept);

  always_ff @(posedge write_clk) begin
    if (!write_rst_sync_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= binary_to_gray(write_pointer_next);
    end
  end

  // Storage has no reset: a word is read only after its pointer has crossed.
  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_pointer[DEPTH_BITS-1:0]] <= write_data;
    end
  end

  txd_sync #(
    .WIDTH(POINTER_BITS)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .rst_sync_n(write_rst_sync_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

  // Full when the top two Gray bits differ and the rest agree.
  assign write_full = write_gray == (read_gray_synced ^ FULL_MASK);
  assign write_empty = write_gray == read_gray_synced;

  // READ POINTER

  assign read_valid = read_gray != write_gray_synced;
  assign read_pointer_next = read_pointer + POINTER_BITS'(read_pop && read_valid);

  always_ff @(posedge read_clk) begin
    if (!read_rst_sync_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= binary_to_gray(read_pointer_next);
    end
  end

  txd_sync #(
    .WIDTH(POINTER_BITS)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .rst_sync_n(read_rst_sync_n),
    .d(write_gray),
    .q(write_gray_synced)
  );

  assign read_data = storage[read_pointer[DEPTH_BITS-1:0]];

endmodule
