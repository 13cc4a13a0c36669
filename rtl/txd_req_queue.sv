// Response queue that keeps requests in order until the filter has taken their texels.
module txd_req_queue
  import txd_pkg::*;
#(
  parameter int DEPTH = 32,
  parameter int ISSUED_DEPTH = 5
) (
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 scan_en,

  // QUEUED REQUESTS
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

  // ISSUED REQUESTS
  input  logic                 issue,
  input  logic [SET_BITS-1:0]  issue_slot,
  input  logic [TAG_BITS-1:0]  issue_tag,
  input  logic                 issue_tag_known,
  input  logic                 answer,             // response taken in the cycle before

  // SET REFERENCES
  input  logic [TAG_BITS-1:0]  probe_tag,
  input  logic [SET_BITS-1:0]  probe_set,
  output logic                 probe_issued,       // an issued hit has this tag and set
  output logic [SET_BITS-1:0]  answer_slot,
  output logic                 answer_last,        // no other request waits on the answer's slot
  input  logic                 allocate,
  input  logic [SET_BITS-1:0]  allocate_set
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ISSUED_POINTER_BITS = $clog2(ISSUED_DEPTH);

  logic [DEPTH-1:0]               entry_valid;
  logic [SET_BITS-1:0]            entry_slot [DEPTH];
  logic [QUAD_BITS-1:0]           entry_origin [DEPTH];
  logic [DEPTH-1:0]               entry_waiter;
  logic [POINTER_BITS-1:0]        head;
  logic [POINTER_BITS-1:0]        tail;
  logic [DEPTH-1:0]               references;

  logic [ISSUED_DEPTH-1:0]        issued_valid;
  logic [SET_BITS-1:0]            issued_slot [ISSUED_DEPTH];
  logic [TAG_BITS-1:0]            issued_tag [ISSUED_DEPTH];
  logic [ISSUED_DEPTH-1:0]        issued_known;     // tag recorded, else any key is assumed
  logic [ISSUED_POINTER_BITS-1:0] issued_head;
  logic [ISSUED_POINTER_BITS-1:0] issued_tail;
  logic [ISSUED_DEPTH-1:0]        issued_references;
  logic [ISSUED_DEPTH-1:0]        issued_matches;

  function automatic logic [ISSUED_POINTER_BITS-1:0] next_issued(input logic [ISSUED_POINTER_BITS-1:0] pointer);
    return (pointer == ISSUED_POINTER_BITS'(ISSUED_DEPTH - 1)) ? '0 : pointer + ISSUED_POINTER_BITS'(1);
  endfunction

  assign head_valid = entry_valid[head];
  assign head_slot = entry_slot[head];
  assign head_origin = entry_origin[head];
  assign head_waiter = entry_waiter[head];
  assign full = entry_valid[tail];

  // SLOT REFERENCES
  // The slot of the oldest issued request is compared with every other request that
  // waits, so that its answer can free the slot. A queued request has no tag here,
  // and its entry holds whatever tag compare had at its issue, so the probe must
  // keep the known bit.
  assign answer_slot = issued_slot[issued_head];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      references[i] = entry_valid[i] && (entry_slot[i] == answer_slot);
    end
    for (int i = 0; i < ISSUED_DEPTH; i++) begin
      issued_references[i] = issued_valid[i] && (issued_slot[i] == answer_slot)
                             && (issued_head != ISSUED_POINTER_BITS'(i));
      issued_matches[i] = issued_valid[i] && issued_known[i]
                          && (issued_slot[i] == probe_set) && (issued_tag[i] == probe_tag);
    end
  end

  assign answer_last = !(|references) && !(|issued_references);
  assign probe_issued = |issued_matches;

  // QUEUE POINTERS AND VALID BITS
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

  // QUEUE ENTRIES
  // Each entry has its own clock gate, which costs less than a hold multiplexer on
  // each of its flip-flops.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    txd_clock_gate u_gate (
      .clk(clk),
      .enable(push && (tail == POINTER_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [SET_BITS-1:0]  slot;
    logic [QUAD_BITS-1:0] origin;
    logic                 waiter;

    always_ff @(posedge entry_clk) begin
      slot <= push_slot;
      origin <= push_origin;
      waiter <= push_waiter;
    end

    assign entry_slot[i] = slot;
    assign entry_origin[i] = origin;
    assign entry_waiter[i] = waiter;
  end

  // ISSUED REQUESTS
  // An issued request stays here until the cycle after its response is taken. Then
  // the read stage and the output places hold at most two more, so an issue may meet
  // a full list and write the entry popped in the same cycle, which the valid bit's
  // set allows. The pointers wrap at the depth, which need not be a power of two.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      issued_head <= '0;
      issued_tail <= '0;
      issued_valid <= '0;
    end else begin
      if (issue) begin
        issued_tail <= next_issued(issued_tail);
      end
      if (answer) begin
        issued_head <= next_issued(issued_head);
      end
      for (int i = 0; i < ISSUED_DEPTH; i++) begin
        if (issue && (issued_tail == ISSUED_POINTER_BITS'(i))) begin
          issued_valid[i] <= 1'b1;
        end else if (answer && (issued_head == ISSUED_POINTER_BITS'(i))) begin
          issued_valid[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < ISSUED_DEPTH; i++) begin : g_issued
    logic issued_clk;

    txd_clock_gate u_gate (
      .clk(clk),
      .enable(issue && (issued_tail == ISSUED_POINTER_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(issued_clk)
    );

    logic [SET_BITS-1:0] slot;
    logic [TAG_BITS-1:0] tag;
    logic                known;

    always_ff @(posedge issued_clk) begin
      slot <= issue_slot;
      tag <= issue_tag;
      known <= issue_tag_known;
    end

    assign issued_slot[i] = slot;
    assign issued_tag[i] = tag;
    assign issued_known[i] = known;
  end

  // ASSERTIONS
  function automatic logic any_reference(input logic [SET_BITS-1:0] set);
    logic found;
    found = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      found = found || (entry_valid[i] && (entry_slot[i] == set));
    end
    for (int i = 0; i < ISSUED_DEPTH; i++) begin
      found = found || (issued_valid[i] && (issued_slot[i] == set));
    end
    return found;
  endfunction

  a_push_room: assert property (@(posedge clk) disable iff (!rst_sync_n)
    push |-> !full);
  a_pop_entry: assert property (@(posedge clk) disable iff (!rst_sync_n)
    pop |-> head_valid);
  a_issue_room: assert property (@(posedge clk) disable iff (!rst_sync_n)
    issue |-> !issued_valid[issued_tail] || (answer && (issued_head == issued_tail)));
  c_issue_into_popped: cover property (@(posedge clk) disable iff (!rst_sync_n)
    issue && issued_valid[issued_tail] && answer && (issued_head == issued_tail));
  a_answer_issued: assert property (@(posedge clk) disable iff (!rst_sync_n)
    answer |-> issued_valid[issued_head]);
  a_issued_pointers_in_range: assert property (@(posedge clk) disable iff (!rst_sync_n)
    (int'(issued_head) < ISSUED_DEPTH) && (int'(issued_tail) < ISSUED_DEPTH));
  c_issued_full: cover property (@(posedge clk) disable iff (!rst_sync_n)
    &issued_valid);
  a_allocate_unreferenced: assert property (@(posedge clk) disable iff (!rst_sync_n)
    allocate |-> !any_reference(allocate_set));

endmodule
