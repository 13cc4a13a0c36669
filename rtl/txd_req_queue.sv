// Response queue that keeps requests in order until their tile and turn come.
module txd_req_queue
  import txd_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                 clk,
  input  logic                 rst_sync_n,

  input  logic                 push,
  input  logic [SET_BITS-1:0]  push_slot,
  input  logic [QUAD_BITS-1:0] push_origin,
  input  logic                 push_waiter,
  input  logic                 pop,

  output logic                 head_valid,
  output logic [SET_BITS-1:0]  head_slot,
  output logic [QUAD_BITS-1:0] head_origin,
  output logic                 head_waiter,
  output logic                 full,

  input  logic [SET_BITS-1:0]  check_set,
  output logic                 check_referenced
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]        entry_valid;
  logic [SET_BITS-1:0]     entry_slot [DEPTH];
  logic [QUAD_BITS-1:0]    entry_origin [DEPTH];
  logic [DEPTH-1:0]        entry_waiter;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [DEPTH-1:0]        references;

  assign head_valid = entry_valid[head];
  assign head_slot = entry_slot[head];
  assign head_origin = entry_origin[head];
  assign head_waiter = entry_waiter[head];
  assign full = entry_valid[tail];

  // SLOT REFERENCES
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      references[i] = entry_valid[i] && (entry_slot[i] == check_set);
    end
  end

  assign check_referenced = |references;

  // POINTERS AND VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head <= '0;
      tail <= '0;
      entry_valid <= '0;
    end else begin
      if (push) begin
        tail <= tail + POINTER_BITS'(1);
      end
      if (pop) begin
        head <= head + POINTER_BITS'(1);
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (tail == POINTER_BITS'(i))) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && (head == POINTER_BITS'(i))) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (tail == POINTER_BITS'(i))) begin
        entry_slot[i] <= push_slot;
        entry_origin[i] <= push_origin;
        entry_waiter[i] <= push_waiter;
      end
    end
  end

  // ASSERTIONS
  a_push_room: assert property (@(posedge clk) disable iff (!rst_sync_n)
    push |-> !full);
  a_pop_entry: assert property (@(posedge clk) disable iff (!rst_sync_n)
    pop |-> head_valid);

endmodule
