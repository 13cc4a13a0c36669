// Ring node with the control and status registers and the microcode crossing into the core.
module txd_ring
  import txd_pkg::*;
(
  // RING DOMAIN
  input  logic                       ring_clk,
  input  logic                       ring_rst_sync_n,
  input  logic                       ring_in_valid,
  input  logic                       ring_in_head,
  input  logic [31:0]                ring_in_data,
  output logic                       ring_out_valid,
  output logic                       ring_out_head,
  output logic [31:0]                ring_out_data,

  // CORE DOMAIN
  input  logic                       clk,
  input  logic                       ring_rst_core_n,     // ring reset synchronized to clk
  input  logic                       rst_sync_n,          // core reset, read for the status only
  output logic                       decode_enable,
  output logic                       invalidate_request,
  input  logic                       invalidate_pending,
  input  logic                       idle,
  output logic                       ucode_access_valid,
  output logic                       ucode_access_write,
  output logic [UCODE_ADDR_BITS-1:0] ucode_access_address,
  output logic [UCODE_BITS-1:0]      ucode_access_data,
  input  logic                       ucode_access_done,
  input  logic [UCODE_BITS-1:0]      ucode_read_data
);

  localparam int ENTRY_BITS = 1 + UCODE_ADDR_BITS + UCODE_BITS;

  // CONTROL AND STATUS BITS
  localparam int CONTROL_DECODE_ENABLE = 0;
  localparam int CONTROL_INVALIDATE = 1;
  localparam int CONTROL_CLEAR_REFUSED = 2;

  // RING SIDE SIGNALS
  logic                       in_head;
  logic                       in_data_flit;
  logic [3:0]                 in_hop;
  logic                       in_broadcast;
  logic [2:0]                 in_opcode;
  logic [UCODE_ADDR_BITS-1:0] in_address;
  logic                       head_reply;
  logic                       head_forward;
  logic                       head_consume;
  logic                       head_decrement;
  logic                       head_targeted;
  logic                       packet_forward;
  logic                       packet_consume;
  logic [2:0]                 packet_opcode;
  logic [1:0]                 packet_flit;
  logic                       write_accepted;
  logic [UCODE_ADDR_BITS-1:0] packet_address;
  logic [31:0]                word_low;
  logic                       refuse;
  logic                       ucode_write_head;
  logic                       ucode_read_head;
  logic                       status_read_head;
  logic                       control_flit;
  logic                       word_low_flit;
  logic                       word_high_flit;
  logic                       push_read;
  logic                       push_write;
  logic                       fifo_push;
  logic [ENTRY_BITS-1:0]      fifo_write_entry;
  logic                       fifo_full;
  logic                       fifo_empty;
  logic                       control_enable;
  logic                       enable_crossing;
  logic                       invalidate_toggle;
  logic                       refused_flag;
  logic                       reply_wait;
  logic                       reply_active;
  logic                       reply_ucode;
  logic                       reply_refused;
  logic [1:0]                 reply_index;
  logic                       reply_last;
  logic [31:0]                reply_flit;
  logic [UCODE_ADDR_BITS-1:0] reply_address;
  logic                       read_seen;
  logic                       read_arrived;
  logic                       out_valid;
  logic [7:0]                 status;
  logic                       enable_echo;
  logic                       invalidate_ack_synced;
  logic                       invalidate_busy_synced;
  logic                       idle_synced;
  logic                       core_running_synced;
  logic                       core_reset_synced;
  logic                       read_toggle_synced;
  logic                       invalidate_status;
  logic                       disable_status;

  // CORE SIDE SIGNALS
  logic                       fifo_read_valid;
  logic [ENTRY_BITS-1:0]      fifo_read_entry;
  logic                       fifo_pop;
  logic                       access_load;
  logic                       invalidate_toggle_synced;
  logic                       invalidate_seen;
  logic                       invalidate_ack;
  logic                       invalidate_busy;
  logic                       read_toggle;
  logic [UCODE_BITS-1:0]      read_word;

  // HEADER DECODE
  assign in_head = ring_in_valid && ring_in_head;
  assign in_data_flit = ring_in_valid && !ring_in_head;
  assign in_hop = ring_in_data[31:28];
  assign in_broadcast = ring_in_data[27];
  assign in_opcode = ring_in_data[26:24];
  assign in_address = ring_in_data[UCODE_ADDR_BITS-1:0];

  // Replies pass every node untouched, broadcasts are taken and passed on.
  assign head_reply = in_opcode == RING_OP_REPLY;
  assign head_forward = head_reply || in_broadcast || (in_hop != 4'd0);
  assign head_consume = !head_reply && (in_broadcast || (in_hop == 4'd0));
  assign head_decrement = !head_reply && !in_broadcast && (in_hop != 4'd0);
  assign head_targeted = in_head && head_consume;

  // A broadcast read would make every node answer, so it is forwarded and ignored.
  assign ucode_write_head = head_targeted && (in_opcode == RING_OP_UCODE_WRITE);
  assign ucode_read_head = head_targeted && !in_broadcast && (in_opcode == RING_OP_UCODE_READ);
  assign status_read_head = head_targeted && !in_broadcast && (in_opcode == RING_OP_STATUS_READ);

  assign refuse = control_enable || enable_echo || core_reset_synced || fifo_full;

  // PACKET STATE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      packet_forward <= 1'b0;
      packet_consume <= 1'b0;
      packet_opcode <= 3'd0;
      packet_flit <= 2'd0;
      write_accepted <= 1'b0;
    end else if (in_head) begin
      packet_forward <= head_forward;
      packet_consume <= head_consume;
      packet_opcode <= in_opcode;
      packet_flit <= 2'd0;
      write_accepted <= ucode_write_head && !refuse;
    end else if (in_data_flit) begin
      if (packet_flit != 2'd3) begin
        packet_flit <= packet_flit + 2'd1;
      end
      if (word_high_flit) begin
        write_accepted <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_head) begin
      packet_address <= in_address;
    end
    if (word_low_flit) begin
      word_low <= ring_in_data;
    end
  end

  // MICROCODE FIFO
  assign control_flit = in_data_flit && packet_consume && (packet_opcode == RING_OP_CONTROL_WRITE) && (packet_flit == 2'd0);
  assign word_low_flit = in_data_flit && write_accepted && (packet_flit == 2'd0);
  assign word_high_flit = in_data_flit && write_accepted && (packet_flit == 2'd1);
  assign push_read = ucode_read_head && !refuse;
  assign push_write = word_high_flit;
  assign fifo_push = push_read || push_write;

  // Entry: read flag, address, word. A read carries no word.
  always_comb begin
    if (push_read) begin
      fifo_write_entry = {1'b1, in_address, {UCODE_BITS{1'b0}}};
    end else begin
      fifo_write_entry = {1'b0, packet_address, ring_in_data, word_low};
    end
  end

  txd_async_fifo #(
    .WIDTH(ENTRY_BITS),
    .DEPTH_BITS(2)
  ) u_ucode_fifo (
    .write_clk(ring_clk),
    .write_rst_sync_n(ring_rst_sync_n),
    .write_valid(fifo_push),
    .write_data(fifo_write_entry),
    .write_full(fifo_full),
    .write_empty(fifo_empty),
    .read_clk(clk),
    .read_rst_sync_n(ring_rst_core_n),
    .read_valid(fifo_read_valid),
    .read_data(fifo_read_entry),
    .read_pop(fifo_pop)
  );

  // CONTROL REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      control_enable <= 1'b0;
      enable_crossing <= 1'b0;
      invalidate_toggle <= 1'b0;
      refused_flag <= 1'b0;
    end else begin
      // The enable crosses one ring cycle after the invalidate, so the core closes its
      // request port for the invalidate before it sees decode enabled.
      enable_crossing <= control_enable;
      if (control_flit) begin
        control_enable <= ring_in_data[CONTROL_DECODE_ENABLE];
        if (ring_in_data[CONTROL_INVALIDATE]) begin
          invalidate_toggle <= !invalidate_toggle;
        end
      end
      if ((ucode_write_head || ucode_read_head) && refuse) begin
        refused_flag <= 1'b1;
      end else if (control_flit && ring_in_data[CONTROL_CLEAR_REFUSED]) begin
        refused_flag <= 1'b0;
      end
    end
  end

  // STATUS REGISTER
  // Invalidate counts as pending from the control write until the core has taken the
  // toggle and its own pending flag has been seen low.
  assign invalidate_status = (invalidate_toggle != invalidate_ack_synced) || invalidate_busy_synced;
  assign disable_status = !control_enable && (enable_echo || !idle_synced);

  assign status[0] = enable_echo;
  assign status[1] = invalidate_status;
  assign status[2] = disable_status;
  assign status[3] = idle_synced;
  assign status[4] = refused_flag;
  assign status[5] = core_reset_synced;
  assign status[6] = fifo_full;
  assign status[7] = !fifo_empty;

  // STATUS SYNCHRONIZERS
  txd_sync u_enable_echo_sync (
    .clk(ring_clk),
    .rst_sync_n(ring_rst_sync_n),
    .d(decode_enable),
    .q(enable_echo)
  );

  txd_sync u_invalidate_ack_sync (
    .clk(ring_clk),
    .rst_sync_n(ring_rst_sync_n),
    .d(invalidate_ack),
    .q(invalidate_ack_synced)
  );

  txd_sync u_invalidate_busy_sync (
    .clk(ring_clk),
    .rst_sync_n(ring_rst_sync_n),
    .d(invalidate_busy),
    .q(invalidate_busy_synced)
  );

  txd_sync u_idle_sync (
    .clk(ring_clk),
    .rst_sync_n(ring_rst_sync_n),
    .d(idle),
    .q(idle_synced)
  );

  // Starts as core running after a ring reset, so a microcode write in the first cycle
  // after that reset is taken. Such a word waits in the FIFO if the core is in fact in reset.
  txd_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_reset_sync (
    .clk(ring_clk),
    .rst_sync_n(ring_rst_sync_n),
    .d(rst_sync_n),
    .q(core_running_synced)
  );

  assign core_reset_synced = !core_running_synced;

  txd_sync u_read_toggle_sync (
    .clk(ring_clk),
    .rst_sync_n(ring_rst_sync_n),
    .d(read_toggle),
    .q(read_toggle_synced)
  );

  // REPLY
  assign read_arrived = read_toggle_synced != read_seen;
  assign reply_last = reply_ucode ? (reply_index == 2'd2) : (reply_index == 2'd1);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      read_seen <= 1'b0;
      reply_wait <= 1'b0;
      reply_active <= 1'b0;
      reply_ucode <= 1'b0;
      reply_refused <= 1'b0;
      reply_index <= 2'd0;
      reply_address <= '0;
    end else begin
      read_seen <= read_toggle_synced;
      if (status_read_head) begin
        reply_active <= 1'b1;
        reply_ucode <= 1'b0;
        reply_refused <= 1'b0;
        reply_index <= 2'd0;
        reply_address <= '0;
      end else if (ucode_read_head) begin
        reply_active <= refuse;
        reply_wait <= !refuse;
        reply_ucode <= 1'b1;
        reply_refused <= refuse;
        reply_index <= 2'd0;
        reply_address <= in_address;
      end else if (reply_wait && read_arrived) begin
        reply_wait <= 1'b0;
        reply_active <= 1'b1;
      end else if (reply_active) begin
        reply_index <= reply_index + 2'd1;
        if (reply_last) begin
          reply_active <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    if (reply_index == 2'd0) begin
      reply_flit = {4'd0, 1'b0, RING_OP_REPLY, reply_refused, 16'd0, reply_address};
    end else if (!reply_ucode) begin
      reply_flit = {24'd0, status};
    end else if (reply_refused) begin
      reply_flit = 32'd0;
    end else if (reply_index == 2'd1) begin
      reply_flit = read_word[31:0];
    end else begin
      reply_flit = read_word[63:32];
    end
  end

  // OUTPUT
  // A reply goes out ahead of any forwarded flit. The master sends nothing after a read
  // until its reply returns, so nothing is lost in normal use.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      out_valid <= 1'b0;
      ring_out_head <= 1'b0;
      ring_out_data <= 32'd0;
    end else if (reply_active) begin
      out_valid <= 1'b1;
      ring_out_head <= reply_index == 2'd0;
      ring_out_data <= reply_flit;
    end else if (in_head && head_forward) begin
      out_valid <= 1'b1;
      ring_out_head <= 1'b1;
      ring_out_data <= {head_decrement ? in_hop - 4'd1 : in_hop, ring_in_data[27:0]};
    end else if (in_data_flit && packet_forward) begin
      out_valid <= 1'b1;
      ring_out_head <= 1'b0;
      ring_out_data <= ring_in_data;
    end else begin
      out_valid <= 1'b0;
    end
  end

  assign ring_out_valid = out_valid && ring_rst_sync_n;

  // CORE SIDE: MICROCODE ACCESS
  // Reset by the ring reset only, so an accepted word survives a core reset and is
  // written once the sequencer answers again.
  assign access_load = fifo_read_valid && !ucode_access_valid;
  assign fifo_pop = ucode_access_valid && ucode_access_done;

  always_ff @(posedge clk) begin
    if (!ring_rst_core_n) begin
      ucode_access_valid <= 1'b0;
      ucode_access_write <= 1'b0;
      ucode_access_address <= '0;
      read_toggle <= 1'b0;
    end else begin
      if (access_load) begin
        ucode_access_valid <= 1'b1;
        ucode_access_write <= !fifo_read_entry[ENTRY_BITS-1];
        ucode_access_address <= fifo_read_entry[UCODE_BITS +: UCODE_ADDR_BITS];
      end else if (fifo_pop) begin
        ucode_access_valid <= 1'b0;
      end
      if (fifo_pop && !ucode_access_write) begin
        read_toggle <= !read_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_load) begin
      ucode_access_data <= fifo_read_entry[UCODE_BITS-1:0];
    end
    if (fifo_pop && !ucode_access_write) begin
      read_word <= ucode_read_data;
    end
  end

  // CORE SIDE: DECODE ENABLE AND INVALIDATE
  txd_sync u_enable_sync (
    .clk(clk),
    .rst_sync_n(ring_rst_core_n),
    .d(enable_crossing),
    .q(decode_enable)
  );

  txd_sync u_invalidate_sync (
    .clk(clk),
    .rst_sync_n(ring_rst_core_n),
    .d(invalidate_toggle),
    .q(invalidate_toggle_synced)
  );

  assign invalidate_request = invalidate_toggle_synced != invalidate_seen;

  // The acknowledge toggles one cycle after the busy flag rises, so the ring side never
  // sees the acknowledge without the busy flag.
  always_ff @(posedge clk) begin
    if (!ring_rst_core_n) begin
      invalidate_seen <= 1'b0;
      invalidate_ack <= 1'b0;
      invalidate_busy <= 1'b0;
    end else begin
      invalidate_seen <= invalidate_toggle_synced;
      invalidate_ack <= invalidate_seen;
      invalidate_busy <= invalidate_request || invalidate_pending;
    end
  end

endmodule
