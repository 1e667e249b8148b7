// Request pipeline S1 and S2, with the admission that fills S1.
// S1 compares the request's page with every flip entry, every queue entry and the request in S2, takes
// each flip entry's bitmap bit for the line and finds the free flip and queue candidates, all registered.
// S2 corrects those vectors for the last edge, reads the bias bit and passes, enqueues, allocates a flip
// entry, grants at once or drops a device request. S2 never holds, because releases, bias-row writes and
// handovers are granted a cycle ahead and leave S1 empty, and an admitted request holds all it needs.
module hdmb_lookup
  import hdmb_pkg::*;
#(
  parameter int FLIP_ENTRIES = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [WINDOW_BITS-1:0]   window_base,
  input  logic                     host_open,
  input  logic                     sweep_done,

  input  logic                     read_head_valid,
  input  request_t                 read_head,
  output logic                     read_pop,
  input  logic                     write_head_valid,
  input  request_t                 write_head,
  output logic                     write_pop,

  input  logic                     dev_req_valid,
  input  logic [PAGE_BITS-1:0]     dev_req_page,
  output logic                     dev_req_ready,

  input  logic                     read_allowed,
  input  logic                     write_allowed,
  output logic                     reserve_read,
  output logic                     reserve_write,
  output logic                     return_read,
  output logic                     return_write,
  output logic                     decided_read,
  output logic                     decided_write,

  output logic                     lookup_valid,
  output logic [PAGE_BITS-1:0]     lookup_page,
  input  logic                     bias_bit,
  input  logic                     steal_request,
  input  logic                     steal_urgent,
  output logic                     steal_read,

  input  logic [FLIP_ENTRIES-1:0]  flip_valid,
  input  logic [PAGE_BITS-1:0]     flip_page [FLIP_ENTRIES],
  output logic [LINE_BITS-1:0]     s1_line,
  input  logic [FLIP_ENTRIES-1:0]  flip_line_bits,
  input  logic [FLIP_ENTRIES-1:0]  flip_free,
  input  logic [FLIP_ENTRIES-1:0]  flip_rearmed,
  input  logic                     all_busy,
  input  logic                     host_hold,
  input  logic                     handover_request,
  output logic                     pipe_empty,

  output logic                     alloc,
  output logic [FLIP_ENTRIES-1:0]  alloc_entry,
  output logic [PAGE_BITS-1:0]     alloc_page,
  output logic                     alloc_to_device,
  output logic [FLIP_ENTRIES-1:0]  s2_flip_match,
  output logic                     dev_grant_now,
  output logic [PAGE_BITS-1:0]     dev_grant_now_page,

  input  logic [QUEUE_ENTRIES-1:0] queue_valid,
  input  logic [PAGE_BITS-1:0]     queue_page [QUEUE_ENTRIES],
  input  logic [QUEUE_ENTRIES-1:0] queue_tail,
  input  logic                     release_ready,
  input  logic                     release_write,
  output logic                     release_go,

  output logic                     enqueue,
  output logic [QUEUE_ENTRIES-1:0] enqueue_entry,
  output request_t                 enqueue_request,
  output logic [4:0]               enqueue_flip,
  output logic                     enqueue_waiting,
  output logic                     enqueue_pred_valid,
  output logic [4:0]               enqueue_pred,

  output logic                     pass_candidate,
  output logic                     pass,
  output request_t                 pass_request,

  output logic                     marked_event
);

  localparam int F = FLIP_ENTRIES;
  localparam int Q = QUEUE_ENTRIES;

  // Pipeline registers
  logic         s1_valid;
  logic         s1_dev;
  request_t     s1_request;
  logic         s2_valid;
  logic         s2_dev;
  request_t     s2_request;
  logic         s2_in_window;
  logic [F-1:0] s2_flip_match_q;
  logic [Q-1:0] s2_queue_match;
  logic         s2_same_prev;
  logic [F-1:0] s2_line_bits;
  logic [F-1:0] s2_flip_cand;
  logic         s2_flip_cand_any;
  logic [4:0]   s2_flip_cand_index;
  logic [4:0]   s2_flip_match_index;
  logic [Q-1:0] s2_queue_cand;
  logic [4:0]   s2_queue_cand_index;
  logic [Q-1:0] s2_pred_vector;
  logic [4:0]   s2_pred_index;
  logic         s2_host;
  logic         s2_may_alloc;
  logic         s2_may_enqueue;

  assign s2_host = s2_valid & ~s2_dev;
  assign s2_may_alloc = s2_valid & (s2_dev | s2_in_window);
  assign s2_may_enqueue = s2_host & s2_in_window;

  // Device input register
  logic                 dev_valid;
  logic [PAGE_BITS-1:0] dev_page;
  logic                 dev_ready_q;
  logic                 dev_take;
  logic                 dev_done;
  logic                 dev_valid_next;
  logic [3:0]           dev_wait;

  assign dev_take = dev_req_valid & dev_ready_q;
  assign dev_valid_next = dev_take | (dev_valid & ~dev_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      dev_valid <= 1'b0;
      dev_ready_q <= 1'b0;
    end else begin
      dev_valid <= dev_valid_next;
      dev_ready_q <= sweep_done & ~dev_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (dev_take) begin
      dev_page <= dev_req_page;
    end
  end

  assign dev_req_ready = dev_ready_q & ~rst;

  // Admission
  logic host_ok;
  logic read_ok;
  logic write_ok;
  logic dev_ok;
  logic dev_force;
  logic steal_go;
  logic steal_read_q;
  logic admit;
  logic admit_read;
  logic admit_write;
  logic admit_dev;
  logic prefer_read;

  assign host_ok = host_open & ~host_hold;
  assign read_ok = read_head_valid & read_allowed & host_ok;
  assign write_ok = write_head_valid & write_allowed & host_ok;
  assign dev_ok = dev_valid & ~(s1_valid & s1_dev) & ~(s2_valid & s2_dev) & ~all_busy & sweep_done;
  assign dev_force = dev_wait == 4'(DEV_WAIT_LIMIT);

  assign release_go = release_ready & (release_write ? write_allowed : read_allowed);
  assign steal_go = steal_request
                  & ~steal_read_q
                  & (steal_urgent | release_go | handover_request | ~(read_ok | write_ok | dev_ok));

  // A steal also blocks the cycle after its read, when the row is written back
  assign admit = ~release_go & ~steal_go & ~steal_read_q & ~handover_request;
  assign admit_dev = admit & dev_ok & (dev_force | ~(read_ok | write_ok));
  assign admit_read = admit & ~admit_dev & read_ok & (~write_ok | prefer_read);
  assign admit_write = admit & ~admit_dev & write_ok & (~read_ok | ~prefer_read);

  assign read_pop = admit_read;
  assign write_pop = admit_write;
  assign reserve_read = admit_read | (release_go & ~release_write);
  assign reserve_write = admit_write | (release_go & release_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      steal_read_q <= 1'b0;
      prefer_read <= 1'b0;
      dev_wait <= 4'd0;
    end else begin
      steal_read_q <= steal_go;
      if (admit_read | admit_write) begin
        prefer_read <= admit_write;
      end
      if (~dev_ok | admit_dev) begin
        dev_wait <= 4'd0;
      end else if (~dev_force) begin
        dev_wait <= dev_wait + 4'd1;
      end
    end
  end

  assign steal_read = steal_read_q;

  // S1 register
  request_t admit_request;
  logic     s1_clk;

  always_comb begin
    admit_request = read_head;
    if (admit_dev) begin
      admit_request = '0;
      admit_request.addr = {window_base, dev_page, 6'd0};
    end else if (admit_write) begin
      admit_request = write_head;
    end
  end

  hdmb_clock_gate u_s1_gate (
    .clk        (clk),
    .enable     (admit_read | admit_write | admit_dev),
    .test_enable(scan_en),
    .gclk       (s1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_dev <= 1'b0;
    end else begin
      s1_valid <= admit_read | admit_write | admit_dev;
      s1_dev <= admit_dev;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_request <= admit_request;
  end

  // S1
  logic [PAGE_BITS-1:0] s1_page;
  logic                 s1_in_window;
  logic [F-1:0]         s1_flip_match;
  logic [Q-1:0]         s1_queue_match;
  logic                 s1_same_prev;
  logic [F-1:0]         s1_flip_free;
  logic [F-1:0]         s1_flip_cand;
  logic [Q-1:0]         s1_queue_free;
  logic [Q-1:0]         s1_queue_cand;
  logic [Q-1:0]         s1_pred_vector;
  logic [4:0]           s1_flip_cand_index;
  logic [4:0]           s1_flip_match_index;
  logic [4:0]           s1_queue_cand_index;
  logic [4:0]           s1_pred_index;

  assign s1_page = s1_request.addr[PAGE_LSB +: PAGE_BITS];
  assign s1_line = s1_request.addr[LINE_LSB +: LINE_BITS];
  assign s1_in_window = s1_dev | (s1_request.addr[WINDOW_LSB +: WINDOW_BITS] == window_base);
  assign s1_same_prev = s2_valid & (s2_request.addr[PAGE_LSB +: PAGE_BITS] == s1_page);

  for (genvar x = 0; x < F; x++) begin : g_flip_compare
    assign s1_flip_match[x] = flip_valid[x] & (flip_page[x] == s1_page);
  end

  for (genvar q = 0; q < Q; q++) begin : g_queue_compare
    assign s1_queue_match[q] = queue_valid[q] & (queue_page[q] == s1_page);
  end

  // Candidates skip the ones that S2 may take on this edge
  assign s1_flip_free = flip_free & ~(s2_flip_cand & {F{s2_may_alloc}});
  assign s1_flip_cand = s1_flip_free & ~(s1_flip_free - F'(1));
  assign s1_queue_free = ~queue_valid & ~(s2_queue_cand & {Q{s2_may_enqueue}});
  assign s1_queue_cand = s1_queue_free & ~(s1_queue_free - Q'(1));
  assign s1_pred_vector = s1_queue_match & queue_tail;

  always_comb begin
    s1_flip_cand_index = 5'd0;
    s1_flip_match_index = 5'd0;
    for (int x = 0; x < F; x++) begin
      if (s1_flip_cand[x]) begin
        s1_flip_cand_index = 5'(x);
      end
      if (s1_flip_match[x]) begin
        s1_flip_match_index = 5'(x);
      end
    end
  end

  always_comb begin
    s1_queue_cand_index = 5'd0;
    s1_pred_index = 5'd0;
    for (int q = 0; q < Q; q++) begin
      if (s1_queue_cand[q]) begin
        s1_queue_cand_index = 5'(q);
      end
      if (s1_pred_vector[q]) begin
        s1_pred_index = 5'(q);
      end
    end
  end

  // S2 register
  // The candidates load every cycle, bubbles included, so they always name free entries.
  logic s2_clk;

  hdmb_clock_gate u_s2_gate (
    .clk        (clk),
    .enable     (s1_valid),
    .test_enable(scan_en),
    .gclk       (s2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_dev <= 1'b0;
      s2_flip_cand <= '0;
      s2_queue_cand <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_dev <= s1_dev;
      s2_flip_cand <= s1_flip_cand;
      s2_queue_cand <= s1_queue_cand;
    end
  end

  always_ff @(posedge clk) begin
    s2_in_window <= s1_in_window;
    s2_flip_match_q <= s1_flip_match;
    s2_queue_match <= s1_queue_match;
    s2_same_prev <= s1_same_prev;
    s2_line_bits <= flip_line_bits;
    s2_flip_cand_any <= |s1_flip_free;
    s2_flip_cand_index <= s1_flip_cand_index;
    s2_flip_match_index <= s1_flip_match_index;
    s2_queue_cand_index <= s1_queue_cand_index;
    s2_pred_vector <= s1_pred_vector;
    s2_pred_index <= s1_pred_index;
  end

  always_ff @(posedge s2_clk) begin
    s2_request <= s1_request;
  end

  // S2 corrections for the last edge
  logic         prev_enqueued;
  logic         prev_alloc;
  logic         prev_alloc_to_device;
  logic [F-1:0] prev_flip_cand;
  logic [4:0]   prev_flip_index;
  logic [4:0]   prev_queue_index;
  logic         prev_alloc_hit;
  logic         prev_queue_hit;
  logic [F-1:0] flip_hit_vector;
  logic [F-1:0] flip_live_match;
  logic         flip_hit;
  logic         queue_hit;
  logic         hit;
  logic         marked;

  // Freed entries drop out with the live valid bits, and the entry allocated last edge joins
  assign prev_alloc_hit = s2_same_prev & prev_alloc;
  assign prev_queue_hit = s2_same_prev & prev_enqueued;
  assign flip_live_match = s2_flip_match_q & flip_valid;
  assign flip_hit_vector = flip_live_match | (prev_alloc_hit ? prev_flip_cand : '0);
  assign flip_hit = |flip_hit_vector;
  assign queue_hit = |(s2_queue_match & queue_valid) | prev_queue_hit;
  assign hit = flip_hit | queue_hit;

  // A to-device entry allocated or re-armed on the last edge owes a GO on every line
  assign marked = |(flip_live_match & (s2_line_bits | flip_rearmed)) | (prev_alloc_hit & prev_alloc_to_device);

  // S2 decision
  logic alloc_host;
  logic alloc_device;

  assign pass = s2_host & (~s2_in_window | (~hit & ~bias_bit));
  assign enqueue = s2_may_enqueue & (hit | bias_bit);
  assign alloc_host = s2_may_enqueue & ~hit & bias_bit & s2_flip_cand_any;
  assign dev_grant_now = s2_valid & s2_dev & ~hit & bias_bit;
  assign alloc_device = s2_valid & s2_dev & ~hit & ~bias_bit & s2_flip_cand_any;
  assign alloc = alloc_host | alloc_device;
  assign dev_done = dev_grant_now | alloc_device;

  // Fields for the candidates, all ready before the bias bit
  assign alloc_entry = s2_flip_cand & {F{s2_may_alloc}};
  assign alloc_page = s2_request.addr[PAGE_LSB +: PAGE_BITS];
  assign alloc_to_device = s2_dev;
  assign dev_grant_now_page = s2_request.addr[PAGE_LSB +: PAGE_BITS];
  assign s2_flip_match = s2_flip_match_q & {F{s2_host & s2_in_window}};

  assign enqueue_entry = s2_queue_cand & {Q{s2_may_enqueue}};
  assign enqueue_request = s2_request;
  assign enqueue_flip = flip_hit ? (prev_alloc_hit ? prev_flip_index : s2_flip_match_index) : s2_flip_cand_index;
  assign enqueue_waiting = ~flip_hit & (queue_hit | ~s2_flip_cand_any);
  assign enqueue_pred_valid = prev_queue_hit | |(s2_pred_vector & queue_valid);
  assign enqueue_pred = prev_queue_hit ? prev_queue_index : s2_pred_index;

  assign pass_candidate = s2_host;
  assign pass_request = s2_request;

  assign lookup_valid = s1_valid;
  assign lookup_page = s1_page;
  assign pipe_empty = ~s1_valid & ~s2_valid;

  // Last-edge record and pulses to the credit pools
  always_ff @(posedge clk) begin
    if (rst) begin
      prev_enqueued <= 1'b0;
      prev_alloc <= 1'b0;
      prev_alloc_to_device <= 1'b0;
      decided_read <= 1'b0;
      decided_write <= 1'b0;
      return_read <= 1'b0;
      return_write <= 1'b0;
      marked_event <= 1'b0;
    end else begin
      prev_enqueued <= enqueue;
      prev_alloc <= alloc;
      prev_alloc_to_device <= alloc_device;
      decided_read <= s2_host & ~s2_request.write;
      decided_write <= s2_host & s2_request.write;
      return_read <= enqueue & ~s2_request.write;
      return_write <= enqueue & s2_request.write;
      marked_event <= s2_may_enqueue & marked;
    end
  end

  always_ff @(posedge clk) begin
    prev_flip_cand <= s2_flip_cand;
    prev_flip_index <= s2_flip_cand_index;
    prev_queue_index <= s2_queue_cand_index;
  end

endmodule
