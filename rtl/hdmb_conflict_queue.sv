// Page-conflict queue: host requests that met a flip, or wait for a flip entry, in 24 entries.
// Requests of one page form a chain in which each entry points at the one queued before it and the
// youngest carries the tail bit, so S2 links a new entry with one AND of the match and tail vectors.
// A chain head is released, picked from registers a cycle ahead, when its flip entry drains or is cancelled.
// Waiting chains are kept in arrival order, and the oldest one is handed the next free flip entry.
module hdmb_conflict_queue
  import hdmb_pkg::*;
#(
  parameter int FLIP_ENTRIES = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  output logic [QUEUE_ENTRIES-1:0] queue_valid,
  output logic [PAGE_BITS-1:0]     queue_page [QUEUE_ENTRIES],
  output logic [QUEUE_ENTRIES-1:0] queue_tail,
  output logic [4:0]               free_count,

  input  logic                     enqueue,
  input  logic [QUEUE_ENTRIES-1:0] enqueue_entry,
  input  request_t                 enqueue_request,
  input  logic [4:0]               enqueue_flip,
  input  logic                     enqueue_waiting,
  input  logic                     enqueue_pred_valid,
  input  logic [4:0]               enqueue_pred,

  input  logic [FLIP_ENTRIES-1:0]  flip_releasing,
  output logic                     release_ready,
  output logic                     release_write,
  input  logic                     release_go,
  output logic                     release_valid,
  output request_t                 release_request,

  output logic [FLIP_ENTRIES-1:0]  flip_has_queue,
  output logic [FLIP_ENTRIES-1:0]  flip_has_write,

  output logic                     waiting_any,
  output logic [PAGE_BITS-1:0]     waiting_page,
  input  logic                     handover,
  input  logic [4:0]               handover_entry
);

  localparam int Q = QUEUE_ENTRIES;
  localparam int F = FLIP_ENTRIES;

  // Entry state
  logic [Q-1:0] valid;
  logic [Q-1:0] tail;
  logic [Q-1:0] pred_valid;
  logic [Q-1:0] waiting;
  logic [4:0]   flip [Q];
  logic [4:0]   pred [Q];
  request_t     request [Q];
  logic [Q-1:0] convert;
  logic [31:0]  releasing;

  assign releasing = 32'(flip_releasing);

  // Release pick, registered a cycle ahead
  logic [Q-1:0] pick;
  logic [4:0]   pick_index;
  logic [Q-1:0] ready;
  logic [Q-1:0] ready_first;
  logic [4:0]   ready_index;
  logic         ready_write;

  // Waiting chains in arrival order
  logic [4:0]   wait_fifo [Q];
  logic [4:0]   wait_head;
  logic [4:0]   wait_tail;
  logic [4:0]   wait_count;
  logic         wait_push;
  logic [4:0]   enqueue_index;
  logic [PAGE_BITS-1:0] waiting_page_q;

  always_comb begin
    enqueue_index = 5'd0;
    for (int q = 0; q < Q; q++) begin
      if (enqueue_entry[q]) begin
        enqueue_index = 5'(q);
      end
    end
  end

  for (genvar q = 0; q < Q; q++) begin : g_entry
    logic       entry_clk;
    logic       enqueued;
    logic       released;
    request_t   entry_request;
    logic [4:0] entry_pred;

    assign enqueued = enqueue & enqueue_entry[q];
    assign released = release_go & pick[q];
    assign convert[q] = handover & valid[q] & waiting[q] & (request[q].addr[PAGE_LSB +: PAGE_BITS] == waiting_page_q);

    // Fields are written into the S2 candidate every cycle, since it is free
    hdmb_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (enqueue_entry[q]),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_request <= enqueue_request;
      entry_pred <= enqueue_pred;
    end

    assign request[q] = entry_request;
    assign pred[q] = entry_pred;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[q] <= 1'b0;
        tail[q] <= 1'b0;
        pred_valid[q] <= 1'b0;
        waiting[q] <= 1'b0;
        flip[q] <= 5'd0;
      end else begin
        valid[q] <= enqueued | (valid[q] & ~released);

        // A predecessor released on this edge no longer blocks
        if (enqueue_entry[q]) begin
          tail[q] <= 1'b1;
          pred_valid[q] <= enqueue_pred_valid & ~(release_go & (pick_index == enqueue_pred));
        end else begin
          tail[q] <= tail[q] & ~(enqueue & enqueue_pred_valid & (enqueue_pred == 5'(q)));
          pred_valid[q] <= pred_valid[q] & ~(release_go & (pick_index == pred[q]));
        end

        if (enqueue_entry[q]) begin
          waiting[q] <= enqueue_waiting;
          flip[q] <= enqueue_flip;
        end else if (convert[q]) begin
          waiting[q] <= 1'b0;
          flip[q] <= handover_entry;
        end
      end
    end

    assign ready[q] = valid[q] & ~waiting[q] & ~pred_valid[q] & releasing[flip[q]] & ~released;
    assign queue_page[q] = request[q].addr[PAGE_LSB +: PAGE_BITS];
  end

  assign queue_valid = valid;
  assign queue_tail = tail;

  // Free count for the credit pools
  logic [4:0] free_total;

  always_comb begin
    free_total = 5'd0;
    for (int q = 0; q < Q; q++) begin
      free_total = free_total + {4'd0, ~valid[q]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 5'(Q);
    end else begin
      free_count <= free_total;
    end
  end

  // Per-flip summaries
  always_comb begin
    flip_has_queue = '0;
    flip_has_write = '0;
    for (int q = 0; q < Q; q++) begin
      for (int x = 0; x < F; x++) begin
        if (valid[q] & ~waiting[q] & (flip[q] == 5'(x))) begin
          flip_has_queue[x] = 1'b1;
          flip_has_write[x] = flip_has_write[x] | request[q].write;
        end
      end
    end
  end

  // Release pick
  always_comb begin
    ready_first = ready & ~(ready - Q'(1));
    ready_index = 5'd0;
    ready_write = 1'b0;
    for (int q = 0; q < Q; q++) begin
      if (ready_first[q]) begin
        ready_index = 5'(q);
        ready_write = request[q].write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick <= '0;
      pick_index <= 5'd0;
      release_ready <= 1'b0;
      release_write <= 1'b0;
    end else begin
      pick <= ready_first;
      pick_index <= ready_index;
      release_ready <= |ready;
      release_write <= ready_write;
    end
  end

  // Released fields, one cycle after the go
  logic         release_pending;
  logic [Q-1:0] release_select;
  request_t     release_mux;
  logic         release_clk;

  always_comb begin
    release_mux = '0;
    for (int q = 0; q < Q; q++) begin
      release_mux = release_mux | (release_select[q] ? request[q] : '0);
    end
  end

  hdmb_clock_gate u_release_gate (
    .clk        (clk),
    .enable     (release_pending),
    .test_enable(scan_en),
    .gclk       (release_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      release_pending <= 1'b0;
      release_valid <= 1'b0;
      release_select <= '0;
    end else begin
      release_pending <= release_go;
      release_valid <= release_pending;
      release_select <= release_go ? pick : '0;
    end
  end

  always_ff @(posedge release_clk) begin
    release_request <= release_mux;
  end

  // Waiting chains
  // A waiting request with no predecessor starts a chain. Chains leave only by a handover.
  assign wait_push = enqueue & enqueue_waiting & ~enqueue_pred_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_head <= 5'd0;
      wait_tail <= 5'd0;
      wait_count <= 5'd0;
    end else begin
      if (wait_push) begin
        wait_tail <= (wait_tail == 5'(Q - 1)) ? 5'd0 : wait_tail + 5'd1;
      end
      if (handover) begin
        wait_head <= (wait_head == 5'(Q - 1)) ? 5'd0 : wait_head + 5'd1;
      end
      wait_count <= wait_count + 5'(wait_push) - 5'(handover);
    end
  end

  always_ff @(posedge clk) begin
    if (wait_push) begin
      wait_fifo[wait_tail] <= enqueue_index;
    end
  end

  always_ff @(posedge clk) begin
    waiting_page_q <= queue_page[wait_fifo[wait_head]];
  end

  assign waiting_any = wait_count != 5'd0;
  assign waiting_page = waiting_page_q;

endmodule
