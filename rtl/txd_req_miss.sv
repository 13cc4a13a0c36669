// Miss queue with its keys, tag writes, L1 miss port and block return lookup.
module txd_req_miss
  import txd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_sync_n,
  input  logic                      scan_en,

  // LOOKUP AND COMPARE
  input  logic [TAG_BITS-1:0]       lookup_tag,
  input  logic [SET_BITS-1:0]       lookup_set,
  output logic                      lookup_match,
  input  logic [SET_BITS-1:0]       compare_set,
  output logic                      set_busy,
  input  logic                      allocate,
  input  logic [TAG_BITS-1:0]       allocate_tag,
  input  logic [SET_BITS-1:0]       allocate_set,
  output logic                      full,
  output logic                      empty,

  // TAG WRITE
  output logic                      tag_write_request,
  output logic [TAG_BITS-1:0]       tag_write_tag,
  output logic [SET_BITS-1:0]       tag_write_set,
  input  logic                      tag_write_grant,

  // L1 MISS REQUEST
  output logic                      l1_miss_valid,
  input  logic                      l1_miss_ready,
  output logic [ADDR_BITS-1:0]      l1_miss_block,
  output logic [FORMAT_BITS-1:0]    l1_miss_format,
  output logic [ID_BITS-1:0]        l1_miss_id,

  // L1 BLOCK RETURN
  input  logic                      block_transfer,
  input  logic [ID_BITS-1:0]        block_id,
  output logic                      blk_accept,
  output logic [SET_BITS-1:0]       blk_slot,
  output logic [TILE_BITS-1:0]      blk_tile
);

  // ENTRIES
  logic [MISS_ENTRIES-1:0] entry_valid;
  logic [MISS_ENTRIES-1:0] entry_issued;      // loaded into the miss port register
  logic [MISS_ENTRIES-1:0] entry_sent;        // taken by the L1
  logic [MISS_ENTRIES-1:0] entry_accepted;
  logic [MISS_ENTRIES-1:0] entry_tag_written;
  logic [TAG_BITS-1:0]     entry_tag [MISS_ENTRIES];
  logic [SET_BITS-1:0]     entry_set [MISS_ENTRIES];

  // MISS PORT REGISTER
  logic                    miss_valid;
  logic [ID_BITS-1:0]      miss_id;
  logic [ADDR_BITS-1:0]    miss_block;
  logic [FORMAT_BITS-1:0]  miss_format;

  logic [MISS_ENTRIES-1:0] key_hits;
  logic [MISS_ENTRIES-1:0] set_hits;
  logic [ID_BITS-1:0]      free_index;
  logic                    free_found;
  logic [ID_BITS-1:0]      write_index;
  logic [ID_BITS-1:0]      issue_index;
  logic                    issue_found;
  logic                    miss_load;
  logic                    miss_transfer;
  logic [MISS_ENTRIES-1:0] accept_now;
  logic [MISS_ENTRIES-1:0] written_now;
  logic [MISS_ENTRIES-1:0] allocate_now;

  // MATCHES
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      set_hits[e] = entry_valid[e] && (entry_set[e] == compare_set);
      key_hits[e] = entry_valid[e] && (entry_set[e] == lookup_set) && (entry_tag[e] == lookup_tag);
    end
  end

  assign lookup_match = |key_hits;
  assign set_busy = |set_hits;
  assign full = &entry_valid;
  assign empty = ~|entry_valid;

  // PRIORITY PICKS
  always_comb begin
    free_index = '0;
    free_found = 1'b0;
    write_index = '0;
    tag_write_request = 1'b0;
    issue_index = '0;
    issue_found = 1'b0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_index = ID_BITS'(e);
        free_found = 1'b1;
      end
      if (entry_valid[e] && !entry_tag_written[e]) begin
        write_index = ID_BITS'(e);
        tag_write_request = 1'b1;
      end
      if (entry_valid[e] && !entry_issued[e]) begin
        issue_index = ID_BITS'(e);
        issue_found = 1'b1;
      end
    end
  end

  assign tag_write_tag = entry_tag[write_index];
  assign tag_write_set = entry_set[write_index];

  // BLOCK RETURN
  assign blk_accept = block_transfer && entry_valid[block_id] && entry_sent[block_id]
                      && !entry_accepted[block_id];
  assign blk_slot = entry_set[block_id];
  assign blk_tile = {entry_tag[block_id][8:6], entry_set[block_id][0] ^ entry_tag[block_id][9]};

  // ENTRY UPDATE
  assign miss_transfer = miss_valid && l1_miss_ready;
  assign miss_load = issue_found && (!miss_valid || l1_miss_ready);

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      accept_now[e] = blk_accept && (block_id == ID_BITS'(e));
      written_now[e] = tag_write_grant && (write_index == ID_BITS'(e));
      allocate_now[e] = allocate && (free_index == ID_BITS'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      entry_valid <= '0;
      entry_issued <= '0;
      entry_sent <= '0;
      entry_accepted <= '0;
      entry_tag_written <= '0;
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (allocate_now[e]) begin
          entry_valid[e] <= 1'b1;
          entry_issued[e] <= 1'b0;
          entry_sent[e] <= 1'b0;
          entry_accepted[e] <= 1'b0;
          entry_tag_written[e] <= 1'b0;
        end else begin
          if ((entry_accepted[e] || accept_now[e]) && (entry_tag_written[e] || written_now[e])) begin
            entry_valid[e] <= 1'b0;
          end
          if (miss_load && (issue_index == ID_BITS'(e))) begin
            entry_issued[e] <= 1'b1;
          end
          if (miss_transfer && (miss_id == ID_BITS'(e))) begin
            entry_sent[e] <= 1'b1;
          end
          if (accept_now[e]) begin
            entry_accepted[e] <= 1'b1;
          end
          if (written_now[e]) begin
            entry_tag_written[e] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry
    logic entry_clk;

    txd_clock_gate u_gate (
      .clk(clk),
      .enable(allocate_now[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [TAG_BITS-1:0] tag;
    logic [SET_BITS-1:0] set;

    always_ff @(posedge entry_clk) begin
      tag <= allocate_tag;
      set <= allocate_set;
    end

    assign entry_tag[e] = tag;
    assign entry_set[e] = set;
  end

  // L1 MISS PORT
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      miss_valid <= 1'b0;
    end else if (!miss_valid || l1_miss_ready) begin
      miss_valid <= issue_found;
    end
  end

  // Tag and set give back the block, so the entries keep no other copy of the key.
  always_ff @(posedge clk) begin
    if (miss_load) begin
      miss_id <= issue_index;
      miss_block <= {entry_tag[issue_index][TAG_BITS-1:9], entry_set[issue_index][5:3] ^ entry_tag[issue_index][8:6],
                     entry_set[issue_index][2:1]};
      miss_format <= entry_tag[issue_index][FORMAT_BITS-1:0];
    end
  end

  assign l1_miss_valid = miss_valid && rst_sync_n;
  assign l1_miss_id = miss_id;
  assign l1_miss_block = miss_block;
  assign l1_miss_format = miss_format;

  // ASSERTIONS
  a_allocate_with_room: assert property (@(posedge clk) disable iff (!rst_sync_n)
    allocate |-> free_found);
  a_tag_write_requested: assert property (@(posedge clk) disable iff (!rst_sync_n)
    tag_write_grant |-> tag_write_request);

endmodule
