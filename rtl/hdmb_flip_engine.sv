// Flip engine: FLIP_ENTRIES entries, each flipping one page between host and device bias.
// A to-device entry claims the page's 64 lines with RdOwnNoData, one per cycle over all entries in round
// robin, and clears a line's bitmap bit at its GO. With the bitmap empty it waits for every live host write,
// then writes device bias and grants the page, or cancels and re-arms if a write is queued under it.
// A to-host entry recalls the page, writes host bias once acknowledged and drains its queue.
module hdmb_flip_engine
  import hdmb_pkg::*;
#(
  parameter int FLIP_ENTRIES = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [WINDOW_BITS-1:0]  window_base,
  input  logic                    host_open,

  output logic [FLIP_ENTRIES-1:0] flip_valid,
  output logic [PAGE_BITS-1:0]    flip_page [FLIP_ENTRIES],
  input  logic [LINE_BITS-1:0]    s1_line,
  output logic [FLIP_ENTRIES-1:0] flip_line_bits,
  output logic [FLIP_ENTRIES-1:0] flip_free,
  output logic [FLIP_ENTRIES-1:0] flip_rearmed,
  output logic                    all_busy,
  output logic                    host_hold,
  output logic                    handover_request,
  input  logic                    pipe_empty,

  input  logic                    alloc,
  input  logic [FLIP_ENTRIES-1:0] alloc_entry,
  input  logic [PAGE_BITS-1:0]    alloc_page,
  input  logic                    alloc_to_device,
  input  logic [FLIP_ENTRIES-1:0] s2_flip_match,
  input  logic                    dev_grant_now,
  input  logic [PAGE_BITS-1:0]    dev_grant_now_page,

  input  logic                    queue_low,
  input  logic [FLIP_ENTRIES-1:0] flip_has_queue,
  input  logic [FLIP_ENTRIES-1:0] flip_has_write,
  output logic [FLIP_ENTRIES-1:0] flip_releasing,
  input  logic                    waiting_any,
  input  logic [PAGE_BITS-1:0]    waiting_page,
  output logic                    handover,
  output logic [4:0]              handover_entry,

  output logic                    biaswr_request,
  output logic [PAGE_BITS-1:0]    biaswr_page,
  output logic                    biaswr_value,
  input  logic                    biaswr_done,

  input  logic [SLOTS-1:0]        write_live,

  output logic                    d2h_req_valid,
  output logic [4:0]              d2h_req_opcode,
  output logic [11:0]             d2h_req_cqid,
  output logic                    d2h_req_nt,
  output logic [ADDR_BITS-1:0]    d2h_req_addr,
  input  logic                    d2h_req_credit,

  input  logic                    h2d_rsp_valid,
  input  logic [3:0]              h2d_rsp_opcode,
  input  logic [11:0]             h2d_rsp_cqid,
  output logic                    h2d_rsp_credit,

  output logic                    dev_grant_valid,
  output logic [PAGE_BITS-1:0]    dev_grant_page,
  output logic                    dev_recall_valid,
  output logic [PAGE_BITS-1:0]    dev_recall_page,
  output logic [4:0]              dev_recall_id,
  input  logic                    dev_recall_ack_valid,
  input  logic [4:0]              dev_recall_ack_id,

  output logic [4:0]              active_flips,
  output logic                    flip_done_event,
  output logic [4:0]              cancel_event,
  output logic                    go_unmatched,
  output logic                    ack_unmatched
);

  localparam int F = FLIP_ENTRIES;

  // Response boundary registers
  logic       rsp_valid_q;
  logic [3:0] rsp_opcode_q;
  logic [11:0] rsp_cqid_q;
  logic       ack_valid_q;
  logic [4:0] ack_id_q;
  logic       d2h_credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid_q <= 1'b0;
      ack_valid_q <= 1'b0;
      d2h_credit_q <= 1'b0;
    end else begin
      rsp_valid_q <= h2d_rsp_valid;
      ack_valid_q <= dev_recall_ack_valid;
      d2h_credit_q <= d2h_req_credit;
    end
  end

  always_ff @(posedge clk) begin
    rsp_opcode_q <= h2d_rsp_opcode;
    rsp_cqid_q <= h2d_rsp_cqid;
    ack_id_q <= dev_recall_ack_id;
  end

  // GO decode, a cycle after the boundary register
  logic                 go_valid;
  logic                 go_other;
  logic [4:0]           go_entry;
  logic [LINE_BITS-1:0] go_line;
  logic [LINES-1:0]     go_line_onehot;
  logic [LINES-1:0]     s1_line_onehot;

  always_ff @(posedge clk) begin
    if (rst) begin
      go_valid <= 1'b0;
      go_other <= 1'b0;
    end else begin
      go_valid <= rsp_valid_q & (rsp_opcode_q == H2D_GO) & ~rsp_cqid_q[11];
      go_other <= rsp_valid_q & ~((rsp_opcode_q == H2D_GO) & ~rsp_cqid_q[11]);
    end
  end

  always_ff @(posedge clk) begin
    go_entry <= rsp_cqid_q[10:6];
    go_line <= rsp_cqid_q[5:0];
  end

  assign go_line_onehot = LINES'(1) << go_line;
  assign s1_line_onehot = LINES'(1) << s1_line;

  // Entry state
  flip_state_t          state [F];
  logic [PAGE_BITS-1:0] page [F];
  logic [LINES-1:0]     bitmap [F];
  logic [6:0]           pointer [F];
  logic [F-1:0]         recall_pending;
  logic [F-1:0]         rearmed;
  logic [F-1:0]         free;
  logic [F-1:0]         go_match;
  logic [LINE_BITS-1:0] issue_line [F];
  logic [F-1:0]         ack_match;
  logic [F-1:0]         issue_request;
  logic [F-1:0]         issue_grant;
  logic [F-1:0]         recall_request;
  logic [F-1:0]         recall_select;
  logic [F-1:0]         biaswr_want;
  logic [F-1:0]         biaswr_owner;
  logic [F-1:0]         handover_select;
  logic [F-1:0]         draining_long;
  logic [F-1:0]         grant_edge;
  logic [F-1:0]         retire_edge;
  logic [F-1:0]         cancel_edge;

  for (genvar x = 0; x < F; x++) begin : g_entry
    logic                 entry_clk;
    logic                 data_enable;
    logic                 go_sent;
    logic                 hold;
    logic                 done;
    logic                 rearm;
    logic                 cancel_settled;
    logic [SLOTS-1:0]     snapshot;
    logic [6:0]           drain_count;
    logic [6:0]           owed;
    flip_state_t          next_state;
    logic [PAGE_BITS-1:0] entry_page;
    logic [LINES-1:0]     entry_bitmap;
    logic [6:0]           entry_pointer;

    // A GO matches only a line whose RdOwnNoData has gone out
    assign go_sent = {1'b0, go_line} < pointer[x];
    assign hold = flip_has_queue[x] | s2_flip_match[x];
    assign done = biaswr_done & biaswr_owner[x];
    assign cancel_settled = (state[x] == FLIP_TD_CANCEL) & (owed == 7'd0);
    assign rearm = cancel_settled & ~hold;

    assign go_match[x] = go_valid
                       & (go_entry == 5'(x))
                       & ((state[x] == FLIP_TD_ACTIVE) | (state[x] == FLIP_TD_CANCEL))
                       & |(bitmap[x] & go_line_onehot)
                       & go_sent;
    assign ack_match[x] = ack_valid_q & (ack_id_q == 5'(x)) & (state[x] == FLIP_TH_RECALL) & ~recall_pending[x];

    always_comb begin
      next_state = state[x];
      cancel_edge[x] = 1'b0;
      grant_edge[x] = 1'b0;
      retire_edge[x] = 1'b0;
      case (state[x])
        FLIP_FREE: begin
          if (alloc & alloc_entry[x]) begin
            next_state = alloc_to_device ? FLIP_TD_ACTIVE : FLIP_TH_RECALL;
          end else if (handover_select[x]) begin
            next_state = FLIP_TH_RECALL;
          end
        end
        FLIP_TD_ACTIVE: begin
          // Any queued write at the queue reserve cancels early, since the host may hold a GO until it
          // has the RwD credit for that line's write-back
          if (flip_has_write[x] & queue_low) begin
            next_state = FLIP_TD_CANCEL;
            cancel_edge[x] = 1'b1;
          end else if (~|bitmap[x]) begin
            next_state = FLIP_TD_WAITWR;
          end
        end
        FLIP_TD_WAITWR: begin
          // Any write queued under the entry at commit cancels it, marked or not
          if (flip_has_write[x] & (queue_low | ~|snapshot)) begin
            next_state = FLIP_TD_CANCEL;
            cancel_edge[x] = 1'b1;
          end else if (~|snapshot) begin
            next_state = FLIP_TD_BIASWR;
          end
        end
        FLIP_TD_CANCEL: begin
          if (rearm) begin
            next_state = FLIP_TD_ACTIVE;
          end
        end
        FLIP_TD_BIASWR: begin
          if (done) begin
            next_state = hold ? FLIP_TH_RECALL : FLIP_FREE;
            grant_edge[x] = 1'b1;
          end
        end
        FLIP_TH_RECALL: begin
          if (ack_match[x]) begin
            next_state = FLIP_TH_BIASWR;
          end
        end
        FLIP_TH_BIASWR: begin
          if (done) begin
            next_state = FLIP_DRAIN;
            retire_edge[x] = 1'b1;
          end
        end
        FLIP_DRAIN: begin
          if (~hold) begin
            next_state = FLIP_FREE;
          end
        end
        default: begin
          next_state = FLIP_FREE;
        end
      endcase
    end

    // Control state
    always_ff @(posedge clk) begin
      if (rst) begin
        state[x] <= FLIP_FREE;
        recall_pending[x] <= 1'b1;
        rearmed[x] <= 1'b0;
        drain_count <= 7'd0;
      end else begin
        state[x] <= next_state;
        recall_pending[x] <= (state[x] == FLIP_FREE)
                           | (state[x] == FLIP_TD_BIASWR)
                           | (recall_pending[x] & ~recall_select[x]);
        rearmed[x] <= rearm;
        if ((state[x] == FLIP_DRAIN) | (state[x] == FLIP_TD_CANCEL)) begin
          if (drain_count != 7'h7f) begin
            drain_count <= drain_count + 7'd1;
          end
        end else begin
          drain_count <= 7'd0;
        end
      end
    end

    // A cancelled entry raises no hold while it is owed a GO, since the host may keep that GO until its
    // write-back has an RwD credit, and a hold keeps the credits from coming.
    assign draining_long[x] = (drain_count > 7'(DRAIN_LIMIT))
                            & ((state[x] == FLIP_DRAIN) | cancel_settled);

    // Entry fields
    assign data_enable = (state[x] != FLIP_FREE) | alloc_entry[x] | handover_select[x];

    hdmb_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (data_enable),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    // Outstanding GOs are counted, so that a cancelled entry knows when it may re-arm
    always_ff @(posedge entry_clk) begin
      if (state[x] == FLIP_FREE) begin
        entry_page <= handover_select[x] ? waiting_page : alloc_page;
        entry_bitmap <= handover_select[x] ? '0 : {LINES{alloc_to_device}};
        entry_pointer <= 7'd0;
        owed <= 7'd0;
      end else if (rearm) begin
        entry_bitmap <= '1;
        entry_pointer <= 7'd0;
      end else begin
        entry_bitmap <= bitmap[x] & ~(go_match[x] ? go_line_onehot : '0);
        entry_pointer <= pointer[x] + 7'(issue_grant[x]);
        owed <= owed + 7'(issue_grant[x]) - 7'(go_match[x]);
      end

      if (state[x] == FLIP_TD_ACTIVE) begin
        snapshot <= write_live;
      end else begin
        snapshot <= snapshot & write_live;
      end
    end

    assign issue_line[x] = pointer[x][5:0];
    assign page[x] = entry_page;
    assign bitmap[x] = entry_bitmap;
    assign pointer[x] = entry_pointer;

    // Views for S1 and the queue
    assign free[x] = state[x] == FLIP_FREE;
    assign flip_valid[x] = ~free[x];
    assign flip_page[x] = page[x];
    assign flip_line_bits[x] = |(bitmap[x] & s1_line_onehot & ~(go_match[x] ? go_line_onehot : '0));
    assign flip_releasing[x] = (state[x] == FLIP_DRAIN) | (state[x] == FLIP_TD_CANCEL);
    assign issue_request[x] = (state[x] == FLIP_TD_ACTIVE) & ~pointer[x][6];
    assign recall_request[x] = (state[x] == FLIP_TH_RECALL) & recall_pending[x];
    assign biaswr_want[x] = (state[x] == FLIP_TD_BIASWR) | (state[x] == FLIP_TH_BIASWR);
  end

  // S1 finds no free entry while a page waits, so waiting pages go first
  assign flip_free = free & {F{~waiting_any}};
  assign flip_rearmed = rearmed;

  // Handover to the oldest waiting page, only with S1 and S2 empty
  logic handover_request_q;

  assign handover_select = (handover_request_q & pipe_empty & waiting_any) ? (free & ~(free - F'(1))) : '0;
  assign handover = |handover_select;
  assign handover_request = handover_request_q;

  always_comb begin
    handover_entry = 5'd0;
    for (int x = 0; x < F; x++) begin
      if (handover_select[x]) begin
        handover_entry = 5'(x);
      end
    end
  end

  // Table summaries
  logic [4:0] active_total;
  logic [4:0] cancel_total;

  always_comb begin
    active_total = 5'd0;
    cancel_total = 5'd0;
    for (int x = 0; x < F; x++) begin
      active_total = active_total + 5'(flip_valid[x]);
      cancel_total = cancel_total + 5'(cancel_edge[x]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      handover_request_q <= 1'b0;
      all_busy <= 1'b0;
      host_hold <= 1'b0;
      active_flips <= 5'd0;
    end else begin
      handover_request_q <= waiting_any & |free & ~handover;
      all_busy <= ~|free;
      host_hold <= |draining_long;
      active_flips <= active_total;
    end
  end

  // Bias row writes, one at a time
  logic biaswr_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      biaswr_busy <= 1'b0;
      biaswr_owner <= '0;
    end else if (biaswr_done) begin
      biaswr_busy <= 1'b0;
      biaswr_owner <= '0;
    end else if (~biaswr_busy & |biaswr_want) begin
      biaswr_busy <= 1'b1;
      biaswr_owner <= biaswr_want & ~(biaswr_want - F'(1));
    end
  end

  always_comb begin
    biaswr_page = '0;
    biaswr_value = 1'b0;
    for (int x = 0; x < F; x++) begin
      if (biaswr_owner[x]) begin
        biaswr_page = page[x];
        biaswr_value = state[x] == FLIP_TD_BIASWR;
      end
    end
  end

  assign biaswr_request = biaswr_busy;

  // RdOwnNoData issue, round robin
  logic [7:0]           d2h_credits;
  logic [F-1:0]         issue_priority;
  logic [F-1:0]         issue_upper;
  logic [F-1:0]         issue_pick;
  logic [4:0]           issue_index;
  logic [PAGE_BITS-1:0] issue_page;
  logic [LINE_BITS-1:0] issue_line_pick;
  logic                 issue_any;
  logic                 d2h_valid_q;

  assign issue_upper = issue_request & issue_priority;
  assign issue_pick = |issue_upper
                    ? (issue_upper & ~(issue_upper - F'(1)))
                    : (issue_request & ~(issue_request - F'(1)));
  assign issue_any = |issue_request & (d2h_credits != 8'd0);
  assign issue_grant = issue_any ? issue_pick : '0;

  always_comb begin
    issue_index = 5'd0;
    issue_page = '0;
    issue_line_pick = '0;
    for (int x = 0; x < F; x++) begin
      if (issue_pick[x]) begin
        issue_index = 5'(x);
        issue_page = page[x];
        issue_line_pick = issue_line[x];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d2h_credits <= 8'd0;
      issue_priority <= '1;
      d2h_valid_q <= 1'b0;
    end else begin
      d2h_credits <= d2h_credits + 8'(d2h_credit_q) - 8'(issue_any);
      d2h_valid_q <= issue_any;
      if (issue_any) begin
        issue_priority <= ~((issue_pick << 1) - F'(1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_any) begin
      d2h_req_cqid <= {1'b0, issue_index, issue_line_pick};
      d2h_req_addr <= {window_base, issue_page, issue_line_pick};
    end
  end

  assign d2h_req_valid = d2h_valid_q & ~rst;
  assign d2h_req_opcode = D2H_RDOWNNODATA;
  assign d2h_req_nt = 1'b0;

  // H2D Rsp credits, the initial ones after opening and one back for each response
  logic [3:0] rsp_owed;
  logic       rsp_credit_q;
  logic       rsp_give;

  assign rsp_give = host_open & (rsp_owed != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_owed <= 4'(H2D_RSP_CREDITS);
      rsp_credit_q <= 1'b0;
    end else begin
      rsp_owed <= rsp_owed + 4'(rsp_valid_q) - 4'(rsp_give);
      rsp_credit_q <= rsp_give;
    end
  end

  assign h2d_rsp_credit = rsp_credit_q & ~rst;

  // Grants, with a spill register for an S2 grant that meets a flip grant
  logic                 flip_grant;
  logic [PAGE_BITS-1:0] flip_grant_page;
  logic                 grant_valid_q;
  logic                 spill_valid;
  logic [PAGE_BITS-1:0] spill_page;

  assign flip_grant = |grant_edge;
  assign flip_grant_page = biaswr_page;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid_q <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      grant_valid_q <= flip_grant | spill_valid | dev_grant_now;
      spill_valid <= (flip_grant | spill_valid) & dev_grant_now;
    end
  end

  always_ff @(posedge clk) begin
    if (flip_grant) begin
      dev_grant_page <= flip_grant_page;
    end else if (spill_valid) begin
      dev_grant_page <= spill_page;
    end else begin
      dev_grant_page <= dev_grant_now_page;
    end
    if (dev_grant_now) begin
      spill_page <= dev_grant_now_page;
    end
  end

  assign dev_grant_valid = grant_valid_q & ~rst;

  // Recalls
  logic recall_valid_q;

  assign recall_select = recall_request & ~(recall_request - F'(1));

  always_ff @(posedge clk) begin
    if (rst) begin
      recall_valid_q <= 1'b0;
    end else begin
      recall_valid_q <= |recall_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < F; x++) begin
      if (recall_select[x]) begin
        dev_recall_page <= page[x];
        dev_recall_id <= 5'(x);
      end
    end
  end

  assign dev_recall_valid = recall_valid_q & ~rst;

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      flip_done_event <= 1'b0;
      cancel_event <= 5'd0;
      go_unmatched <= 1'b0;
      ack_unmatched <= 1'b0;
    end else begin
      flip_done_event <= |grant_edge | |retire_edge;
      cancel_event <= cancel_total;
      go_unmatched <= go_other | (go_valid & ~|go_match);
      ack_unmatched <= ack_valid_q & ~|ack_match;
    end
  end

endmodule
