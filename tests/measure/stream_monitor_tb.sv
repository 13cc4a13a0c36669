// Port monitor around the top-level testbench for the stream rate and the wait after a block return.
// Bench state is kept with blocking assignments in a clocked process.
/* verilator lint_off BLKSEQ */
module stream_monitor_tb;

  localparam logic [7:0] MEASURED = 8'h20;

  typedef struct {
    logic [23:0] block;
    logic [3:0]  tile;
    logic [3:0]  quad;
    logic [5:0]  format;
    bit          measured;
    int          latency_low;
    int          latency_high;
    bit          alone;       // nothing older unanswered when it was accepted
    bit          mixed;       // a later request names its word with another tile
    int          misses;      // misses for its word since it was accepted
    int          miss_id;
    longint      returned;    // block transfer of that miss, or -1
    bit          ready_fell;  // flt_rsp_ready low since that transfer
  } request_t;

  txd_tb bench ();

  // STATE
  longint cycle = 0;
  request_t waiting [$];
  bit open [8];
  bit seen [8];
  longint miss_cycle [8];
  int miss_low [8];
  int miss_high [8];

  // Ports are read before the edge, as the bench reads them. A request's wait
  // is printed only when its own miss is known: the request was alone, one miss
  // for its word followed, and every request for that word since named the same
  // tile, so that no other key of the word could have taken the miss.
  always @(posedge bench.clk) begin
    request_t request;
    int id;
    if (!bench.rst_n) begin
      waiting.delete();
      foreach (open[index]) begin
        open[index] = 1'b0;
      end
    end else begin

      // miss transfer
      if (bench.l1_miss_valid && bench.l1_miss_ready) begin
        id = int'(bench.l1_miss_id);
        open[id] = 1'b1;
        seen[id] = 1'b0;
        miss_cycle[id] = cycle;
        miss_low[id] = bench.u_l1.latency_low;
        miss_high[id] = bench.u_l1.latency_high;
        foreach (waiting[index]) begin
          if (waiting[index].block == bench.l1_miss_block && waiting[index].format == bench.l1_miss_format) begin
            waiting[index].misses++;
            waiting[index].miss_id = id;
          end
        end
      end

      // first cycle of l1_blk_valid for an outstanding miss
      id = int'(bench.l1_blk_id);
      if (bench.l1_blk_valid && open[id] && !seen[id]) begin
        seen[id] = 1'b1;
        $display("MEASURE l1 %0d %0d %0d", cycle - miss_cycle[id], miss_low[id], miss_high[id]);
      end

      // block transfer
      if (bench.l1_blk_valid && bench.l1_blk_ready && open[id]) begin
        foreach (waiting[index]) begin
          if (waiting[index].misses > 0 && waiting[index].miss_id == id && waiting[index].returned < 0) begin
            waiting[index].returned = cycle;
          end
        end
        open[id] = 1'b0;
      end

      if (!bench.flt_rsp_ready) begin
        foreach (waiting[index]) begin
          if (waiting[index].returned >= 0) begin
            waiting[index].ready_fell = 1'b1;
          end
        end
      end

      // response
      if (bench.flt_rsp_valid && bench.flt_rsp_ready && waiting.size() > 0) begin
        request = waiting.pop_front();
        if (request.measured) begin
          $display("MEASURE response %0d %0d %0d", cycle, request.latency_low, request.latency_high);
        end
        if (request.alone && !request.mixed && request.misses == 1 && request.returned >= 0
            && !request.ready_fell) begin
          $display("MEASURE wait %0d %0d %0d %0d %h", cycle - request.returned, request.format, request.tile,
                   request.quad, request.block);
        end
      end

      // request
      if (bench.flt_req_valid && bench.flt_req_ready) begin
        request.block = bench.flt_req_block;
        request.tile = bench.flt_req_tile;
        request.quad = bench.flt_req_quad;
        request.format = bench.flt_req_format;
        request.measured = (bench.u_filter.offered_q.flags & MEASURED) != 0;
        request.latency_low = bench.u_l1.latency_low;
        request.latency_high = bench.u_l1.latency_high;
        request.alone = waiting.size() == 0;
        request.mixed = 1'b0;
        request.misses = 0;
        request.miss_id = -1;
        request.returned = -1;
        request.ready_fell = 1'b0;
        foreach (waiting[index]) begin
          if (waiting[index].block == request.block && waiting[index].format == request.format
              && waiting[index].tile != request.tile) begin
            waiting[index].mixed = 1'b1;
          end
        end
        waiting.push_back(request);
      end
    end
    cycle++;
  end

  final begin
    $display("MEASURE end %0d", cycle);
  end

endmodule
