// Self-checking top-level testbench of the bridge
module hdmb_tb;
  import hdmb_ref::*;

  localparam int M2S_CREDITS = 8;
  localparam int H2D_CREDITS = 8;
  localparam int FLIP_ENTRIES_MAX = 24;

  // Clocks
  real core_period_ns = 1.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns * 0.5 * 1ns) core_clk = ~core_clk;
  end

  initial begin
    #1.3ns;
    forever #5ns cfg_clk = ~cfg_clk;
  end

  // Ports of the bridge
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out = '0;

  logic m2s_req_valid = 1'b0;
  logic [3:0] m2s_req_opcode = '0;
  logic [2:0] m2s_req_snp_type = '0;
  logic [1:0] m2s_req_meta_field = '0;
  logic [1:0] m2s_req_meta_value = '0;
  logic [15:0] m2s_req_tag = '0;
  logic [45:0] m2s_req_addr = '0;
  logic [3:0] m2s_req_ld_id = '0;
  logic m2s_req_credit = '0;

  logic m2s_rwd_valid = 1'b0;
  logic [3:0] m2s_rwd_opcode = '0;
  logic [2:0] m2s_rwd_snp_type = '0;
  logic [1:0] m2s_rwd_meta_field = '0;
  logic [1:0] m2s_rwd_meta_value = '0;
  logic [15:0] m2s_rwd_tag = '0;
  logic [45:0] m2s_rwd_addr = '0;
  logic [3:0] m2s_rwd_ld_id = '0;
  logic m2s_rwd_poison = 1'b0;
  logic [63:0] m2s_rwd_byte_en = '0;
  logic [511:0] m2s_rwd_data = '0;
  logic m2s_rwd_credit = '0;

  logic s2m_ndr_valid = '0;
  logic [2:0] s2m_ndr_opcode = '0;
  logic [1:0] s2m_ndr_meta_field = '0;
  logic [1:0] s2m_ndr_meta_value = '0;
  logic [15:0] s2m_ndr_tag = '0;
  logic [3:0] s2m_ndr_ld_id = '0;
  logic s2m_ndr_credit = 1'b0;

  logic s2m_drs_valid = '0;
  logic [2:0] s2m_drs_opcode = '0;
  logic [1:0] s2m_drs_meta_field = '0;
  logic [1:0] s2m_drs_meta_value = '0;
  logic [15:0] s2m_drs_tag = '0;
  logic [3:0] s2m_drs_ld_id = '0;
  logic s2m_drs_poison = '0;
  logic [511:0] s2m_drs_data = '0;
  logic s2m_drs_credit = 1'b0;

  logic d2h_req_valid = '0;
  logic [4:0] d2h_req_opcode = '0;
  logic [11:0] d2h_req_cqid = '0;
  logic d2h_req_nt = '0;
  logic [45:0] d2h_req_addr = '0;
  logic d2h_req_credit = 1'b0;

  logic h2d_rsp_valid = 1'b0;
  logic [3:0] h2d_rsp_opcode = '0;
  logic [11:0] h2d_rsp_data = '0;
  logic [1:0] h2d_rsp_pre = '0;
  logic [11:0] h2d_rsp_cqid = '0;
  logic h2d_rsp_credit = '0;

  logic dmem_rreq_valid = '0;
  logic [45:0] dmem_rreq_addr = '0;
  logic [7:0] dmem_rreq_tag = '0;
  logic dmem_rreq_credit = 1'b0;

  logic dmem_rdat_valid = 1'b0;
  logic [7:0] dmem_rdat_tag = '0;
  logic dmem_rdat_poison = 1'b0;
  logic [511:0] dmem_rdat_data = '0;
  logic dmem_rdat_credit = '0;

  logic dmem_wreq_valid = '0;
  logic [45:0] dmem_wreq_addr = '0;
  logic [7:0] dmem_wreq_tag = '0;
  logic [63:0] dmem_wreq_mask = '0;
  logic [511:0] dmem_wreq_data = '0;
  logic dmem_wreq_credit = 1'b0;

  logic dmem_wrsp_valid = 1'b0;
  logic [7:0] dmem_wrsp_tag = '0;
  logic dmem_wrsp_credit = '0;

  logic dev_req_valid = 1'b0;
  logic [16:0] dev_req_page = '0;
  logic dev_req_ready = '0;
  logic dev_grant_valid = '0;
  logic [16:0] dev_grant_page = '0;
  logic dev_recall_valid = '0;
  logic [16:0] dev_recall_page = '0;
  logic [4:0] dev_recall_id = '0;
  logic dev_recall_ack_valid = 1'b0;
  logic [4:0] dev_recall_ack_id = '0;
  logic dev_clean = 1'b1;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack = '0;
  logic [31:0] reg_rdata = '0;

  hdmb dut (.*);

  // Run options
  string test = "workload";
  int seed = 1;
  bit trace = 0;

  // Host traffic knobs
  bit host_random = 0;
  int host_req_rate = 100;
  int host_rwd_rate = 100;
  int host_partial_percent = 30;
  int host_other_opcode_percent = 0;
  page_address_t host_pages [$];
  int host_line_span = 64;
  bit host_uncontended = 0;

  // Host credit knobs
  int drs_credits_initial = 16;
  int ndr_credits_initial = 16;
  int d2h_credits_initial = 16;
  int host_credit_delay = 2;
  int d2h_credit_delay = 2;
  bit d2h_credit_return = 1;
  bit host_credit_hold = 0;
  int neighbour_start = 2;

  // GO responder knobs
  int go_delay_min = 2;
  int go_delay_max = 10;
  bit go_hold = 0;
  bit go_hold_page [page_t];
  int dirty_percent = 0;
  bit go_waits_for_write = 0;

  // Device-memory fabric knobs
  int fabric_rreq_credits = 32;
  int fabric_wreq_credits = 32;
  int read_latency_min = 8;
  int read_latency_max = 40;
  int write_latency_min = 8;
  int write_latency_max = 40;
  bit fabric_in_order = 0;
  bit fabric_credit_on_response = 0;
  int rreq_credit_interval = 1;
  int poison_percent = 3;

  // Accelerator knobs
  bit device_random = 0;
  int device_rate_per_mille = 0;
  page_t device_pages [$];
  int recall_delay_min = 4;
  int recall_delay_max = 20;
  bit recall_hold = 0;
  int clean_delay = 10;
  longint device_start_cycle = 0;
  bit reset_junk = 0;
  int flip_count_base = 0;
  int cancel_count_base = 0;

  // Bench state
  longint cycle = 0;
  bit core_in_reset = 1'b1;
  bit core_seen_reset = 0;
  longint core_release_cycle = -1;
  longint clean_since_cycle = -1;
  longint first_credit_cycle = -1;
  bit neighbours_started = 0;
  int core_resets = 0;

  typedef struct {
    logic [3:0] opcode;
    line_address_t address;
    logic [63:0] byte_en;
    logic [511:0] data;
    longint not_before;
    int writeback;
  } m2s_item_t;

  m2s_item_t req_queue [$];
  m2s_item_t rwd_queue [$];
  m2s_item_t writeback_queue [$];
  int req_credits = 0;
  int rwd_credits = 0;
  int req_sent = 0;
  int rwd_sent = 0;
  logic [15:0] next_tag = '0;

  longint drs_due [$];
  longint ndr_due [$];
  longint d2h_due [$];
  int drs_backlog = 0;
  int ndr_backlog = 0;
  int d2h_backlog = 0;
  int drs_balance = 0;
  int ndr_balance = 0;
  int d2h_balance = 0;
  int drs_given_total = 0;
  int ndr_given_total = 0;

  typedef struct {
    logic [3:0] opcode;
    logic [11:0] cqid;
    longint due;
    page_t page;
    int writeback;
  } go_item_t;

  go_item_t go_queue [$];
  go_item_t stray_go_queue [$];
  int h2d_credits = 0;
  int writebacks = 0;
  bit writeback_open [int];
  int writeback_of_tag [int];
  bit stray_memory_sent = 0;
  logic [63:0] host_dirty [page_t];
  logic [511:0] writeback_data [line_address_t];

  typedef struct {
    logic [7:0] tag;
    longint due;
    logic [511:0] data;
    bit poison;
  } reply_t;

  reply_t read_replies [$];
  reply_t write_replies [$];
  reply_t stray_read_replies [$];
  reply_t stray_write_replies [$];
  longint rreq_due [$];
  longint wreq_due [$];
  int rreq_backlog = 0;
  int wreq_backlog = 0;
  int rreq_balance = 0;
  int wreq_balance = 0;
  int rdat_credits = 0;
  int wrsp_credits = 0;
  int rdat_credits_total = 0;
  int wrsp_credits_total = 0;

  typedef struct {
    logic [4:0] id;
    page_t page;
    longint due;
  } ack_item_t;

  page_t device_queue [$];
  ack_item_t ack_queue [$];
  ack_item_t stray_ack_queue [$];
  longint give_up_cycle = -1;
  bit giving_up = 0;
  longint device_taken_cycle = -1;
  longint host_stall = 0;
  longint longest_host_stall = 0;
  int grants_seen = 0;
  int d2h_req_seen = 0;
  int recalls_seen = 0;
  logic [4:0] last_recall_id [page_t];
  longint last_recall_cycle [page_t];
  int recall_count [page_t];
  int grant_count [page_t];
  int ownership_count [page_t];
  int line_zero_count [page_t];
  int first_attempt_lines [page_t];
  longint last_ownership_cycle [page_t];
  longint last_grant_cycle [page_t];
  longint last_taken_cycle [page_t];
  int flip_entry_of [page_t];
  longint line_zero_cycles [page_t][$];
  bit record_arrivals = 0;
  longint arrivals [$];
  bit watch_drs = 0;
  longint watched_drs_cycle = -1;
  longint last_ack_cycle [page_t];
  bit watch_memory = 0;
  page_t watched_page;
  longint watched_memory_cycles [$];

  // Response payloads of the last cycle, and the device-memory responses of the last three
  logic [15:0] drs_tag_last;
  logic [3:0] drs_ld_id_last;
  logic drs_poison_last;
  logic [511:0] drs_data_last;
  logic [15:0] ndr_tag_last;
  logic [3:0] ndr_ld_id_last;
  logic [2:0] rdat_history = '0;
  logic [2:0] wrsp_history = '0;

  // Random values
  function automatic logic [511:0] random_line();
    logic [511:0] data;
    for (int word = 0; word < 16; word++)
      data[32*word +: 32] = $urandom;
    return data;
  endfunction

  function automatic logic [63:0] random_mask();
    logic [63:0] mask;
    mask = {$urandom, $urandom};
    if (mask == '0)
      mask[0] = 1'b1;
    return mask;
  endfunction

  function automatic int random_between(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic longint later(int delay);
    return cycle + longint'(delay);
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic line_address_t window_line(page_t page, int line);
    return {window_base, page, 6'(line)};
  endfunction

  function automatic page_address_t window_page(page_t page);
    return {window_base, page};
  endfunction

  function automatic logic [15:0] allocate_tag();
    while (requests.exists(int'(next_tag)))
      next_tag++;
    next_tag++;
    return next_tag - 16'd1;
  endfunction

  // Reset checks
  function automatic bit core_outputs_quiet();
    return !(m2s_req_credit || m2s_rwd_credit || s2m_ndr_valid || s2m_drs_valid || d2h_req_valid ||
             h2d_rsp_credit || dmem_rreq_valid || dmem_rdat_credit || dmem_wreq_valid || dmem_wrsp_credit ||
             dev_req_ready || dev_grant_valid || dev_recall_valid);
  endfunction

  function automatic bit core_outputs_known();
    return !$isunknown({m2s_req_credit, m2s_rwd_credit, s2m_ndr_valid, s2m_drs_valid, d2h_req_valid,
                        h2d_rsp_credit, dmem_rreq_valid, dmem_rdat_credit, dmem_wreq_valid, dmem_wrsp_credit,
                        dev_req_ready, dev_grant_valid, dev_recall_valid});
  endfunction

  // Neighbours follow the core reset: every open transfer and credit is dropped
  function automatic void neighbours_reset();
    core_reset();
    req_queue.delete();
    rwd_queue.delete();
    writeback_queue.delete();
    req_credits = 0;
    rwd_credits = 0;
    drs_due.delete();
    ndr_due.delete();
    d2h_due.delete();
    drs_backlog = 0;
    ndr_backlog = 0;
    d2h_backlog = 0;
    drs_balance = 0;
    ndr_balance = 0;
    d2h_balance = 0;
    drs_given_total = 0;
    ndr_given_total = 0;
    go_queue.delete();
    stray_go_queue.delete();
    h2d_credits = 0;
    writeback_open.delete();
    writeback_of_tag.delete();
    stray_memory_sent = 0;
    host_dirty.delete();
    read_replies.delete();
    write_replies.delete();
    stray_read_replies.delete();
    stray_write_replies.delete();
    rreq_due.delete();
    wreq_due.delete();
    rreq_backlog = 0;
    wreq_backlog = 0;
    rreq_balance = 0;
    wreq_balance = 0;
    rdat_credits = 0;
    wrsp_credits = 0;
    rdat_credits_total = 0;
    wrsp_credits_total = 0;
    device_queue.delete();
    ack_queue.delete();
    stray_ack_queue.delete();
    neighbours_started = 0;
    clean_since_cycle = -1;
    first_credit_cycle = -1;
    give_up_cycle = -1;
    flip_count_base = 0;
    cancel_count_base = 0;
  endfunction

  // Bridge outputs of this cycle, in an order that puts each cause before its effect
  function automatic void observe_credits();
    if ((m2s_req_credit || m2s_rwd_credit || h2d_rsp_credit) && first_credit_cycle < 0) begin
      first_credit_cycle = cycle;
      if (cycle - core_release_cycle < longint'(SWEEP_CYCLES))
        fail($sformatf("host channels opened %0d cycles after reset, before the bias sweep", cycle - core_release_cycle));
      if (clean_since_cycle < 0 || clean_since_cycle > cycle - 1)
        fail("host channels opened before dev_clean was seen high after reset");
    end
    if (m2s_req_credit) begin
      req_credits++;
      if (req_credits > M2S_CREDITS)
        fail($sformatf("host holds %0d M2S Req credits", req_credits));
    end
    if (m2s_rwd_credit) begin
      rwd_credits++;
      if (rwd_credits > M2S_CREDITS)
        fail($sformatf("host holds %0d M2S RwD credits", rwd_credits));
    end
    if (dev_req_ready && cycle - core_release_cycle < longint'(SWEEP_CYCLES))
      fail("dev_req_ready before the bias sweep ended");
    if (h2d_rsp_credit) begin
      h2d_credits++;
      if (h2d_credits > H2D_CREDITS)
        fail($sformatf("host holds %0d H2D Rsp credits", h2d_credits));
    end
    if (dmem_rdat_credit) begin
      rdat_credits++;
      rdat_credits_total++;
      if (rdat_credits_total > drs_given_total)
        fail("dmem_rdat credits exceed the S2M DRS credits the host gave");
    end
    if (dmem_wrsp_credit) begin
      wrsp_credits++;
      wrsp_credits_total++;
      if (wrsp_credits_total > ndr_given_total)
        fail("dmem_wrsp credits exceed the S2M NDR credits the host gave");
    end
  endfunction

  function automatic void observe_host_responses();
    if (s2m_drs_valid) begin
      if (drs_balance == 0)
        fail("S2M DRS sent without a credit");
      else
        drs_balance--;
      read_response(s2m_drs_tag, s2m_drs_ld_id, s2m_drs_opcode, {s2m_drs_meta_field, s2m_drs_meta_value}, s2m_drs_poison,
                    s2m_drs_data);
      if (watch_drs && watched_drs_cycle < 0)
        watched_drs_cycle = cycle - 1;
      drs_due.push_back(later(host_credit_delay));
    end
    if (s2m_ndr_valid) begin
      if (ndr_balance == 0)
        fail("S2M NDR sent without a credit");
      else
        ndr_balance--;
      write_response(s2m_ndr_tag, s2m_ndr_ld_id, s2m_ndr_opcode, {s2m_ndr_meta_field, s2m_ndr_meta_value});
      if (writeback_of_tag.exists(int'(s2m_ndr_tag))) begin
        writeback_open.delete(writeback_of_tag[int'(s2m_ndr_tag)]);
        writeback_of_tag.delete(int'(s2m_ndr_tag));
      end
      ndr_due.push_back(later(host_credit_delay));
    end
  endfunction

  // A response payload changes only with its transfer, or in the cycle in which a device-memory response taken two
  // cycles earlier reaches the output registers (a response that matched nothing also loads them)
  function automatic void observe_payload_hold();
    rdat_history = {rdat_history[1:0], dmem_rdat_valid};
    wrsp_history = {wrsp_history[1:0], dmem_wrsp_valid};
    if (cycle - core_release_cycle > 4) begin
      if (!s2m_drs_valid && !rdat_history[2] &&
          {s2m_drs_tag, s2m_drs_ld_id, s2m_drs_poison, s2m_drs_data} !== {drs_tag_last, drs_ld_id_last, drs_poison_last, drs_data_last})
        fail("S2M DRS payload changed between transfers");
      if (!s2m_ndr_valid && !wrsp_history[2] && {s2m_ndr_tag, s2m_ndr_ld_id} !== {ndr_tag_last, ndr_ld_id_last})
        fail("S2M NDR payload changed between transfers");
    end
    drs_tag_last = s2m_drs_tag;
    drs_ld_id_last = s2m_drs_ld_id;
    drs_poison_last = s2m_drs_poison;
    drs_data_last = s2m_drs_data;
    ndr_tag_last = s2m_ndr_tag;
    ndr_ld_id_last = s2m_ndr_ld_id;
  endfunction

  function automatic void observe_memory_requests();
    reply_t reply;
    int host_tag;
    if (dmem_rreq_valid) begin
      if (rreq_balance == 0)
        fail("dmem read request sent without a credit");
      else
        rreq_balance--;
      if (watch_memory && in_window(dmem_rreq_addr) && page_of(dmem_rreq_addr) == watched_page)
        watched_memory_cycles.push_back(cycle - 1);
      host_tag = memory_read_request(dmem_rreq_addr, dmem_rreq_tag, cycle - 1);
      reply.tag = dmem_rreq_tag;
      reply.due = later(random_between(read_latency_min, read_latency_max));
      reply.data = host_tag >= 0 ? requests[host_tag].read_data : read_memory(dmem_rreq_addr);
      reply.poison = chance(poison_percent);
      read_replies.push_back(reply);
      if (!fabric_credit_on_response)
        rreq_due.push_back(cycle + 1);
    end
    if (dmem_wreq_valid) begin
      if (wreq_balance == 0)
        fail("dmem write request sent without a credit");
      else
        wreq_balance--;
      if (watch_memory && in_window(dmem_wreq_addr) && page_of(dmem_wreq_addr) == watched_page)
        watched_memory_cycles.push_back(cycle - 1);
      host_tag = memory_write_request(dmem_wreq_addr, dmem_wreq_tag, dmem_wreq_mask, dmem_wreq_data, cycle - 1);
      reply.tag = dmem_wreq_tag;
      reply.due = later(random_between(write_latency_min, write_latency_max));
      reply.data = '0;
      reply.poison = 1'b0;
      write_replies.push_back(reply);
      if (!fabric_credit_on_response)
        wreq_due.push_back(cycle + 1);
    end
  endfunction

  function automatic void observe_ownership();
    go_item_t item;
    m2s_item_t writeback;
    page_t page;
    if (d2h_req_valid) begin
      if (d2h_balance == 0)
        fail("D2H request sent without a credit");
      else
        d2h_balance--;
      ownership_request(d2h_req_cqid, d2h_req_addr, d2h_req_opcode, d2h_req_nt);
      page = page_of(d2h_req_addr);
      ownership_count[page] = ownership_count.exists(page) ? ownership_count[page] + 1 : 1;
      if (line_of(d2h_req_addr) == 6'd0) begin
        line_zero_count[page] = line_zero_count.exists(page) ? line_zero_count[page] + 1 : 1;
        if (line_zero_count[page] == 2)
          first_attempt_lines[page] = ownership_count[page] - 1;
      end
      last_ownership_cycle[page] = cycle - 1;
      flip_entry_of[page] = int'(d2h_req_cqid[10:6]);
      if (line_of(d2h_req_addr) == 6'd0)
        line_zero_cycles[page].push_back(cycle - 1);
      item.opcode = OPCODE_GO;
      item.cqid = d2h_req_cqid;
      item.due = later(random_between(go_delay_min, go_delay_max));
      item.page = page;
      item.writeback = 0;
      d2h_req_seen++;

      // a dirty line goes back on M2S RwD no later than its GO
      if (host_dirty.exists(page) && host_dirty[page][line_of(d2h_req_addr)]) begin
        host_dirty[page][line_of(d2h_req_addr)] = 1'b0;
        writeback.opcode = OPCODE_MEM_WR;
        writeback.address = d2h_req_addr;
        writeback.byte_en = '1;
        writeback.data = random_line();
        writeback_data[d2h_req_addr] = writeback.data;
        writeback.not_before = 0;
        writeback.writeback = ++writebacks;
        writeback_open[writebacks] = 1;
        writeback_queue.push_back(writeback);
        item.writeback = writebacks;
      end
      go_queue.push_back(item);
      if (d2h_credit_return)
        d2h_due.push_back(later(d2h_credit_delay));
    end
  endfunction

  function automatic void observe_device_port();
    ack_item_t ack;
    if (dev_grant_valid) begin
      grant(dev_grant_page);
      grants_seen++;
      grant_count[dev_grant_page] = grant_count.exists(dev_grant_page) ? grant_count[dev_grant_page] + 1 : 1;
      last_grant_cycle[dev_grant_page] = cycle - 1;
    end
    if (dev_recall_valid) begin
      recall(dev_recall_page, dev_recall_id);
      recalls_seen++;
      last_recall_id[dev_recall_page] = dev_recall_id;
      last_recall_cycle[dev_recall_page] = cycle - 1;
      recall_count[dev_recall_page] = recall_count.exists(dev_recall_page) ? recall_count[dev_recall_page] + 1 : 1;
      ack.id = dev_recall_id;
      ack.page = dev_recall_page;
      ack.due = later(random_between(recall_delay_min, recall_delay_max));
      ack_queue.push_back(ack);
    end
  endfunction

  // Inputs the bench drove last cycle, as the bridge captures them on this edge
  function automatic void observe_captured_inputs();
    if (cycle <= core_release_cycle + 1)
      return;
    if (s2m_drs_credit) begin
      drs_balance++;
      drs_given_total++;
    end
    if (s2m_ndr_credit) begin
      ndr_balance++;
      ndr_given_total++;
    end
    if (d2h_req_credit)
      d2h_balance++;
    if (dmem_rreq_credit)
      rreq_balance++;
    if (dmem_wreq_credit)
      wreq_balance++;
    if (h2d_rsp_valid) begin
      if (h2d_rsp_opcode == OPCODE_GO && cqid_open(h2d_rsp_cqid))
        ownership_given(h2d_rsp_cqid, cycle - 1);
      else
        unmatched_expected++;
    end
    if (stray_memory_sent)
      unmatched_expected++;
    if (dev_recall_ack_valid) begin
      if (recall_page_of.exists(int'(dev_recall_ack_id))) begin
        last_ack_cycle[page_t'(recall_page_of[int'(dev_recall_ack_id)])] = cycle - 1;
        recall_done(dev_recall_ack_id);
      end else
        unmatched_expected++;
    end
    if (dev_req_valid && dev_req_ready) begin
      device_request_taken(dev_req_page);
      device_taken_cycle = cycle - 1;
      last_taken_cycle[dev_req_page] = cycle - 1;
      if (dirty_percent > 0) begin
        logic [63:0] dirty;
        for (int line = 0; line < LINES; line++)
          dirty[line] = chance(dirty_percent);
        host_dirty[dev_req_page] = dirty;
      end
    end
  endfunction

  // Host side
  function automatic m2s_item_t random_request(bit write);
    m2s_item_t item;
    page_address_t page_address;
    page_address = host_pages[$urandom_range(host_pages.size() - 1)];
    item.address = {page_address, 6'(random_between(0, host_line_span - 1))};
    item.data = random_line();
    item.not_before = 0;
    item.writeback = 0;
    if (write) begin
      item.opcode = chance(host_partial_percent) ? OPCODE_MEM_WR_PTL : OPCODE_MEM_WR;
      if (chance(host_other_opcode_percent))
        item.opcode = 4'($urandom_range(15));
      item.byte_en = random_mask();
    end else begin
      item.opcode = chance(50) ? OPCODE_MEM_RD : OPCODE_MEM_RD_DATA;
      if (chance(host_other_opcode_percent))
        item.opcode = 4'($urandom_range(15));
      item.byte_en = '0;
    end
    return item;
  endfunction

  function automatic host_request_t host_record(m2s_item_t item, bit write, logic [15:0] tag, logic [3:0] ld_id);
    host_request_t request;
    request = '{default: '0};
    request.write = write;
    request.opcode = item.opcode;
    request.tag = tag;
    request.ld_id = ld_id;
    request.address = item.address;
    request.data = item.data;
    request.mask = item.byte_en;
    request.arrival = cycle;
    request.uncontended = host_uncontended;
    return request;
  endfunction

  function automatic void drive_host_requests();
    m2s_item_t item;
    bit have;
    logic [15:0] tag;
    logic [3:0] ld_id;

    m2s_req_valid <= 1'b0;
    have = 0;
    if (req_queue.size() > 0 && req_queue[0].not_before <= cycle) begin
      host_stall++;
      if (host_stall > longest_host_stall)
        longest_host_stall = host_stall;
    end
    if (req_credits > 0) begin
      if (req_queue.size() > 0 && req_queue[0].not_before <= cycle) begin
        item = req_queue.pop_front();
        have = 1;
      end else if (host_random && host_pages.size() > 0 && chance(host_req_rate)) begin
        item = random_request(1'b0);
        have = 1;
      end
    end
    if (have) begin
      tag = allocate_tag();
      ld_id = 4'($urandom);
      host_request_sent(host_record(item, 1'b0, tag, ld_id));
      if (record_arrivals)
        arrivals.push_back(cycle);
      req_credits--;
      req_sent++;
      host_stall = 0;
      m2s_req_valid <= 1'b1;
      m2s_req_opcode <= item.opcode;
      m2s_req_snp_type <= 3'($urandom);
      m2s_req_meta_field <= 2'($urandom);
      m2s_req_meta_value <= 2'($urandom);
      m2s_req_tag <= tag;
      m2s_req_addr <= item.address;
      m2s_req_ld_id <= ld_id;
    end

    m2s_rwd_valid <= 1'b0;
    have = 0;
    if (rwd_credits > 0) begin
      if (writeback_queue.size() > 0) begin
        item = writeback_queue.pop_front();
        have = 1;
      end else if (rwd_queue.size() > 0 && rwd_queue[0].not_before <= cycle) begin
        item = rwd_queue.pop_front();
        have = 1;
      end else if (host_random && host_pages.size() > 0 && chance(host_rwd_rate)) begin
        item = random_request(1'b1);
        have = 1;
      end
    end
    if (have) begin
      tag = allocate_tag();
      ld_id = 4'($urandom);
      host_request_sent(host_record(item, 1'b1, tag, ld_id));
      if (record_arrivals)
        arrivals.push_back(cycle);
      if (item.writeback != 0) begin
        if (go_waits_for_write)
          writeback_of_tag[int'(tag)] = item.writeback;
        else
          writeback_open.delete(item.writeback);
      end
      rwd_credits--;
      rwd_sent++;
      m2s_rwd_valid <= 1'b1;
      m2s_rwd_opcode <= item.opcode;
      m2s_rwd_snp_type <= 3'($urandom);
      m2s_rwd_meta_field <= 2'($urandom);
      m2s_rwd_meta_value <= 2'($urandom);
      m2s_rwd_tag <= tag;
      m2s_rwd_addr <= item.address;
      m2s_rwd_ld_id <= ld_id;
      m2s_rwd_poison <= 1'($urandom);
      m2s_rwd_byte_en <= item.byte_en;
      m2s_rwd_data <= item.data;
    end
  endfunction

  function automatic void return_credits(ref longint due [$], ref int backlog);
    while (due.size() > 0 && due[0] <= cycle) begin
      void'(due.pop_front());
      backlog++;
    end
  endfunction

  function automatic void drive_host_credits();
    return_credits(drs_due, drs_backlog);
    return_credits(ndr_due, ndr_backlog);
    return_credits(d2h_due, d2h_backlog);
    s2m_drs_credit <= 1'b0;
    s2m_ndr_credit <= 1'b0;
    d2h_req_credit <= 1'b0;
    if (!host_credit_hold && drs_backlog > 0) begin
      s2m_drs_credit <= 1'b1;
      drs_backlog--;
    end
    if (!host_credit_hold && ndr_backlog > 0) begin
      s2m_ndr_credit <= 1'b1;
      ndr_backlog--;
    end
    if (d2h_backlog > 0) begin
      d2h_req_credit <= 1'b1;
      d2h_backlog--;
    end
  endfunction

  function automatic bit go_held(go_item_t item);
    if (item.writeback != 0 && writeback_open.exists(item.writeback))
      return 1;
    return go_hold || (go_hold_page.exists(item.page) && go_hold_page[item.page]);
  endfunction

  function automatic void drive_go();
    go_item_t item;
    int pick;
    h2d_rsp_valid <= 1'b0;
    if (h2d_credits == 0)
      return;
    pick = -1;
    if (stray_go_queue.size() > 0 && stray_go_queue[0].due <= cycle) begin
      item = stray_go_queue.pop_front();
      pick = 0;
    end else begin
      foreach (go_queue[index])
        if (go_queue[index].due <= cycle && !go_held(go_queue[index])) begin
          pick = index;
          break;
        end
      if (pick >= 0) begin
        item = go_queue[pick];
        go_queue.delete(pick);
      end
    end
    if (pick < 0)
      return;
    h2d_credits--;
    h2d_rsp_valid <= 1'b1;
    h2d_rsp_opcode <= item.opcode;
    h2d_rsp_cqid <= item.cqid;
    h2d_rsp_data <= 12'($urandom);
    h2d_rsp_pre <= 2'($urandom);
  endfunction

  // Device-memory fabric
  function automatic int pick_reply(ref reply_t replies [$]);
    int ready [$];
    if (replies.size() == 0)
      return -1;
    if (fabric_in_order)
      return replies[0].due <= cycle ? 0 : -1;
    foreach (replies[index])
      if (replies[index].due <= cycle)
        ready.push_back(index);
    if (ready.size() == 0)
      return -1;
    return ready[$urandom_range(ready.size() - 1)];
  endfunction

  function automatic void drive_fabric();
    int pick;
    reply_t reply;

    return_credits(rreq_due, rreq_backlog);
    return_credits(wreq_due, wreq_backlog);
    dmem_rreq_credit <= 1'b0;
    dmem_wreq_credit <= 1'b0;
    if (rreq_backlog > 0 && cycle % longint'(rreq_credit_interval) == 0) begin
      dmem_rreq_credit <= 1'b1;
      rreq_backlog--;
    end
    if (wreq_backlog > 0) begin
      dmem_wreq_credit <= 1'b1;
      wreq_backlog--;
    end

    stray_memory_sent = 0;
    dmem_rdat_valid <= 1'b0;
    if (rdat_credits > 0) begin
      if (stray_read_replies.size() > 0) begin
        stray_memory_sent = 1;
        reply = stray_read_replies.pop_front();
        rdat_credits--;
        dmem_rdat_valid <= 1'b1;
        dmem_rdat_tag <= reply.tag;
        dmem_rdat_poison <= 1'b0;
        dmem_rdat_data <= reply.data;
      end else begin
        pick = pick_reply(read_replies);
        if (pick >= 0) begin
          reply = read_replies[pick];
          read_replies.delete(pick);
          rdat_credits--;
          memory_read_answered(reply.tag, reply.poison);
          dmem_rdat_valid <= 1'b1;
          dmem_rdat_tag <= reply.tag;
          dmem_rdat_poison <= reply.poison;
          dmem_rdat_data <= reply.data;
          if (fabric_credit_on_response)
            rreq_backlog++;
        end
      end
    end

    dmem_wrsp_valid <= 1'b0;
    if (wrsp_credits > 0) begin
      if (stray_write_replies.size() > 0) begin
        stray_memory_sent = 1;
        reply = stray_write_replies.pop_front();
        wrsp_credits--;
        dmem_wrsp_valid <= 1'b1;
        dmem_wrsp_tag <= reply.tag;
      end else begin
        pick = pick_reply(write_replies);
        if (pick >= 0) begin
          reply = write_replies[pick];
          write_replies.delete(pick);
          wrsp_credits--;
          memory_write_answered(reply.tag);
          dmem_wrsp_valid <= 1'b1;
          dmem_wrsp_tag <= reply.tag;
          if (fabric_credit_on_response)
            wreq_backlog++;
        end
      end
    end
  endfunction

  // Accelerator
  function automatic bit device_may_ask(page_t page);
    if (device_pending.exists(page) && device_pending[page] > 0)
      return 0;
    foreach (device_queue[index])
      if (device_queue[index] == page)
        return 0;
    return 1;
  endfunction

  function automatic void write_back_page(page_t page);
    for (int line = 0; line < LINES; line++)
      if (chance(20))
        write_memory(window_line(page, line), random_line(), '1);
  endfunction

  function automatic void drive_device(bit taken);
    ack_item_t ack;
    int pick;
    page_t page;

    // while it gives up its pages after a core reset the accelerator asks for none
    if (device_random && give_up_cycle < 0 && device_pages.size() > 0 && int'($urandom_range(999)) < device_rate_per_mille) begin
      page = device_pages[$urandom_range(device_pages.size() - 1)];
      if (device_may_ask(page))
        device_queue.push_back(page);
    end
    if (taken || !dev_req_valid) begin
      if (device_queue.size() > 0 && cycle >= device_start_cycle && give_up_cycle < 0) begin
        dev_req_valid <= 1'b1;
        dev_req_page <= device_queue.pop_front();
      end else
        dev_req_valid <= 1'b0;
    end

    dev_recall_ack_valid <= 1'b0;
    if (stray_ack_queue.size() > 0 && stray_ack_queue[0].due <= cycle) begin
      ack = stray_ack_queue.pop_front();
      dev_recall_ack_valid <= 1'b1;
      dev_recall_ack_id <= ack.id;
    end else if (!recall_hold) begin
      pick = -1;
      foreach (ack_queue[index])
        if (ack_queue[index].due <= cycle) begin
          pick = index;
          break;
        end
      if (pick >= 0) begin
        ack = ack_queue[pick];
        ack_queue.delete(pick);
        write_back_page(ack.page);
        dev_recall_ack_valid <= 1'b1;
        dev_recall_ack_id <= ack.id;
      end
    end

    if (give_up_cycle >= 0 && cycle >= give_up_cycle) begin
      foreach (owned[owned_page])
        if (owned[owned_page])
          write_back_page(owned_page);
      device_clean();
      give_up_cycle = -1;
    end
    dev_clean <= owned_pages() == 0 && give_up_cycle < 0;
  endfunction

  function automatic void drive_idle();
    m2s_req_valid <= 1'b0;
    m2s_rwd_valid <= 1'b0;
    s2m_drs_credit <= 1'b0;
    s2m_ndr_credit <= 1'b0;
    d2h_req_credit <= 1'b0;
    h2d_rsp_valid <= 1'b0;
    dmem_rreq_credit <= 1'b0;
    dmem_wreq_credit <= 1'b0;
    dmem_rdat_valid <= 1'b0;
    dmem_wrsp_valid <= 1'b0;
    dev_req_valid <= 1'b0;
    dev_recall_ack_valid <= 1'b0;
  endfunction

  // Random traffic on every core input, which the bridge must ignore while in reset
  function automatic void drive_junk();
    m2s_req_valid <= chance(50);
    m2s_req_opcode <= 4'($urandom);
    m2s_req_tag <= 16'($urandom);
    m2s_req_addr <= 46'({$urandom, $urandom});
    m2s_rwd_valid <= chance(50);
    m2s_rwd_opcode <= 4'($urandom);
    m2s_rwd_tag <= 16'($urandom);
    m2s_rwd_addr <= 46'({$urandom, $urandom});
    m2s_rwd_data <= random_line();
    s2m_drs_credit <= chance(50);
    s2m_ndr_credit <= chance(50);
    d2h_req_credit <= chance(50);
    h2d_rsp_valid <= chance(50);
    h2d_rsp_opcode <= chance(50) ? OPCODE_GO : 4'($urandom);
    h2d_rsp_cqid <= 12'($urandom);
    dmem_rreq_credit <= chance(50);
    dmem_wreq_credit <= chance(50);
    dmem_rdat_valid <= chance(50);
    dmem_rdat_tag <= 8'($urandom_range(63));
    dmem_wrsp_valid <= chance(50);
    dmem_wrsp_tag <= 8'($urandom_range(63));
    dev_req_valid <= chance(50);
    dev_req_page <= 17'($urandom);
    dev_recall_ack_valid <= chance(50);
    dev_recall_ack_id <= 5'($urandom);
  endfunction

  // Port events, printed with +trace; each line gives the cycle in which the transfer was on its port
  function automatic void trace_ports();
    if (m2s_req_valid)
      $display("trace %0d m2s_req tag %h addr %h", cycle - 1, m2s_req_tag, m2s_req_addr);
    if (m2s_rwd_valid)
      $display("trace %0d m2s_rwd tag %h addr %h", cycle - 1, m2s_rwd_tag, m2s_rwd_addr);
    if (dmem_rreq_valid)
      $display("trace %0d dmem_rreq tag %h addr %h", cycle - 1, dmem_rreq_tag, dmem_rreq_addr);
    if (dmem_wreq_valid)
      $display("trace %0d dmem_wreq tag %h addr %h", cycle - 1, dmem_wreq_tag, dmem_wreq_addr);
    if (s2m_drs_valid)
      $display("trace %0d s2m_drs tag %h", cycle - 1, s2m_drs_tag);
    if (s2m_ndr_valid)
      $display("trace %0d s2m_ndr tag %h", cycle - 1, s2m_ndr_tag);
    if (d2h_req_valid)
      $display("trace %0d d2h_req cqid %h addr %h", cycle - 1, d2h_req_cqid, d2h_req_addr);
    if (h2d_rsp_valid)
      $display("trace %0d h2d_rsp opcode %b cqid %h", cycle - 1, h2d_rsp_opcode, h2d_rsp_cqid);
    if (dev_req_valid && dev_req_ready)
      $display("trace %0d dev_req page %h taken", cycle - 1, dev_req_page);
    if (dev_grant_valid)
      $display("trace %0d dev_grant page %h", cycle - 1, dev_grant_page);
    if (dev_recall_valid)
      $display("trace %0d dev_recall page %h id %0d", cycle - 1, dev_recall_page, dev_recall_id);
    if (dev_recall_ack_valid)
      $display("trace %0d dev_recall_ack id %0d", cycle - 1, dev_recall_ack_id);
    if (dmem_rdat_valid)
      $display("trace %0d dmem_rdat tag %h", cycle - 1, dmem_rdat_tag);
    if (dmem_wrsp_valid)
      $display("trace %0d dmem_wrsp tag %h", cycle - 1, dmem_wrsp_tag);
  endfunction

  // Cycle model of the neighbours
  always @(posedge core_clk) begin
    bit taken;
    taken = 0;
    cycle++;
    now = cycle;
    if (trace && core_rst_n)
      trace_ports();

    if (!core_rst_n) begin
      if (!core_outputs_quiet())
        fail("a core-domain port offers or accepts a transfer while core_rst_n is asserted");
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_resets++;
        neighbours_reset();
        giving_up = owned_pages() > 0 || clean_delay > 0;
      end
      core_seen_reset = 1;
      if (reset_junk)
        drive_junk();
      else
        drive_idle();
      dev_clean <= !giving_up;
    end else if (core_seen_reset) begin
      if (core_in_reset) begin
        core_in_reset = 0;
        core_release_cycle = cycle;
        if (giving_up)
          give_up_cycle = later(clean_delay);
        giving_up = 0;
      end
      if (cycle - core_release_cycle <= 2 && !core_outputs_quiet())
        fail("a core-domain port is active before the reset synchronizer released");
      if (cycle - core_release_cycle > 2 && !core_outputs_known())
        fail("unknown value on a core-domain control output");
      if (dev_clean && clean_since_cycle < 0)
        clean_since_cycle = cycle;

      // junk sampled on the edge that releases the core is still ignored
      if (cycle == core_release_cycle && reset_junk) begin
        if (!core_outputs_quiet())
          fail("a core-domain port is active on the first edge after core_rst_n rose");
        drive_junk();
      end else begin
        if (cycle == core_release_cycle + 1)
          drive_idle();
        taken = dev_req_valid && dev_req_ready;
        observe_credits();
        observe_payload_hold();
        observe_host_responses();
        observe_memory_requests();
        observe_ownership();
        observe_device_port();
        observe_captured_inputs();

        if (!neighbours_started && cycle - core_release_cycle >= longint'(neighbour_start)) begin
          neighbours_started = 1;
          drs_backlog = drs_credits_initial;
          ndr_backlog = ndr_credits_initial;
          d2h_backlog = d2h_credits_initial;
          rreq_backlog = fabric_rreq_credits;
          wreq_backlog = fabric_wreq_credits;
        end
        drive_host_requests();
        drive_host_credits();
        drive_go();
        drive_fabric();
        drive_device(taken);
      end
    end
  end

  // Register port driver on cfg_clk (4-phase)
  typedef enum logic [1:0] {REGISTER_IDLE, REGISTER_REQUEST, REGISTER_RELEASE} register_state_t;
  register_state_t register_state = REGISTER_IDLE;
  bit register_busy = 0;
  bit register_complete = 0;
  bit register_aborted = 0;
  bit register_we_next = 0;
  logic [7:0] register_address_next = '0;
  logic [31:0] register_wdata_next = '0;
  logic [31:0] register_result = '0;
  int register_wait = 0;
  int register_timeout = 60;
  bit cfg_in_reset = 1'b1;
  bit cfg_seen_reset = 0;

  always @(posedge cfg_clk)
    if (!cfg_rst_n && reg_ack)
      fail("reg_ack high while cfg_rst_n is asserted");

  // The master is reset with cfg_rst_n and drops its request at once
  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      if (register_busy) begin
        register_busy = 0;
        register_aborted = 1;
      end
      register_state = REGISTER_IDLE;
      cfg_in_reset = 1;
      cfg_seen_reset = 1;
      reg_req <= 1'b0;
    end else if (cfg_seen_reset) begin
      if (!cfg_in_reset && $isunknown({reg_ack, reg_rdata}))
        fail("unknown value on reg_ack or reg_rdata");
      cfg_in_reset = 0;
      case (register_state)
        REGISTER_IDLE: begin
          if (reg_ack)
            fail("reg_ack high with no register access in flight");
          if (register_busy) begin
            reg_req <= 1'b1;
            reg_we <= register_we_next;
            reg_addr <= register_address_next;
            reg_wdata <= register_wdata_next;
            register_wait = 0;
            register_state = REGISTER_REQUEST;
          end
        end
        REGISTER_REQUEST: begin
          if (reg_ack) begin
            register_result = reg_rdata;
            reg_req <= 1'b0;
            register_wait = 0;
            register_state = REGISTER_RELEASE;
          end else if (++register_wait > register_timeout) begin
            fail($sformatf("no reg_ack for the access to %h", reg_addr));
            reg_req <= 1'b0;
            register_busy = 0;
            register_aborted = 1;
            register_state = REGISTER_IDLE;
          end
        end
        REGISTER_RELEASE: begin
          if (!reg_ack) begin
            register_busy = 0;
            register_complete = 1;
            register_state = REGISTER_IDLE;
          end else if (++register_wait > register_timeout) begin
            fail("reg_ack stays high after reg_req fell");
            register_busy = 0;
            register_aborted = 1;
            register_state = REGISTER_IDLE;
          end
        end
        default: register_state = REGISTER_IDLE;
      endcase
    end
  end

  task automatic register_start(bit we, logic [7:0] address, logic [31:0] wdata);
    @(negedge cfg_clk);
    register_we_next = we;
    register_address_next = address;
    register_wdata_next = wdata;
    register_complete = 0;
    register_aborted = 0;
    register_busy = 1;
  endtask

  task automatic register_finish(output logic [31:0] rdata, output bit completed);
    while (!register_complete && !register_aborted)
      @(negedge cfg_clk);
    rdata = register_result;
    completed = register_complete;
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    bit completed;
    register_start(1'b0, address, '0);
    register_finish(data, completed);
    if (!completed)
      fail($sformatf("register read of %h did not complete", address));
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    register_start(1'b1, address, data);
    register_finish(ignored, completed);
    if (!completed)
      fail($sformatf("register write of %h did not complete", address));
    else
      register_written(address, data);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register %h (%s) reads %h, expected %h", address, what, data, expected));
  endtask

  task automatic reg_check_model(logic [7:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    bit known;
    reg_read(address, data);
    expected = register_value(address, known);
    if (known && data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  function automatic void show_open_requests();
    int shown = 0;
    note($sformatf("host holds %0d Req and %0d RwD credits, %0d write-backs waiting to be sent, %0d GOs held",
                   req_credits, rwd_credits, writeback_queue.size(), go_queue.size()));
    foreach (requests[tag]) begin
      if (shown++ == 6)
        break;
      note($sformatf("open host %s tag %h line %h arrived %0d issued %0b memory done %0b",
                     requests[tag].write ? "write" : "read", tag, requests[tag].address,
                     requests[tag].arrival, requests[tag].issued, requests[tag].memory_done));
    end
  endfunction

  // Sequencing tasks, all acting on the falling edge so that the cycle model sees stable knobs
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic void send_read(line_address_t address, longint not_before = 0);
    m2s_item_t item;
    item.opcode = OPCODE_MEM_RD;
    item.address = address;
    item.byte_en = '0;
    item.data = '0;
    item.not_before = not_before;
    item.writeback = 0;
    req_queue.push_back(item);
  endfunction

  function automatic void send_write(line_address_t address, bit partial = 0, longint not_before = 0);
    m2s_item_t item;
    item.opcode = partial ? OPCODE_MEM_WR_PTL : OPCODE_MEM_WR;
    item.address = address;
    item.byte_en = partial ? random_mask() : '1;
    item.data = random_line();
    item.not_before = not_before;
    item.writeback = 0;
    rwd_queue.push_back(item);
  endfunction

  function automatic void ask_page(page_t page);
    device_queue.push_back(page);
  endfunction

  function automatic bit host_idle();
    return req_queue.size() == 0 && rwd_queue.size() == 0 && writeback_queue.size() == 0 && requests.num() == 0;
  endfunction

  function automatic int device_waiting();
    int count = 0;
    foreach (device_pending[page])
      count += device_pending[page];
    return count + device_queue.size() + (dev_req_valid ? 1 : 0);
  endfunction

  function automatic bit everything_idle();
    return host_idle() && device_waiting() == 0 && recall_page_of.num() == 0 && go_queue.size() == 0 &&
           ack_queue.size() == 0;
  endfunction

  task automatic wait_idle(int limit, string what = "traffic");
    int waited = 0;
    while (!everything_idle()) begin
      cycles(1);
      if (++waited > limit) begin
        fail($sformatf("%s did not finish within %0d cycles: %0d host requests, %0d device requests, %0d recalls open",
                       what, limit, requests.num(), device_waiting(), recall_page_of.num()));
        show_open_requests();
        return;
      end
    end
  endtask

  // Host side and recalls idle, while device requests may stay open (held flips)
  task automatic wait_host_idle(int limit, string what);
    int waited = 0;
    while (!host_idle() || recall_page_of.num() != 0 || ack_queue.size() != 0) begin
      cycles(1);
      if (++waited > limit) begin
        fail($sformatf("%s did not finish within %0d cycles: %0d host requests, %0d recalls open", what, limit,
                       requests.num(), recall_page_of.num()));
        show_open_requests();
        return;
      end
    end
  endtask

  task automatic wait_open(int limit = 2000);
    int waited = 0;
    while (first_credit_cycle < 0 || cycle - first_credit_cycle < 64'(M2S_CREDITS + 4)) begin
      cycles(1);
      if (++waited > limit) begin
        fail("host channels did not open after reset");
        return;
      end
    end
  endtask

  task automatic wait_owned(page_t page, int limit = 3000);
    int waited = 0;
    while (!page_owned(page) || device_pending.exists(page) && device_pending[page] > 0) begin
      cycles(1);
      if (++waited > limit) begin
        fail($sformatf("page %h was not granted within %0d cycles", page, limit));
        return;
      end
    end
  endtask

  task automatic wait_granted(page_t page, int count, int limit = 3000);
    int waited = 0;
    while (grants_of(page) < count) begin
      cycles(1);
      if (++waited > limit) begin
        fail($sformatf("page %h was not granted within %0d cycles", page, limit));
        return;
      end
    end
  endtask

  task automatic own_pages(page_t pages [$]);
    foreach (pages[index])
      ask_page(pages[index]);
    foreach (pages[index])
      wait_owned(pages[index]);
  endtask

  task automatic core_reset_pulse(int core_cycles, real offset_ns = 0.3);
    @(posedge core_clk);
    #(offset_ns * core_period_ns * 1ns);
    core_rst_n = 1'b0;
    if (trace)
      $display("trace %0d core_rst_n asserted", cycle);
    repeat (core_cycles) @(posedge core_clk);
    #(offset_ns * core_period_ns * 1ns);
    core_rst_n = 1'b1;
    if (trace)
      $display("trace %0d core_rst_n released", cycle);
  endtask

  task automatic cfg_reset_pulse(int cfg_cycles, real offset_ns = 3.0);
    @(posedge cfg_clk);
    #(offset_ns * 1ns);
    cfg_rst_n = 1'b0;
    repeat (cfg_cycles) @(posedge cfg_clk);
    #(offset_ns * 1ns);
    cfg_rst_n = 1'b1;
  endtask

  function automatic page_t bank_page(int bank, int row, int bit_index);
    return {7'(bit_index), 8'(row), 2'(bank)};
  endfunction

  // Pages outside the window reuse the page bits of pages inside it, which must not match them
  function automatic void set_host_pages(page_t pages [$], int outside = 0);
    host_pages.delete();
    foreach (pages[index])
      host_pages.push_back(window_page(pages[index]));
    for (int index = 0; index < outside; index++)
      host_pages.push_back({window_base ^ 23'h1, pages[index % pages.size()]});
  endfunction

  function automatic void stop_traffic();
    host_random = 0;
    device_random = 0;
  endfunction

  // Power-on and bring-up
  int flip_entries_read = 0;

  // Both resets fall before the first clock edge, so that their asynchronous edge clears whatever state the design
  // starts in
  task automatic bring_up(logic [22:0] window);
    logic [31:0] data;
    #0.1ns;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cycles(50);
    cfg_rst_n = 1'b1;
    cycles(3);
    core_rst_n = 1'b1;
    wait_open();
    reg_read(REG_CONFIG, data);
    flip_entries_read = int'(data[4:0]);
    if (flip_entries_read < 8 || flip_entries_read > FLIP_ENTRIES_MAX)
      fail($sformatf("CONFIG gives %0d flip entries", flip_entries_read));
    flip_entries = flip_entries_read;
    if (data !== config_value())
      fail($sformatf("CONFIG reads %h", data));
    reg_write(REG_WINDOW_BASE, {9'd0, window});
    reg_check_model(REG_WINDOW_BASE);
  endtask

  // With nothing in flight every credit is back with its owner
  function automatic void check_idle_credits(string when);
    if (req_credits != M2S_CREDITS || rwd_credits != M2S_CREDITS)
      fail($sformatf("host holds %0d Req and %0d RwD credits %s, expected %0d each",
                     req_credits, rwd_credits, when, M2S_CREDITS));
    if (h2d_credits != H2D_CREDITS)
      fail($sformatf("host holds %0d H2D Rsp credits %s, expected %0d", h2d_credits, when, H2D_CREDITS));
    if (rdat_credits_total != drs_given_total || wrsp_credits_total != ndr_given_total)
      fail($sformatf("bridge passed on %0d of %0d DRS and %0d of %0d NDR credits %s", rdat_credits_total,
                     drs_given_total, wrsp_credits_total, ndr_given_total, when));
  endfunction

  task automatic finish_test(int limit = 20000);
    stop_traffic();
    go_hold = 0;
    go_hold_page.delete();
    recall_hold = 0;
    host_credit_hold = 0;
    wait_idle(limit, "final drain");
    cycles(50);
    check_idle_credits("at the end");
    $display("summary: %0d reads, %0d writes, %0d grants, %0d recalls, %0d RdOwnNoData, %0d cancels, %0d core resets",
             reads_done, writes_done, grants_seen, recalls_seen, ownership_requests, cancels_expected, core_resets);
  endtask


  function automatic int recalls_of(page_t page);
    return recall_count.exists(page) ? recall_count[page] : 0;
  endfunction

  function automatic int grants_of(page_t page);
    return grant_count.exists(page) ? grant_count[page] : 0;
  endfunction

  function automatic int ownership_of(page_t page);
    return ownership_count.exists(page) ? ownership_count[page] : 0;
  endfunction

  // A re-armed flip claims its lines again from line 0
  function automatic int rearms_of(page_t page);
    return line_zero_count.exists(page) ? line_zero_count[page] - 1 : 0;
  endfunction

  task automatic wait_recall(page_t page, int count, int limit = 2000);
    int waited = 0;
    while (recalls_of(page) < count) begin
      cycles(1);
      if (++waited > limit) begin
        fail($sformatf("no recall of page %h within %0d cycles", page, limit));
        return;
      end
    end
  endtask

  task automatic wait_ownership_requests(page_t page, int count, int limit = 2000);
    int waited = 0;
    while (ownership_of(page) < count) begin
      cycles(1);
      if (++waited > limit) begin
        fail($sformatf("only %0d RdOwnNoData for page %h within %0d cycles", ownership_of(page), page, limit));
        return;
      end
    end
  endtask

  task automatic wait_given_back(page_t page, int limit = 2000);
    int waited = 0;
    while (page_owned(page)) begin
      cycles(1);
      if (++waited > limit) begin
        fail($sformatf("page %h was not given back within %0d cycles", page, limit));
        return;
      end
    end
  endtask

  // Counter registers against the model

  task automatic check_flip_counters();
    reg_expect(REG_FLIP_COUNT, 32'(flips_expected - flip_count_base), "FLIP_COUNT");
    reg_expect(REG_CANCEL_COUNT, 32'(cancels_expected - cancel_count_base), "CANCEL_COUNT");
  endtask

  task automatic clear_counters();
    reg_write(REG_MARKED_COUNT, '0);
    reg_write(REG_UNMATCHED_COUNT, '0);
    reg_write(REG_FLIP_COUNT, '0);
    reg_write(REG_CANCEL_COUNT, '0);
    flip_count_base = flips_expected;
    cancel_count_base = cancels_expected;
    unmatched_expected = 0;
  endtask

  task automatic check_status(bit all_busy, int active, string what);
    reg_expect(REG_STATUS, {19'd0, 5'(active), 3'd0, all_busy, 4'b0111}, what);
  endtask

  function automatic page_t pick_page(int bank, int index);
    return bank_page(bank, 17 + 7 * index, 3 + index % 5);
  endfunction

  // Sustained workload with light device traffic, and the uncontended latency
  task automatic test_workload();
    page_t pages [$];
    page_t device_set [$];
    page_t page;
    int start_count;
    longint start_cycle;
    real gbps;

    bring_up(23'h0002A5);
    for (int index = 0; index < 64; index++)
      pages.push_back(bank_page(index % 4, (index * 37) % 256, index / 4));
    for (int index = 0; index < 8; index++)
      device_set.push_back(bank_page(index % 4, 250 - index, 120));
    set_host_pages(pages, 4);

    host_uncontended = 1;
    for (int index = 0; index < 48; index++) begin
      page = pages[$urandom_range(pages.size() - 1)];
      if (index % 2 == 1)
        send_write(window_line(page, random_between(0, 63)), index % 4 == 1);
      else
        send_read(window_line(page, random_between(0, 63)));
      cycles(16);
    end
    host_uncontended = 0;
    wait_idle(3000, "latency phase");

    host_random = 1;
    cycles(300);
    start_count = req_sent + rwd_sent;
    start_cycle = cycle;
    foreach (device_set[index]) begin
      if (index < 6)
        ask_page(device_set[index]);
      cycles(500);
    end
    gbps = real'(req_sent + rwd_sent - start_count) * 64.0 / (real'(cycle - start_cycle) * core_period_ns);
    host_random = 0;
    $display("FIGURE host_gbps %0.2f", gbps);
    if (gbps < 63.0)
      fail($sformatf("host throughput %0.2f GB/s is below one request per cycle", gbps));
    wait_idle(5000, "workload");
    $display("FIGURE dmem_latency_cycles %0d", longest_uncontended);
    if (longest_uncontended == 0)
      fail("no uncontended host request was measured");
    finish_test();
  endtask

  // Same-page collisions, stranded releases, bank steals and the free edge
  task automatic test_collide();
    page_t pages [$];
    page_t owned_set [$];
    page_t held [$];
    page_t page;
    page_t other;
    longint base;

    bring_up(23'h000013);
    go_delay_min = 1;
    go_delay_max = 4;
    recall_delay_min = 6;
    recall_delay_max = 14;

    // back-to-back requests to one line and one page
    for (int round = 0; round < 3; round++) begin
      page = pick_page(round, round);
      for (int index = 0; index < 12; index++) begin
        send_read(window_line(page, 5));
        send_write(window_line(page, 5), index % 3 == 0);
      end
      for (int index = 0; index < 8; index++) begin
        send_write(window_line(page, index));
        send_read(window_line(page, 7 - index));
      end
    end
    wait_idle(2000, "host-bias collisions");

    // a sweep of a device-bias page with more requests arriving while it drains
    page = pick_page(1, 9);
    ask_page(page);
    wait_owned(page);
    for (int index = 0; index < 10; index++)
      send_read(window_line(page, index));
    send_write(window_line(page, 3));
    base = cycle;
    for (int index = 0; index < 24; index++) begin
      send_read(window_line(page, index % 6), base + 8 + 2 * index);
      if (index % 4 == 0)
        send_write(window_line(page, index % 6), 1, base + 9 + 2 * index);
    end
    wait_idle(2000, "drain of a recalled page");

    // O1: the page that drains and a waiting page share the only free flip entry
    page = pick_page(2, 11);
    other = pick_page(3, 12);
    owned_set = '{page, other};
    own_pages(owned_set);
    for (int index = 0; index < flip_entries - 1; index++) begin
      held.push_back(pick_page(index % 4, 40 + index));
      go_hold_page[held[index]] = 1;
      ask_page(held[index]);
    end
    foreach (held[index])
      wait_ownership_requests(held[index], 1);
    for (int index = 0; index < 10; index++)
      send_read(window_line(page, index));
    cycles(3);
    for (int index = 0; index < 5; index++)
      send_read(window_line(other, index));
    send_write(window_line(other, 2));
    wait_recall(page, 1);
    wait_recall(other, 1);
    if (last_recall_id[page] != last_recall_id[other])
      fail($sformatf("waiting page %h took flip entry %0d, not the entry %0d freed by page %h",
                     other, last_recall_id[other], last_recall_id[page], page));
    if (last_recall_cycle[other] < last_recall_cycle[page])
      fail("waiting page recalled before the only free entry drained");
    cycles(40);
    go_hold_page.delete();
    wait_idle(4000, "flip entry used by two pages in turn");

    // O3: releases and bias writes under full load on one bank
    pages.delete();
    device_pages.delete();
    for (int index = 0; index < 8; index++)
      pages.push_back(bank_page(0, 30 + index % 4, 10 + index));
    for (int index = 0; index < 4; index++) begin
      device_pages.push_back(bank_page(0, 30 + index, 60 + index));
      owned_set[index % 2] = device_pages[index];
      ask_page(device_pages[index]);
    end
    foreach (device_pages[index])
      wait_owned(device_pages[index]);
    set_host_pages(pages);
    foreach (device_pages[index])
      host_pages.push_back(window_page(device_pages[index]));
    host_random = 1;
    device_random = 1;
    device_rate_per_mille = 40;
    cycles(1500);
    stop_traffic();
    wait_idle(4000, "bank 0 load");

    // L2: a request meets a flip entry as it frees, at every offset around the free edge
    page = pick_page(1, 30);
    recall_delay_min = 10;
    recall_delay_max = 10;
    for (int offset = 0; offset < 12; offset++) begin
      ask_page(page);
      wait_owned(page);
      send_read(window_line(page, offset));
      wait_recall(page, recalls_of(page) + 1);
      send_read(window_line(page, 40), last_recall_cycle[page] + 10 + longint'(offset));
      send_write(window_line(page, 41), 0, last_recall_cycle[page] + 11 + longint'(offset));
      wait_idle(1000, "free-edge offset");
    end
    go_delay_min = 3;
    go_delay_max = 3;
    for (int offset = 0; offset < 15; offset++) begin
      ask_page(page);
      wait_ownership_requests(page, ownership_of(page) + 64);
      send_read(window_line(page, offset), last_ownership_cycle[page] + longint'(offset));
      wait_idle(1500, "grant-edge offset");
    end
    check_flip_counters();
    finish_test();
  endtask

  // L1 and B3: full flip table and full conflict queue together
  task automatic test_full();
    page_t held [$];
    page_t waiting [$];
    page_t late [$];
    page_t host_set [$];
    page_t page;
    longint start;
    int writes_before;
    int waited;

    bring_up(23'h00007C);

    // a device memory that answers late: every read tag and write-buffer slot fills, and slots freed
    // with the free list empty are handed out again
    read_latency_min = 500;
    read_latency_max = 500;
    write_latency_min = 500;
    write_latency_max = 500;
    for (int index = 0; index < 72; index++) begin
      send_read(window_line(pick_page(index % 4, 20 + index % 8), index % 64));
      send_write(window_line(pick_page(index % 4, 30 + index % 8), index % 64), index % 3 == 0);
    end
    cycles(350);
    if (read_tag_owner.num() != 64 || write_tag_owner.num() != 64)
      fail($sformatf("%0d reads and %0d writes outstanding in device memory, expected 64 of each",
                     read_tag_owner.num(), write_tag_owner.num()));
    wait_idle(3000, "full read-tag table and write buffer");
    read_latency_min = 8;
    read_latency_max = 40;
    write_latency_min = 8;
    write_latency_max = 40;

    go_delay_min = 2;
    go_delay_max = 6;
    waiting = '{pick_page(0, 50), pick_page(1, 51)};
    own_pages(waiting);
    clear_counters();

    for (int index = 0; index < flip_entries; index++) begin
      held.push_back(pick_page(index % 4, 60 + index));
      go_hold_page[held[index]] = 1;
      ask_page(held[index]);
    end
    foreach (held[index])
      wait_ownership_requests(held[index], 1);
    late = '{pick_page(2, 90), pick_page(3, 91)};
    foreach (late[index])
      ask_page(late[index]);
    cycles(100);
    check_status(1, flip_entries, "STATUS with every flip entry busy");

    // a device request waiting on a full table takes no S1 slot from the host
    host_uncontended = 1;
    for (int index = 0; index < 12; index++) begin
      if (index % 2 == 0)
        send_read(window_line(pick_page(index % 4, 110 + index), index));
      else
        send_write(window_line(pick_page(index % 4, 110 + index), index));
      cycles(11);
    end
    host_uncontended = 0;
    cycles(60);
    foreach (late[index])
      if (ownership_of(late[index]) != 0)
        fail($sformatf("device request for page %h admitted while every flip entry is busy", late[index]));

    // reads fill the queue behind the held flips, and pages that need a flip entry wait
    for (int index = 0; index < 40; index++)
      send_read(window_line(held[index % held.size()], index % 64));
    foreach (waiting[index])
      for (int line = 0; line < 3; line++)
        send_read(window_line(waiting[index], line));
    cycles(200);
    if (req_queue.size() == 0)
      fail("the Req channel kept taking reads with the conflict queue full");

    // writes to host-bias pages still flow on the RwD reserve
    for (int index = 0; index < 8; index++)
      host_set.push_back(pick_page(index % 4, 100 + index));
    writes_before = writes_done;
    foreach (host_set[index])
      for (int line = 0; line < 5; line++)
        send_write(window_line(host_set[index], line), line % 2 == 1);
    waited = 0;
    while (writes_done < writes_before + 40 && waited < 1500) begin
      cycles(1);
      waited++;
    end
    if (writes_done < writes_before + 40)
      fail($sformatf("only %0d of 40 writes completed while the queue was full", writes_done - writes_before));
    foreach (held[index])
      if (grants_of(held[index]) != 0)
        fail($sformatf("page %h granted while its GOs are held", held[index]));

    go_hold_page.delete();
    wait_idle(8000, "full table and queue");
    cycles(20);
    check_status(0, 0, "STATUS after the flips retired");
    check_flip_counters();

    // one flip entry left: requests right behind the one that takes it find no candidate
    own_pages(waiting);
    held.delete();
    for (int index = 0; index < flip_entries - 1; index++) begin
      held.push_back(pick_page(index % 4, 130 + index));
      go_hold_page[held[index]] = 1;
      ask_page(held[index]);
    end
    foreach (held[index])
      wait_ownership_requests(held[index], 1);
    go_delay_min = 3;
    go_delay_max = 3;
    recall_delay_min = 8;
    recall_delay_max = 8;
    for (int offset = -1; offset <= 2; offset++) begin
      page = waiting[0];
      start = cycle + 10;
      send_read(window_line(page, 4), start);
      device_start_cycle = start + longint'(offset);
      ask_page(pick_page(1, 150 + offset));
      wait_host_idle(3000, "read taking the last free entry");
      wait_granted(pick_page(1, 150 + offset), 1);
      device_start_cycle = 0;
      ask_page(page);
      wait_owned(page);
    end

    // two reads of a device-bias page in consecutive cycles while the last entry frees
    for (int offset = 0; offset < 12; offset++) begin
      page = pick_page(2, 160 + offset);
      ask_page(page);
      wait_ownership_requests(page, 64);
      start = last_ownership_cycle[page];
      send_read(window_line(waiting[1], offset), start + longint'(offset));
      send_read(window_line(waiting[1], offset + 20), start + longint'(offset) + 1);
      wait_granted(page, 1);
      wait_recall(waiting[1], recalls_of(waiting[1]) + 1);
      wait_host_idle(3000, "waiting page and a freeing entry");
      ask_page(waiting[1]);
      wait_owned(waiting[1]);
    end

    // the same with writes two cycles apart, behind 15 reads queued under the held flips
    for (int index = 0; index < 15; index++)
      send_read(window_line(held[index % held.size()], 20 + index));
    cycles(60);
    for (int offset = 6; offset < 22; offset++) begin
      page = pick_page(3, 170 + offset);
      ask_page(page);
      wait_ownership_requests(page, 64);
      start = last_ownership_cycle[page];
      send_write(window_line(waiting[1], offset), 0, start + longint'(offset));
      send_write(window_line(waiting[1], offset + 20), 1, start + longint'(offset) + 2);
      wait_granted(page, 1);
      wait_recall(waiting[1], recalls_of(waiting[1]) + 1);
      waited = 0;
      while ((open_requests_to_page(window_page(waiting[1])) != 0 || recall_page_of.num() != 0) && waited < 3000) begin
        cycles(1);
        waited++;
      end
      if (waited >= 3000)
        fail("writes of a waiting page did not complete behind a full queue");
      ask_page(waiting[1]);
      wait_owned(waiting[1]);
    end
    go_hold_page.delete();
    wait_idle(8000, "one free entry");
    check_flip_counters();
    finish_test();
  endtask

  // Device requests for flipping pages under load, and cancels
  task automatic test_devflip();
    page_t host_set [$];
    page_t page;
    page_t other;
    page_t held [$];
    go_item_t item;
    int held_go;
    int start_count;
    longint start_cycle;
    real rate;
    int cancels;

    bring_up(23'h000555);
    clear_counters();

    // O4: the accelerator asks again for a page whose recall is waiting, under full host load
    for (int index = 0; index < 16; index++)
      host_set.push_back(pick_page(index % 4, 120 + index));
    page = pick_page(2, 140);
    ask_page(page);
    wait_owned(page);
    set_host_pages(host_set, 2);
    recall_delay_min = 300;
    recall_delay_max = 300;
    host_random = 1;
    cycles(50);
    for (int index = 0; index < 12; index++)
      send_read(window_line(page, index));
    wait_recall(page, 1);
    ask_page(page);
    cycles(20);
    start_count = req_sent + rwd_sent;
    start_cycle = cycle;
    cycles(250);
    rate = real'(req_sent + rwd_sent - start_count) / real'(cycle - start_cycle);
    note($sformatf("host rate %0.3f requests a cycle with a device request retrying", rate));
    if (rate < 0.75)
      fail($sformatf("host traffic fell to %0.3f requests a cycle behind a retried device request", rate));
    host_random = 0;
    recall_delay_min = 4;
    recall_delay_max = 20;
    wait_owned(page, 3000);
    wait_idle(3000, "retried device request");

    // R1: write-backs ahead of their GO mark the flip, which cancels once and re-arms
    cancels = 0;
    go_delay_min = 25;
    go_delay_max = 35;
    for (int index = 0; index < 3; index++) begin
      page = pick_page(index, 150 + index);
      host_dirty[page] = 64'h1 << (7 * index + 3);
      ask_page(page);
      wait_owned(page, 4000);
      if (rearms_of(page) == 0)
        fail($sformatf("page %h with a marked write-back was granted without a retry", page));
      cancels += rearms_of(page);
    end
    reg_expect(REG_CANCEL_COUNT, 32'(cancels), "CANCEL_COUNT after marked write-backs");

    // R2: a request queued behind a to-device flip turns the grant into a recall
    go_delay_min = 2;
    go_delay_max = 4;
    page = pick_page(3, 160);
    ask_page(page);
    wait_ownership_requests(page, 32);
    for (int line = 0; line < 6; line++)
      send_read(window_line(page, line));
    wait_recall(page, 1);
    if (grants_of(page) != 1)
      fail("recall of a page before its grant");
    if (rearms_of(page) != 0)
      fail("a flip with only reads queued under it was cancelled");
    wait_idle(2000, "grant turned into recall");

    // R4: dirty lines and reads of a page being claimed fill the queue, which cancels the flip early
    go_delay_min = 25;
    go_delay_max = 35;
    page = pick_page(0, 170);
    host_dirty[page] = 64'h0000_0000_3FFF_FFFF;
    ask_page(page);
    wait_ownership_requests(page, 1);
    for (int index = 0; index < 24; index++)
      send_read(window_line(page, 40 + index));
    wait_granted(page, 1, 6000);
    cancels += rearms_of(page);
    if (rearms_of(page) == 0)
      fail("a full queue with marked writes did not cancel the flip");
    else if (first_attempt_lines[page] >= 64)
      fail("the flip claimed all 64 lines before it was cancelled for a full queue");
    wait_idle(3000, "early cancel");

    // a host that holds each GO until its write-back completes is freed only by the early cancel
    go_waits_for_write = 1;
    go_delay_min = 2;
    go_delay_max = 6;
    page = pick_page(1, 175);
    host_dirty[page] = 64'h0000_0000_3FFF_FFFF;
    ask_page(page);
    wait_ownership_requests(page, 1);
    // while a GO waits for its write-back, other reads and writes of the page use up both credit pools,
    // so the queue can reach the reserve
    start_cycle = cycle;
    for (int index = 0; (host_dirty[page] != 0 || writeback_open.num() != 0) && cycle - start_cycle < 6000; index++) begin
      if (writeback_open.num() != 0 && req_queue.size() < 4)
        send_read(window_line(page, 40 + index % 24));
      if (writeback_open.num() != 0 && rwd_queue.size() < 4)
        send_write(window_line(page, 30 + index % 10));
      cycles(2);
    end
    if (host_dirty[page] != 0 || writeback_open.num() != 0)
      fail($sformatf("write-backs of page %h held for their own completion never got through", page));
    wait_granted(page, 1, 4000);
    cancels += rearms_of(page);
    if (rearms_of(page) == 0)
      fail("a host waiting for its write-backs was not released by an early cancel");
    go_waits_for_write = 0;
    wait_idle(3000, "host waiting for its write-backs");

    // R4 with the Req channel idle: 20 dirty lines and nothing else; each GO waits only for its write-back's
    // RwD credit
    go_delay_min = 2;
    go_delay_max = 6;
    page = pick_page(2, 180);
    host_dirty[page] = 64'h0000_0000_000F_FFFF;
    ask_page(page);
    wait_granted(page, 1, 4000);
    cancels += rearms_of(page);
    if (rearms_of(page) == 0)
      fail("a page with 20 dirty lines and an idle Req channel was granted without a cancel");
    wait_idle(3000, "R4 with an idle Req channel");

    // R1 with an unmarked write deep in the queue at commit. The GO of its line has already gone out, and
    // 20 writes to a page whose recall is held sit ahead of it while reads use up the Req credits.
    go_delay_min = 2;
    go_delay_max = 4;
    other = pick_page(3, 190);
    ask_page(other);
    wait_owned(other);
    recall_hold = 1;
    send_write(window_line(other, 0));
    wait_recall(other, 1);
    page = pick_page(0, 191);
    go_hold_page[page] = 1;
    ask_page(page);
    wait_ownership_requests(page, 64);
    held_go = take_held_go(page, 9);
    if (held_go < 0)
      fail("bench: no held GO for line 9");
    else begin
      item = go_queue[held_go];
      go_queue.delete(held_go);
      item.due = cycle;
      stray_go_queue.push_back(item);
    end
    cycles(20);
    // the reads go outside the window, where they hold no queue entry in S2
    host_pages.delete();
    for (int index = 0; index < 8; index++)
      host_pages.push_back({window_base ^ 23'h1, pick_page(index % 4, 200 + index)});
    host_req_rate = 100;
    host_rwd_rate = 0;
    host_random = 1;
    for (int line = 1; line < 20; line++)
      send_write(window_line(other, line));
    cycles(300);
    send_write(window_line(page, 9));
    cycles(100);
    host_random = 0;
    go_hold_page.delete();
    wait_granted(page, 1, 4000);
    if (rearms_of(page) != 1)
      fail($sformatf("flip with an unmarked write queued at its commit was re-armed %0d times, expected once",
                     rearms_of(page)));
    cancels += rearms_of(page);
    recall_hold = 0;
    wait_idle(3000, "unmarked write at commit");

    // R4 with a single marked write among writes to a page whose recall is held, and the same reads. Once
    // the queue is down to the reserve the flip cancels at once, so that write completes while its GOs are held.
    other = pick_page(3, 192);
    ask_page(other);
    wait_owned(other);
    recall_hold = 1;
    send_write(window_line(other, 0));
    wait_recall(other, 1);
    held.delete();
    for (int index = 0; index < 4; index++) begin
      held.push_back(pick_page(index % 4, 194 + index));
      go_hold_page[held[index]] = 1;
      ask_page(held[index]);
    end
    foreach (held[index])
      wait_ownership_requests(held[index], 1);
    page = pick_page(1, 199);
    go_hold_page[page] = 1;
    ask_page(page);
    wait_ownership_requests(page, 64);
    host_random = 1;
    for (int line = 1; line < 10; line++)
      send_write(window_line(other, line));
    send_write(window_line(page, 30));
    for (int line = 10; line < 30; line++)
      send_write(window_line(other, line));
    cycles(400);
    host_random = 0;
    if (open_requests_to_page(window_page(page)) != 0)
      fail("a marked write with the queue at its reserve did not cancel its flip at once");
    go_hold_page.delete();
    recall_hold = 0;
    wait_granted(page, 1, 4000);
    if (rearms_of(page) != 1)
      fail($sformatf("flip cancelled early for its queue was re-armed %0d times, expected once", rearms_of(page)));
    cancels += rearms_of(page);
    wait_idle(4000, "early cancel deep in the queue");
    reg_expect(REG_CANCEL_COUNT, 32'(cancels), "CANCEL_COUNT at the end");
    reg_expect(REG_CANCEL_COUNT, 32'(cancels), "CANCEL_COUNT after the early cancel");
    check_flip_counters();
    finish_test();
  endtask

  // O2: MARKED_COUNT at the allocation edge and the GO edge
  function automatic int take_held_go(page_t page, int line);
    foreach (go_queue[index])
      if (go_queue[index].page == page && int'(go_queue[index].cqid[5:0]) == line)
        return index;
    return -1;
  endfunction

  task automatic test_marked();
    page_t page;
    go_item_t item;
    longint start;
    int expected;
    int index;
    int line;
    int offset;

    bring_up(23'h000101);
    clear_counters();
    expected = 0;
    go_delay_min = 2;
    go_delay_max = 4;

    // host read on its port k cycles after the device request on its port
    for (offset = -2; offset <= 3; offset++) begin
      page = pick_page((offset + 2) % 4, 100 + offset);
      start = cycle + 12;
      device_start_cycle = start;
      ask_page(page);
      send_read(window_line(page, 20 + offset), start + longint'(offset));
      cycles(14);
      if (device_taken_cycle != start)
        fail($sformatf("bench: device request taken in cycle %0d, planned %0d", device_taken_cycle, start));
      wait_idle(1500, "allocation-edge trial");
      if (offset >= 1)
        expected++;
      reg_expect(REG_MARKED_COUNT, 32'(expected), $sformatf("MARKED_COUNT, read %0d cycles after the device request", offset));
    end
    device_start_cycle = 0;

    // host read on its port k cycles after the GO for its line
    page = pick_page(3, 120);
    go_hold_page[page] = 1;
    ask_page(page);
    wait_ownership_requests(page, 64);
    cycles(10);
    // the last two trials are writes, which then cancel the flip at its commit
    for (int trial = 0; trial < 10; trial++) begin
      offset = trial < 8 ? trial % 4 - 2 : trial - 9;
      line = 8 + 5 * trial;
      index = take_held_go(page, line);
      if (index < 0) begin
        fail($sformatf("bench: no held GO for line %0d", line));
        continue;
      end
      item = go_queue[index];
      go_queue.delete(index);
      start = cycle + 10;
      item.due = start;
      stray_go_queue.push_back(item);
      if (trial < 8)
        send_read(window_line(page, line), start + longint'(offset));
      else
        send_write(window_line(page, line), 0, start + longint'(offset));
      cycles(30);
      if (offset < 0)
        expected++;
      reg_expect(REG_MARKED_COUNT, 32'(expected), $sformatf("MARKED_COUNT, %s %0d cycles after the GO of its line",
                                                           trial < 8 ? "read" : "write", offset));
    end
    go_hold_page.delete();
    wait_idle(3000, "GO-edge trials");
    if (rearms_of(page) != 1)
      fail($sformatf("flip with two writes queued at its commit was re-armed %0d times, expected once", rearms_of(page)));
    reg_expect(REG_MARKED_COUNT, 32'(expected), "MARKED_COUNT at the end");
    check_flip_counters();
    finish_test();
  endtask

  // L3: core_rst_n alone in mid-traffic
  task automatic test_core_reset();
    page_t host_set [$];
    page_t owned_set [$];
    logic [31:0] data;
    bit completed;
    logic [11:0] stale_cqid;

    bring_up(23'h0000E1);
    for (int index = 0; index < 12; index++)
      host_set.push_back(pick_page(index % 4, 180 + index));
    owned_set = '{pick_page(0, 200), pick_page(1, 201)};
    own_pages(owned_set);
    set_host_pages(host_set, 2);
    foreach (owned_set[index])
      host_pages.push_back(window_page(owned_set[index]));
    device_pages = '{pick_page(2, 210), pick_page(3, 211), pick_page(0, 212)};
    host_random = 1;
    host_req_rate = 70;
    host_rwd_rate = 50;
    device_random = 1;
    device_rate_per_mille = 20;
    dirty_percent = 5;
    reg_write(REG_SCRATCH, 32'hCAFE0001);
    cycles(400);
    stale_cqid = 12'h045;

    // R5: reset with a register write in flight, and an accelerator slow to give its pages up
    clean_delay = 400;
    reset_junk = 1;
    register_start(1'b1, REG_SCRATCH, 32'h12345678);
    cycles(2);
    core_reset_pulse(40);
    register_finish(data, completed);
    if (!completed)
      fail("register access in flight across core reset did not complete");
    stop_traffic();
    dirty_percent = 0;
    reg_read(REG_SCRATCH, data);
    if (data !== 32'h0 && data !== 32'h12345678)
      fail($sformatf("SCRATCH reads %h after a write across core reset", data));
    scratch = data;
    reg_check_model(REG_WINDOW_BASE);
    reg_read(REG_STATUS, data);
    if (data[2:1] != 2'b00 || data[12:3] != '0)
      fail($sformatf("STATUS reads %h while the accelerator is not yet clean", data));

    // the first access goes in as soon as the channels open
    host_set.delete();
    for (int index = 0; index < 8; index++)
      host_set.push_back(pick_page(index % 4, 220 + index));
    set_host_pages(host_set);
    send_read(window_line(host_set[0], 1));
    send_write(window_line(host_set[1], 2));
    ask_page(pick_page(2, 230));
    wait_open(3000);
    if (first_credit_cycle - core_release_cycle < longint'(clean_delay))
      fail("host channels opened before the accelerator reported clean");
    wait_idle(2000, "first access after core reset");
    check_status(0, 0, "STATUS after the channels opened");
    reg_expect(REG_UNMATCHED_COUNT, 32'h0, "UNMATCHED_COUNT after core reset");

    // a GO left over from before the reset is dropped and counted
    begin
      go_item_t stale;
      stale.opcode = OPCODE_GO;
      stale.cqid = stale_cqid;
      stale.due = 0;
      stale.page = '0;
      stale.writeback = 0;
      stray_go_queue.push_back(stale);
    end
    cycles(20);
    reg_expect(REG_UNMATCHED_COUNT, 32'(unmatched_expected), "UNMATCHED_COUNT after a stale GO");

    clean_delay = 10;
    device_pages = '{pick_page(2, 240), pick_page(3, 241)};
    host_random = 1;
    device_random = 1;
    cycles(800);
    stop_traffic();
    wait_idle(4000, "traffic after core reset");
    check_flip_counters();
    finish_test();
  endtask

  // L5: cfg_rst_n in each cycle of a register transfer
  task automatic test_cfg_reset();
    page_t host_set [$];
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    bit completed;

    bring_up(23'h00033C);
    for (int index = 0; index < 8; index++)
      host_set.push_back(pick_page(index % 4, 20 + index));
    set_host_pages(host_set);
    host_random = 1;
    host_req_rate = 30;
    host_rwd_rate = 30;
    reg_write(REG_SCRATCH, 32'h0BAD_F00D);

    for (int offset = 0; offset < 12; offset++) begin
      old_value = scratch;
      value = {$urandom};
      register_start(1'b1, REG_SCRATCH, value);
      while (!reg_req)
        @(posedge cfg_clk);
      repeat (offset) @(posedge cfg_clk);
      cfg_reset_pulse(4);
      register_finish(data, completed);
      reg_read(REG_SCRATCH, data);
      if (data !== old_value && data !== value)
        fail($sformatf("SCRATCH reads %h after cfg reset at transfer cycle %0d, expected %h or %h",
                       data, offset, old_value, value));
      scratch = data;
      reg_check_model(REG_WINDOW_BASE);
      reg_check_model(REG_ID);
    end

    for (int offset = 0; offset < 12; offset++) begin
      register_start(1'b0, REG_ID, '0);
      while (!reg_req)
        @(posedge cfg_clk);
      repeat (offset) @(posedge cfg_clk);
      cfg_reset_pulse(4);
      register_finish(data, completed);
      if (completed && data !== ID_VALUE)
        fail($sformatf("ID read completed with %h across cfg reset", data));
      reg_check_model(REG_SCRATCH);
    end
    stop_traffic();
    finish_test();
    cfg_reset_slow_core();
  endtask

  // cfg_rst_n at its minimum length with core_clk at 9 ns, where four core_clk cycles (36 ns) set that length.
  // A write that the core starts just as the request level falls holds its acknowledge until the fifth core_clk
  // edge after the fall, so at some phases of the two clocks it is still high on the second cfg_clk edge after
  // the release. The read of ID right after each release must get its own answer, not that acknowledge.
  realtime core_edge_time = 0;

  always @(posedge core_clk)
    core_edge_time = $realtime;

  function automatic real core_phase(realtime when);
    real since;
    since = when - core_edge_time;
    return since - core_period_ns * $floor(since / core_period_ns);
  endfunction

  task automatic cfg_reset_slow_core();
    real nominal_period_ns;
    real minimum_ns;
    real phase;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    bit completed;
    int trials;
    int waited;

    nominal_period_ns = core_period_ns;
    core_period_ns = 9.0;
    minimum_ns = 4.0 * core_period_ns > 20.0 ? 4.0 * core_period_ns : 20.0;
    default_knobs();
    clear_statistics();
    bring_up(23'h00044C);
    reg_write(REG_SCRATCH, 32'h600D_CAFE);

    // The write is taken on the second cfg_clk edge after register_start. Each trial waits for the edge that
    // follows the last core_clk edge by the wanted phase, which moves by 1 ns every cfg_clk cycle.
    trials = 0;
    for (int phase_step = 0; phase_step < 9; phase_step++) begin
      for (int delay_step = 0; delay_step < 10; delay_step++) begin
        waited = 0;
        do begin
          @(posedge cfg_clk);
          phase = core_phase($realtime + 20ns);
          waited++;
        end while ((phase < real'(phase_step) || phase >= real'(phase_step) + 1.0) && waited < 20);
        if (waited >= 20) begin
          fail($sformatf("bench: no cfg_clk edge %0d ns after a core_clk edge", phase_step));
          break;
        end
        old_value = scratch;
        value = {$urandom};
        register_start(1'b1, REG_SCRATCH, value);
        while (!reg_req)
          @(posedge cfg_clk);
        #((real'(delay_step) + 0.5) * 1ns);
        cfg_rst_n = 1'b0;
        #(minimum_ns * 1ns);
        cfg_rst_n = 1'b1;
        register_finish(data, completed);
        reg_read(REG_ID, data);
        if (data !== ID_VALUE)
          fail($sformatf("first read after a %0.1f ns cfg reset, %0.1f ns into a write, returned %h, expected ID %h",
                         minimum_ns, real'(delay_step) + 0.5, data, ID_VALUE));
        reg_read(REG_SCRATCH, data);
        if (data !== old_value && data !== value)
          fail($sformatf("SCRATCH reads %h after a cfg reset %0.1f ns into its write, expected %h or %h", data,
                         real'(delay_step) + 0.5, old_value, value));
        scratch = data;
        trials++;
      end
    end
    note($sformatf("%0d cfg resets of %0.1f ns with core_clk at %0.1f ns", trials, minimum_ns, core_period_ns));
    finish_test();
    core_period_ns = nominal_period_ns;
  endtask

  // Both resets at their minimum length, alone, together and across register transfers
  int core_minimum = 0;
  int cfg_minimum = 0;

  task automatic random_state(int length);
    host_random = 1;
    device_random = 1;
    host_req_rate = random_between(30, 100);
    host_rwd_rate = random_between(30, 100);
    device_rate_per_mille = 15;
    cycles(length);
  endtask

  task automatic after_core_reset(logic [22:0] window);
    page_t page;
    stop_traffic();
    page = pick_page(3, 99);
    ask_page(page);
    send_read({window_base, page, 6'd1});
    send_write({window_base, page, 6'd2});
    wait_open(3000);
    cycles(20);
    if (req_credits != M2S_CREDITS || rwd_credits != M2S_CREDITS)
      fail($sformatf("after core reset the host holds %0d Req and %0d RwD credits", req_credits, rwd_credits));
    reg_expect(REG_SCRATCH, 32'h0, "SCRATCH after core reset");
    reg_expect(REG_UNMATCHED_COUNT, 32'h0, "UNMATCHED_COUNT after core reset");
    wait_idle(2000, "first accesses after core reset");
    check_idle_credits("after core reset");
    check_flip_counters();
    reg_write(REG_WINDOW_BASE, {9'd0, window});
  endtask

  task automatic test_reset_min();
    page_t host_set [$];
    ack_item_t stray_ack;
    logic [31:0] data;
    bit completed;
    logic [22:0] window;

    core_minimum = 2;
    while (real'(core_minimum) * core_period_ns < 2.0 * core_period_ns + 20.0)
      core_minimum++;
    cfg_minimum = 2;
    while (real'(cfg_minimum) * 10.0 < 4.0 * core_period_ns)
      cfg_minimum++;
    window = 23'h000777;
    bring_up(window);
    for (int index = 0; index < 8; index++)
      host_set.push_back(pick_page(index % 4, 70 + index));
    set_host_pages(host_set);
    device_pages = '{pick_page(0, 80), pick_page(1, 81), pick_page(2, 82)};
    clean_delay = 5;
    reset_junk = 1;

    // core alone
    random_state(random_between(200, 400));
    core_reset_pulse(core_minimum, 0.1 * random_between(1, 9));
    after_core_reset(window);
    set_host_pages(host_set);

    // cfg alone
    random_state(random_between(100, 200));
    reg_write(REG_SCRATCH, 32'h5555AAAA);
    cfg_reset_pulse(cfg_minimum);
    reg_expect(REG_SCRATCH, 32'h5555AAAA, "SCRATCH after cfg reset alone");
    reg_check_model(REG_WINDOW_BASE);

    // both together
    random_state(random_between(100, 300));
    fork
      core_reset_pulse(core_minimum, 0.5);
      cfg_reset_pulse(cfg_minimum, 1.0);
    join
    after_core_reset(window);
    set_host_pages(host_set);

    // core reset among stray recall acknowledges
    random_state(random_between(100, 200));
    for (int id = 31; id > 23; id--) begin
      stray_ack.id = 5'(id);
      stray_ack.page = '0;
      stray_ack.due = 0;
      stray_ack_queue.push_back(stray_ack);
    end
    cycles(4);
    // The burst must outlast the reset edge, so that a dropped acknowledge is still in the pipeline as the core
    // enters reset.
    if (stray_ack_queue.size() == 0)
      fail("stray recall acknowledges ended before the core reset");
    core_reset_pulse(core_minimum, 0.5);
    reg_expect(REG_UNMATCHED_COUNT, 32'h0, "UNMATCHED_COUNT after a core reset among stray acknowledges");
    after_core_reset(window);
    set_host_pages(host_set);

    // core reset in each cycle of a register transfer
    for (int offset = 0; offset < 10; offset++) begin
      register_start(1'b1, REG_SCRATCH, 32'hA0A0_0000 | offset);
      while (!reg_req)
        @(posedge cfg_clk);
      repeat (offset) @(posedge cfg_clk);
      core_reset_pulse(core_minimum, 0.5);
      register_finish(data, completed);
      if (!completed)
        fail($sformatf("register write did not complete across core reset at transfer cycle %0d", offset));
      reg_read(REG_SCRATCH, data);
      if (data !== 32'h0 && data !== (32'hA0A0_0000 | offset))
        fail($sformatf("SCRATCH reads %h after core reset at transfer cycle %0d", data, offset));
      reg_check_model(REG_ID);
    end
    after_core_reset(window);
    set_host_pages(host_set);

    // both resets in each cycle of a register transfer
    for (int offset = 0; offset < 10; offset++) begin
      register_start(1'b1, REG_SCRATCH, 32'h0B0B_0000 | offset);
      while (!reg_req)
        @(posedge cfg_clk);
      repeat (offset) @(posedge cfg_clk);
      fork
        core_reset_pulse(core_minimum, 0.5);
        cfg_reset_pulse(cfg_minimum, 2.0);
      join
      register_finish(data, completed);
      reg_read(REG_SCRATCH, data);
      if (data !== 32'h0 && data !== (32'h0B0B_0000 | offset))
        fail($sformatf("SCRATCH reads %h after both resets at transfer cycle %0d", data, offset));
      reg_check_model(REG_ID);
    end
    after_core_reset(window);
    set_host_pages(host_set);

    random_state(500);
    stop_traffic();
    wait_idle(4000, "traffic after the resets");
    check_flip_counters();
    finish_test();
  endtask

  // R3: host writes still in a slow device memory when a flip's bitmap empties
  task automatic test_writes_inflight();
    page_t busy_pages [$];
    page_t page;

    // the fabric's credits are given after reset, so the slow mode is set up first
    write_latency_min = 150;
    write_latency_max = 260;
    read_latency_min = 60;
    read_latency_max = 120;
    fabric_wreq_credits = 6;
    fabric_rreq_credits = 2;
    fabric_credit_on_response = 1;
    bring_up(23'h000246);
    clear_counters();
    go_delay_min = 1;
    go_delay_max = 2;

    // a burst of reads against two read-request credits
    for (int index = 0; index < 12; index++)
      send_read(window_line(pick_page(index % 4, 200 + index), index));
    wait_idle(4000, "reads on two credits");

    for (int round = 0; round < 8; round++) begin
      page = pick_page(round % 4, 10 + round);
      for (int line = 0; line < 3; line++)
        send_write(window_line(page, 10 * line + round), line == 1);
      send_read(window_line(page, 50));
      cycles(round % 4);
      ask_page(page);
      if (round % 2 == 1) begin
        cycles(3);
        send_write(window_line(page, 60), 1);
      end
      wait_granted(page, 1, 3000);
    end

    dirty_percent = 4;
    go_delay_min = 6;
    go_delay_max = 20;
    for (int round = 0; round < 4; round++) begin
      page = pick_page(round, 30 + round);
      send_write(window_line(page, 1));
      ask_page(page);
    end
    wait_idle(6000, "flips behind slow writes");

    // write-backs whose GO goes out in the same cycle or the next, behind a busy RwD channel
    dirty_percent = 8;
    go_delay_min = 0;
    go_delay_max = 1;
    busy_pages = '{pick_page(0, 60), pick_page(1, 61), pick_page(2, 62), pick_page(3, 63)};
    set_host_pages(busy_pages);
    host_req_rate = 0;
    host_rwd_rate = 100;
    host_random = 1;
    for (int round = 0; round < 6; round++) begin
      page = pick_page(round % 4, 40 + round);
      ask_page(page);
      wait_granted(page, 1, 4000);
    end
    host_random = 0;
    wait_idle(6000, "write-backs racing their GO");
    dirty_percent = 0;
    check_flip_counters();
    finish_test();
  endtask

  // R6: steady host traffic to a draining page while the accelerator waits for it
  task automatic test_drain();
    page_t page;
    page_t other;
    page_t pages [$];
    line_address_t probe;
    int probe_offset;
    int probe_tag;
    int waited;
    longint probe_sent;
    longint probe_issued;
    longint first_release;
    longint last_ack;
    longint claim;
    longint start_cycle;
    int grants_before;
    int done_before;
    int seen;
    int starved;
    int longest_starved;
    real rate;

    bring_up(23'h000999);
    page = pick_page(1, 77);
    recall_delay_min = 10;
    recall_delay_max = 20;
    go_delay_min = 2;
    go_delay_max = 6;
    ask_page(page);
    wait_owned(page);
    pages = '{page};
    set_host_pages(pages);

    // full-rate host traffic to the page, and an accelerator that asks for it again whenever it has lost it
    // the third phase starves device-memory reads, so queued reads leave slowly behind a stream of writes
    for (int phase = 0; phase < 3; phase++) begin
      host_req_rate = phase == 2 ? 50 : 100;
      host_rwd_rate = phase == 0 ? 0 : 100;
      rreq_credit_interval = phase == 2 ? 12 : 1;
      host_random = 1;
      grants_before = grants_of(page);
      done_before = reads_done + writes_done;
      start_cycle = cycle;
      seen = ownership_of(page);
      starved = 0;
      longest_starved = 0;
      while (cycle - start_cycle < 2500) begin
        if (!page_owned(page) && device_may_ask(page))
          ask_page(page);
        if (device_pending.exists(page) && device_pending[page] > 0 && !page_owned(page) &&
            ownership_of(page) == seen)
          starved++;
        else
          starved = 0;
        if (starved > longest_starved)
          longest_starved = starved;
        seen = ownership_of(page);
        cycles(1);
      end
      host_random = 0;
      rate = real'(reads_done + writes_done - done_before) / real'(cycle - start_cycle);
      note($sformatf("stream %0d: %0.3f host requests a cycle, %0d grants, device request idle for at most %0d cycles",
                     phase, rate, grants_of(page) - grants_before, longest_starved));
      if (longest_starved > (phase == 2 ? 700 : 250))
        fail($sformatf("device request for a draining page made no progress for %0d cycles", longest_starved));
      if (rate < 0.05)
        fail($sformatf("host traffic to a draining page fell to %0.3f requests a cycle", rate));
      if (phase == 0 && grants_of(page) - grants_before < 3)
        fail($sformatf("device request for a page under steady reads was granted only %0d times",
                       grants_of(page) - grants_before));
      rreq_credit_interval = 1;
      wait_idle(4000, "drain");
    end

    // R6 at its cycle, on the page's DRAIN after each recall under steady reads. The first release of the queue
    // is picked no earlier than the first DRAIN cycle, empties S1, takes S3 and is on the port at least 4 cycles
    // after the entry entered DRAIN. A write to another page on its port 61 cycles after that release is therefore
    // admitted after more than 64 cycles of DRAIN and must wait until the entry frees, which the accelerator's
    // next claim of the page follows within a few cycles. One on its port 40 cycles after the release must pass.
    // After the free the held write reaches device memory at least four cycles later and the claim comes at most
    // about thirteen cycles later (eight behind ready host requests, then S1, S2 and the D2H register), so a held
    // write is never more than 12 cycles ahead of the claim.
    other = pick_page(3, 79);
    watched_page = page;
    watched_memory_cycles.delete();
    watch_memory = 1;
    recall_delay_min = 20;
    recall_delay_max = 20;
    host_req_rate = 100;
    host_rwd_rate = 0;
    host_random = 1;
    last_ack = ack_cycle_of(page);
    for (int round = 0; round < 8; round++) begin
      probe_offset = round % 2 == 0 ? 61 : 40;
      waited = 0;
      while ((ack_cycle_of(page) == last_ack || first_memory_after(ack_cycle_of(page)) < 0) && waited < 1500) begin
        drain_step(page);
        waited++;
      end
      if (waited >= 1500) begin
        fail("no recall acknowledge and release of the draining page within 1500 cycles");
        break;
      end
      last_ack = ack_cycle_of(page);
      first_release = first_memory_after(last_ack);
      probe = window_line(other, round);
      send_write(probe, 0, first_release + longint'(probe_offset));
      probe_tag = -1;
      probe_sent = -1;
      probe_issued = -1;
      waited = 0;
      while ((probe_issued < 0 || claim_after(page, last_ack) < 0) && waited < 1500) begin
        drain_step(page);
        waited++;
        if (probe_tag < 0)
          probe_tag = open_tag_of(probe, 1);
        if (probe_tag >= 0 && probe_sent < 0)
          probe_sent = arrival_of(probe_tag);
        if (probe_tag >= 0 && probe_issued < 0)
          probe_issued = issue_cycle_of(probe_tag);
      end
      claim = claim_after(page, last_ack);
      note($sformatf("drain round %0d: release %0d cycles after the acknowledge, write sent %0d cycles after the release reached device memory %0d cycles later, claim %0d cycles after that",
                     round, first_release - last_ack, probe_sent - first_release, probe_issued - probe_sent,
                     claim - probe_issued));
      if (probe_issued < 0)
        fail($sformatf("drain round %0d: write to another page did not reach device memory within 1500 cycles", round));
      else if (probe_sent - first_release != longint'(probe_offset))
        fail($sformatf("bench: drain round %0d write sent %0d cycles after the release, planned %0d", round,
                       probe_sent - first_release, probe_offset));
      else if (probe_offset == 61 && (claim < 0 || probe_issued < claim - 12))
        fail($sformatf("write to another page reached device memory in cycle %0d, and the draining page %s: the host was not held after 64 cycles of DRAIN",
                       probe_issued, claim < 0 ? "was not claimed again" : $sformatf("was claimed again in cycle %0d", claim)));
      else if (claim < 0)
        fail($sformatf("drain round %0d: the page was not claimed again within 1500 cycles", round));
      else if (probe_offset == 40 && probe_issued - probe_sent > 12)
        fail($sformatf("write to another page sent 40 cycles into a drain took %0d cycles to device memory", probe_issued - probe_sent));
    end
    host_random = 0;
    watch_memory = 0;
    wait_idle(4000, "drain bound");
    check_flip_counters();
    finish_test();
  endtask

  task automatic drain_step(page_t page);
    if (!page_owned(page) && device_may_ask(page))
      ask_page(page);
    cycles(1);
  endtask

  function automatic longint ack_cycle_of(page_t page);
    if (!last_ack_cycle.exists(page))
      return -1;
    return last_ack_cycle[page];
  endfunction

  function automatic longint first_memory_after(longint since);
    foreach (watched_memory_cycles[index])
      if (watched_memory_cycles[index] > since)
        return watched_memory_cycles[index];
    return -1;
  endfunction

  function automatic longint claim_after(page_t page, longint since);
    if (!line_zero_cycles.exists(page))
      return -1;
    foreach (line_zero_cycles[page][index])
      if (line_zero_cycles[page][index] > since)
        return line_zero_cycles[page][index];
    return -1;
  endfunction

  // Register map, unmatched responses and the window
  task automatic test_regs();
    page_t page;
    page_t host_set [$];
    page_t held [$];
    reply_t stray;
    ack_item_t stray_ack;
    go_item_t stray_go;

    bring_up(23'h7FFFFF);
    reg_check_model(REG_ID);
    reg_expect(8'h01, ID_VALUE, "ID through an unaligned address");
    reg_check_model(REG_CONFIG);
    check_status(0, 0, "STATUS when idle");
    reg_expect(REG_MARKED_COUNT, 32'h0, "MARKED_COUNT");
    reg_expect(REG_UNMATCHED_COUNT, 32'h0, "UNMATCHED_COUNT");
    reg_expect(REG_FLIP_COUNT, 32'h0, "FLIP_COUNT");
    reg_expect(REG_CANCEL_COUNT, 32'h0, "CANCEL_COUNT");
    reg_expect(REG_SCRATCH, 32'h0, "SCRATCH");
    reg_write(REG_SCRATCH, 32'hFFFFFFFF);
    reg_check_model(REG_SCRATCH);
    reg_write(REG_SCRATCH, 32'h5A5AA5A5);
    reg_check_model(REG_SCRATCH);
    reg_write(8'h23, 32'h01234567);
    reg_check_model(REG_SCRATCH);
    reg_write(REG_ID, 32'h0);
    reg_check_model(REG_ID);
    reg_write(REG_CONFIG, 32'h0);
    reg_check_model(REG_CONFIG);
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    check_status(0, 0, "STATUS after a write of ones");
    for (int address = 'h24; address < 'h100; address += 'h14) begin
      reg_write(8'(address), 32'hFFFFFFFF);
      reg_expect(8'(address), 32'h0, "an unused offset");
    end
    reg_check_model(REG_SCRATCH);
    reg_check_model(REG_WINDOW_BASE);

    // traffic in the top window and outside it
    for (int index = 0; index < 8; index++)
      host_set.push_back(pick_page(index % 4, 140 + index));
    set_host_pages(host_set, 3);
    page = pick_page(0, 150);
    ask_page(page);
    wait_owned(page);
    host_pages.push_back({window_base ^ 23'h1, page});
    host_random = 1;
    host_req_rate = 50;
    host_rwd_rate = 50;
    cycles(300);
    host_random = 0;
    send_read(window_line(page, 9));
    wait_idle(2000, "window traffic");
    check_flip_counters();

    // flips in progress show in STATUS and the marked counter
    page = pick_page(2, 155);
    go_hold_page[page] = 1;
    ask_page(page);
    wait_ownership_requests(page, 64);
    check_status(0, 1, "STATUS with one flip active");
    send_read(window_line(page, 5));
    cycles(30);
    reg_expect(REG_MARKED_COUNT, 32'h1, "MARKED_COUNT after a read of a line still in the bitmap");

    // a GO with CQID bit 11 set names no flip entry, even when its other bits match an open line
    foreach (go_queue[index])
      if (go_queue[index].page == page && go_queue[index].cqid[5:0] == 6'd17) begin
        stray_go = go_queue[index];
        stray_go.cqid[11] = 1'b1;
        stray_go.due = 0;
        stray_go_queue.push_back(stray_go);
      end
    cycles(30);
    reg_expect(REG_UNMATCHED_COUNT, 32'(unmatched_expected), "UNMATCHED_COUNT after a GO with CQID bit 11 set");
    go_hold_page.delete();
    wait_idle(2000, "marked read");
    reg_expect(REG_UNMATCHED_COUNT, 32'(unmatched_expected), "UNMATCHED_COUNT after the real GOs");
    reg_write(REG_MARKED_COUNT, 32'h0);
    reg_expect(REG_MARKED_COUNT, 32'h0, "MARKED_COUNT after clearing");

    // responses that match nothing
    stray_go.opcode = 4'b0001;
    stray_go.cqid = 12'h7FF;
    stray_go.due = 0;
    stray_go.page = '0;
    stray_go.writeback = 0;
    stray_go_queue.push_back(stray_go);
    stray_go.opcode = OPCODE_GO;
    stray_go.cqid = 12'h3C1;
    stray_go_queue.push_back(stray_go);
    stray_ack.id = 5'd3;
    stray_ack.page = '0;
    stray_ack.due = 0;
    stray_ack_queue.push_back(stray_ack);
    stray.tag = 8'hC5;
    stray.due = 0;
    stray.data = random_line();
    stray.poison = 0;
    stray_write_replies.push_back(stray);
    stray_read_replies.push_back(stray);
    cycles(40);
    reg_expect(REG_UNMATCHED_COUNT, 32'(unmatched_expected), "UNMATCHED_COUNT after stray responses");
    reg_write(REG_UNMATCHED_COUNT, 32'h0);
    unmatched_expected = 0;
    reg_expect(REG_UNMATCHED_COUNT, 32'h0, "UNMATCHED_COUNT after clearing");
    check_flip_counters();
    reg_write(REG_FLIP_COUNT, 32'h0);
    flip_count_base = flips_expected;
    check_flip_counters();

    // recall acknowledges with an id that no open recall carries, while every flip entry waits for one
    held.delete();
    for (int index = 0; index < flip_entries; index++)
      held.push_back(pick_page(index % 4, 160 + index));
    own_pages(held);
    recall_hold = 1;
    foreach (held[index])
      send_read(window_line(held[index], index));
    foreach (held[index])
      wait_recall(held[index], 1);
    cycles(10);
    for (int id = 31; id >= flip_entries && id > 24; id--) begin
      stray_ack.id = 5'(id);
      stray_ack.due = 0;
      stray_ack_queue.push_back(stray_ack);
    end
    cycles(40);
    foreach (held[index])
      if (!page_owned(held[index]) || !recall_open[held[index]])
        fail($sformatf("page %h lost its open recall", held[index]));
    reg_expect(REG_UNMATCHED_COUNT, 32'(unmatched_expected), "UNMATCHED_COUNT after acknowledges with unknown ids");
    check_status(1, flip_entries, "STATUS with every recall open");
    recall_hold = 0;
    wait_idle(2000, "held recalls");
    reg_expect(REG_UNMATCHED_COUNT, 32'(unmatched_expected), "UNMATCHED_COUNT after the recalls");

    // moving the window
    reg_write(REG_WINDOW_BASE, 32'h00000123);
    reg_check_model(REG_WINDOW_BASE);
    set_host_pages(host_set, 2);
    host_random = 1;
    cycles(300);
    host_random = 0;
    wait_idle(2000, "traffic in the moved window");
    finish_test();
  endtask

  // Random mix of everything on a few pages
  task automatic test_random();
    page_t host_set [$];
    int phases;

    bring_up(23'(random_between(0, 8388607)));
    for (int index = 0; index < 6; index++)
      host_set.push_back(pick_page(index % 4, random_between(0, 30)));
    set_host_pages(host_set, 1);
    for (int index = 0; index < 4; index++)
      device_pages.push_back(host_set[index]);
    device_pages.push_back(pick_page(3, 33));
    host_line_span = 8;
    host_other_opcode_percent = 10;
    dirty_percent = 3;
    phases = 6;
    void'($value$plusargs("phases=%d", phases));
    for (int phase = 0; phase < phases; phase++) begin
      go_delay_min = random_between(1, 5);
      go_delay_max = go_delay_min + random_between(0, 40);
      recall_delay_min = random_between(1, 10);
      recall_delay_max = recall_delay_min + random_between(0, 60);
      read_latency_min = random_between(1, 20);
      read_latency_max = read_latency_min + random_between(0, 80);
      write_latency_min = random_between(1, 20);
      write_latency_max = write_latency_min + random_between(0, 80);
      fabric_in_order = chance(30);
      host_req_rate = random_between(20, 100);
      host_rwd_rate = random_between(20, 100);
      device_rate_per_mille = random_between(5, 60);
      host_random = 1;
      device_random = 1;
      cycles(700);
      if (phase == phases / 2) begin
        stop_traffic();
        wait_idle(6000, "random phase");
        check_flip_counters();
      end
    end
    stop_traffic();
    wait_idle(8000, "random traffic");
    check_flip_counters();
    finish_test();
  endtask

  // Knobs and per-page records back at their starting values, for a test that follows another in one run
  function automatic void default_knobs();
    host_random = 0;
    host_req_rate = 100;
    host_rwd_rate = 100;
    host_partial_percent = 30;
    host_other_opcode_percent = 0;
    host_pages.delete();
    host_line_span = 64;
    host_uncontended = 0;
    drs_credits_initial = 16;
    ndr_credits_initial = 16;
    d2h_credits_initial = 16;
    host_credit_delay = 2;
    d2h_credit_delay = 2;
    d2h_credit_return = 1;
    host_credit_hold = 0;
    neighbour_start = 2;
    go_delay_min = 2;
    go_delay_max = 10;
    go_hold = 0;
    go_hold_page.delete();
    dirty_percent = 0;
    go_waits_for_write = 0;
    fabric_rreq_credits = 32;
    fabric_wreq_credits = 32;
    read_latency_min = 8;
    read_latency_max = 40;
    write_latency_min = 8;
    write_latency_max = 40;
    fabric_in_order = 0;
    fabric_credit_on_response = 0;
    rreq_credit_interval = 1;
    poison_percent = 3;
    device_random = 0;
    device_rate_per_mille = 0;
    device_pages.delete();
    recall_delay_min = 4;
    recall_delay_max = 20;
    recall_hold = 0;
    clean_delay = 10;
    device_start_cycle = 0;
    reset_junk = 0;
    record_arrivals = 0;
    watch_drs = 0;
    watch_memory = 0;
  endfunction

  function automatic void clear_statistics();
    recall_count.delete();
    grant_count.delete();
    ownership_count.delete();
    line_zero_count.delete();
    first_attempt_lines.delete();
    last_ownership_cycle.delete();
    last_recall_id.delete();
    last_recall_cycle.delete();
    last_grant_cycle.delete();
    last_taken_cycle.delete();
    flip_entry_of.delete();
    line_zero_cycles.delete();
    host_dirty.delete();
    writeback_data.delete();
    arrivals.delete();
    last_ack_cycle.delete();
    watched_memory_cycles.delete();
  endfunction

  // Held GOs sent at a chosen cycle
  function automatic bit send_held_go(page_t page, int line, longint due);
    int index;
    go_item_t item;
    index = take_held_go(page, line);
    if (index < 0) begin
      fail($sformatf("bench: no held GO for line %0d of page %h", line, page));
      return 0;
    end
    item = go_queue[index];
    go_queue.delete(index);
    item.due = due;
    stray_go_queue.push_back(item);
    return 1;
  endfunction

  function automatic void send_held_gos_except(page_t page, int keep [$]);
    for (int line = 0; line < LINES; line++)
      if (!(line inside {keep}))
        void'(send_held_go(page, line, cycle));
  endfunction

  task automatic wait_gos_sent(int limit = 400);
    int waited = 0;
    while (stray_go_queue.size() != 0) begin
      cycles(1);
      if (++waited > limit) begin
        fail("bench: released GOs were not sent");
        return;
      end
    end
    cycles(8);
  endtask

  function automatic int open_tag_of(line_address_t address, bit write);
    foreach (requests[tag])
      if (requests[tag].address == address && requests[tag].write == write)
        return tag;
    return -1;
  endfunction

  // The simulator may evaluate both sides of || and &&, and a read of a missing key of an associative array
  // inserts it, so the tests look at open requests only through these
  function automatic longint issue_cycle_of(int tag);
    if (tag < 0 || !requests.exists(tag))
      return -1;
    if (!requests[tag].issued)
      return -1;
    return requests[tag].issue_cycle;
  endfunction

  function automatic longint arrival_of(int tag);
    if (tag < 0 || !requests.exists(tag))
      return -1;
    return requests[tag].arrival;
  endfunction

  function automatic longint last_go_of(page_t page);
    if (!last_go_cycle.exists(page))
      return -1;
    return last_go_cycle[page];
  endfunction

  // Host requests on consecutive cycles; returns the cycle of the last one on the port
  task automatic stream_reads(int count, longint first, int bank_offset, output longint last);
    arrivals.delete();
    record_arrivals = 1;
    for (int index = 0; index < count; index++)
      send_read(window_line(pick_page((index + bank_offset) % 4, 200 + index), index % 64), first + longint'(index));
    while (req_queue.size() != 0)
      cycles(1);
    cycles(1);
    record_arrivals = 0;
    last = arrivals.size() > 0 ? arrivals[arrivals.size() - 1] : -1;
    if (arrivals.size() != count || last - arrivals[0] != longint'(count - 1))
      fail($sformatf("bench: %0d reads went out over %0d cycles, planned %0d on consecutive cycles", arrivals.size(),
                     last - arrivals[0] + 1, count));
  endtask

  // M2: a cancelled flip re-arms on the edge that ends the S1 cycle of a write to its page
  task automatic test_rearm();
    page_t page;
    page_t other;
    int keep [$];
    int tag;
    int first_tag;
    int waited;
    longint go_cycle;
    longint first_written;
    longint written;

    bring_up(23'h000321);
    clear_counters();
    go_delay_min = 2;
    go_delay_max = 4;
    write_latency_min = 8;
    write_latency_max = 12;

    // writes to a page whose recall is held stay queued
    other = pick_page(2, 60);
    ask_page(other);
    wait_owned(other);
    recall_hold = 1;
    send_write(window_line(other, 0));
    wait_recall(other, 1);

    // the flip still owes the GOs of lines 20 and 30 only
    page = pick_page(1, 61);
    go_hold_page[page] = 1;
    ask_page(page);
    wait_ownership_requests(page, 64);
    keep = '{20, 30};
    send_held_gos_except(page, keep);
    wait_gos_sent();

    // With the Req credits idle, 15 queued writes and a marked one bring the queue to its reserve, so the flip
    // cancels at once and releases the marked write while two GOs are still owed
    for (int line = 1; line < 15; line++)
      send_write(window_line(other, line));
    send_write(window_line(page, 30));
    first_tag = -1;
    waited = 0;
    while (waited < 600) begin
      if (first_tag < 0)
        first_tag = open_tag_of(window_line(page, 30), 1);
      if (issue_cycle_of(first_tag) >= 0)
        break;
      cycles(1);
      waited++;
    end
    if (waited >= 600) begin
      fail("a marked write with the queue at its reserve did not cancel its flip");
      finish_test();
      return;
    end
    first_written = issue_cycle_of(first_tag);
    if (rearms_of(page) != 0)
      fail("cancelled flip re-armed while it still owed GOs");

    // Line 20's GO comes last. The write to line 5, whose bit cleared long ago, is on its port one cycle later, so
    // its S1 cycle ends with the re-arm edge.
    void'(send_held_go(page, 30, cycle));
    cycles(4);
    go_cycle = cycle + 4;
    void'(send_held_go(page, 20, go_cycle));
    send_write(window_line(page, 5), 0, go_cycle + 1);
    cycles(8);
    tag = open_tag_of(window_line(page, 5), 1);
    if (last_go_of(page) != go_cycle || arrival_of(tag) != go_cycle + 1) begin
      fail($sformatf("bench: last GO and write planned for cycles %0d and %0d were not on their ports then", go_cycle,
                     go_cycle + 1));
      finish_test();
      return;
    end

    // Marked, it cancels the re-armed flip at once (the queue is at its reserve again), and so reaches device
    // memory while the new GOs are held
    waited = 0;
    while (issue_cycle_of(tag) < 0 && waited < 400) begin
      cycles(1);
      waited++;
    end
    written = issue_cycle_of(tag);
    if (written < 0) begin
      fail("a write in S1 on the re-arm edge did not cancel the re-armed flip, so it was not taken as marked");
    end else begin
      if (line_zero_cycles[page].size() != 2)
        fail($sformatf("flip claimed line 0 %0d times before the write at its re-arm edge was released, expected twice",
                       line_zero_cycles[page].size()));
      else begin
        if (first_written >= line_zero_cycles[page][1])
          fail("flip re-armed before the marked write queued under it had left for device memory");
        if (written <= line_zero_cycles[page][1])
          fail("write at the re-arm edge reached device memory before the re-armed flip claimed line 0");
      end
    end

    go_hold_page.delete();
    wait_granted(page, 1, 4000);
    if (rearms_of(page) != 2)
      fail($sformatf("flip re-armed %0d times, expected twice", rearms_of(page)));
    recall_hold = 0;
    wait_idle(4000, "re-armed flip");
    reg_expect(REG_MARKED_COUNT, 32'd2, "MARKED_COUNT after the marked write and the write at the re-arm edge");
    reg_expect(REG_CANCEL_COUNT, 32'd2, "CANCEL_COUNT after two early cancels");
    check_flip_counters();
    finish_test();
  endtask

  // R2 and M3 at their exact cycles, and a bias write that waits for a gap in host traffic
  task automatic test_handover();
    page_t page;
    page_t spacer;
    page_t hold_page;
    page_t waiting;
    page_t owned_page;
    page_t held [$];
    int keep [$];
    int entry;
    int spacer_entry;
    int gap;
    int tag;
    int recalls_before;
    int grants_before;
    int ownership_before;
    longint go_cycle;
    longint last_read;
    longint start;
    bit queued_edge_seen;
    bit after_edge_seen;
    bit handover_edge_seen;

    bring_up(23'h000654);
    clear_counters();
    go_delay_min = 2;
    go_delay_max = 4;
    recall_delay_min = 6;
    recall_delay_max = 6;
    keep = '{63};

    // A bias write takes only an admission cycle with no request ready while it has waited under 16 cycles, so
    // reads on consecutive cycles across the end of a flip all keep the 5-cycle latency
    page = pick_page(0, 30);
    go_hold_page[page] = 1;
    ask_page(page);
    wait_ownership_requests(page, 64);
    send_held_gos_except(page, keep);
    wait_gos_sent();
    go_cycle = cycle + 4;
    void'(send_held_go(page, 63, go_cycle));
    host_uncontended = 1;
    stream_reads(14, go_cycle + 2, 1, last_read);
    host_uncontended = 0;
    go_hold_page.delete();
    wait_granted(page, 1);
    if (last_grant_cycle[page] < last_read + 5)
      fail($sformatf("bias write took an admission cycle with a read ready: grant in cycle %0d, last read on its port in cycle %0d",
                     last_grant_cycle[page], last_read));
    wait_idle(2000, "reads across a bias write");

    // a longer stream does not hold it back beyond its 16 cycles
    page = pick_page(0, 32);
    go_hold_page[page] = 1;
    ask_page(page);
    wait_ownership_requests(page, 64);
    send_held_gos_except(page, keep);
    wait_gos_sent();
    go_cycle = cycle + 4;
    void'(send_held_go(page, 63, go_cycle));
    stream_reads(40, go_cycle + 2, 2, last_read);
    go_hold_page.delete();
    wait_granted(page, 1);
    if (last_grant_cycle[page] >= last_read)
      fail("bias write waited for the end of a 40-cycle read stream");
    wait_idle(2000, "long read stream");

    // R2: a read of a to-device flip's page around its grant edge. Entry 0 stays busy, and a spacer flip that
    // completes first leaves entry 1 free below the flip's own entry 2.
    hold_page = pick_page(3, 31);
    go_hold_page[hold_page] = 1;
    ask_page(hold_page);
    wait_ownership_requests(hold_page, 1);
    queued_edge_seen = 0;
    after_edge_seen = 0;
    for (int trial = 0; trial < 9; trial++) begin
      spacer = pick_page(2, 40 + trial);
      page = pick_page(1, 60 + trial);
      go_hold_page[spacer] = 1;
      go_hold_page[page] = 1;
      ask_page(spacer);
      ask_page(page);
      wait_ownership_requests(page, 64);
      spacer_entry = flip_entry_of[spacer];
      entry = flip_entry_of[page];
      if (flip_entry_of[hold_page] != 0 || spacer_entry != 1 || entry != 2)
        fail($sformatf("bench: flips in entries %0d, %0d and %0d, planned 0, 1 and 2", flip_entry_of[hold_page],
                       spacer_entry, entry));
      go_hold_page.delete(spacer);
      wait_granted(spacer, 1);
      send_held_gos_except(page, keep);
      wait_gos_sent();
      go_cycle = cycle + 4;
      void'(send_held_go(page, 63, go_cycle));
      arrivals.delete();
      record_arrivals = 1;
      send_read(window_line(page, 9), go_cycle + 3 + longint'(trial));
      wait_recall(page, 1);
      record_arrivals = 0;
      wait_host_idle(2000, "read at a grant edge");

      // Both bank cycles of the bias write leave S1 empty, so a read on its port 5 cycles before the grant is the
      // last one queued before the grant edge, and one 3 cycles before is the first to reach S1 after it.
      gap = int'(last_grant_cycle[page] - arrivals[0]);
      note($sformatf("read %0d cycles before the grant, recalled through entry %0d, %0d cycles after the grant", gap,
                     last_recall_id[page], last_recall_cycle[page] - last_grant_cycle[page]));
      if (grants_of(page) != 1 || recalls_of(page) != 1)
        fail($sformatf("page %h granted %0d and recalled %0d times, expected once each", page, grants_of(page),
                       recalls_of(page)));
      if (last_recall_cycle[page] <= last_grant_cycle[page])
        fail("recall of a page not after its grant");
      if (gap == 4)
        fail("bias write took the admission cycle of a read that was ready");
      else if (gap >= 5) begin
        queued_edge_seen |= gap == 5;
        if (last_recall_id[page] != 5'(entry))
          fail($sformatf("read queued before the grant edge was recalled through entry %0d, not the flip's own entry %0d",
                         last_recall_id[page], entry));
      end else begin
        after_edge_seen |= gap == 3;
        if (last_recall_id[page] != 5'(spacer_entry))
          fail($sformatf("read after the grant edge was recalled through entry %0d, not the lowest free entry %0d",
                         last_recall_id[page], spacer_entry));
      end
    end
    if (!queued_edge_seen || !after_edge_seen)
      fail("bench: the grant-edge sweep missed the last read before the grant edge or the first after it");

    // M3: the page waits with every entry busy, the last entry's to-device flip grants and frees, and a second
    // read of the waiting page reaches S2 on the first edge that could hand the entry over
    for (int index = 1; index < flip_entries - 1; index++) begin
      held.push_back(pick_page(index % 4, 70 + index));
      go_hold_page[held[index - 1]] = 1;
      ask_page(held[index - 1]);
    end
    foreach (held[index])
      wait_ownership_requests(held[index], 1);
    waiting = pick_page(0, 90);
    handover_edge_seen = 0;
    for (int trial = 0; trial < 8; trial++) begin
      ask_page(waiting);
      wait_owned(waiting);
      page = pick_page(1, 100 + trial);
      go_hold_page[page] = 1;
      ask_page(page);
      wait_ownership_requests(page, 64);
      entry = flip_entry_of[page];
      recalls_before = recalls_of(waiting);
      send_read(window_line(waiting, 1));
      cycles(30);
      if (recalls_of(waiting) != recalls_before)
        fail("page recalled while every flip entry was busy");
      send_held_gos_except(page, keep);
      wait_gos_sent();
      go_cycle = cycle + 4;
      void'(send_held_go(page, 63, go_cycle));
      arrivals.delete();
      record_arrivals = 1;
      send_read(window_line(waiting, 2), go_cycle + 4 + longint'(trial));
      wait_recall(waiting, recalls_before + 1);
      record_arrivals = 0;
      wait_host_idle(2000, "waiting page at a hand-over");
      gap = int'(last_grant_cycle[page] - arrivals[0]);
      note($sformatf("second read of the waiting page %0d cycles before the grant, recall through entry %0d %0d cycles after it",
                     gap, last_recall_id[waiting], last_recall_cycle[waiting] - last_grant_cycle[page]));
      handover_edge_seen |= gap == 3 || gap == 2;
      if (recalls_of(waiting) != recalls_before + 1)
        fail($sformatf("waiting page recalled %0d times at one hand-over", recalls_of(waiting) - recalls_before));
      if (last_recall_id[waiting] != 5'(entry))
        fail($sformatf("waiting page took entry %0d, not the entry %0d that the grant freed", last_recall_id[waiting],
                       entry));
      if (last_recall_cycle[waiting] <= last_grant_cycle[page])
        fail("waiting page recalled before the grant that freed its entry");
      if (grants_of(page) != 1 || recalls_of(page) != 0)
        fail($sformatf("flip with nothing queued under it was granted %0d and recalled %0d times", grants_of(page),
                       recalls_of(page)));
    end
    if (!handover_edge_seen)
      fail("bench: the hand-over sweep missed a read in S2 on the first hand-over edge");

    // M3, second half: a device request in S2 holds the only free entry as its candidate, so the write behind it
    // waits, in queue entry 15 behind 15 reads of held flips. The accelerator then asks for the waiting page,
    // which must be dropped until the page has been recalled and claimed again. With 15 reads queued the host's
    // idle RwD credits leave no Req credit, so the waiting request is a write.
    owned_page = pick_page(2, 91);
    ask_page(owned_page);
    wait_owned(owned_page);
    ask_page(waiting);
    wait_owned(waiting);
    for (int index = 0; index < 15; index++)
      send_read(window_line(index % 2 == 0 ? hold_page : held[index % held.size()], 10 + index));
    cycles(150);
    if (open_requests() != 15 || req_queue.size() != 0)
      fail($sformatf("bench: %0d reads open and %0d unsent behind the held flips, planned 15 and none", open_requests(),
                     req_queue.size()));
    recalls_before = recalls_of(waiting);
    grants_before = grants_of(waiting);
    ownership_before = ownership_of(waiting);
    start = cycle + 10;
    device_start_cycle = start;
    ask_page(owned_page);
    ask_page(waiting);
    arrivals.delete();
    record_arrivals = 1;
    send_write(window_line(waiting, 7), 0, start + 1);
    cycles(30);
    record_arrivals = 0;
    device_start_cycle = 0;
    if (!last_taken_cycle.exists(owned_page) || last_taken_cycle[owned_page] != start || arrivals.size() != 1 ||
        arrivals[0] != start + 1)
      fail($sformatf("bench: device request and write planned for cycles %0d and %0d", start, start + 1));
    if (grants_of(owned_page) != 2 || ownership_of(owned_page) != 64)
      fail("request for a device-bias page with nothing queued was not granted at once");
    wait_granted(waiting, grants_before + 1, 4000);
    if (recalls_of(waiting) != recalls_before + 1 || last_recall_cycle[waiting] >= last_grant_cycle[waiting])
      fail("device request for a page with a waiting host write was granted before the page was recalled");
    else if (ownership_of(waiting) - ownership_before != 64)
      fail($sformatf("page granted after %0d RdOwnNoData, expected a new flip of 64",
                     ownership_of(waiting) - ownership_before));
    if (last_recall_id[waiting] != 5'(flip_entries - 1))
      fail($sformatf("waiting page recalled through entry %0d, expected the only free entry %0d", last_recall_id[waiting],
                     flip_entries - 1));
    go_hold_page.delete();
    wait_idle(6000, "held flips with reads queued");
    check_flip_counters();
    finish_test();
  endtask

  // The 64-entry read-tag table, and a read that waits for a tag
  task automatic test_read_tags();
    int tag;
    int waited;

    read_latency_min = 300;
    read_latency_max = 300;
    fabric_in_order = 1;
    bring_up(23'h000888);
    for (int index = 0; index < 64; index++)
      send_read(window_line(pick_page(index % 4, 10 + index / 4), index));
    waited = 0;
    while (read_tag_owner.num() < 64 && waited < 250) begin
      cycles(1);
      waited++;
    end
    cycles(20);
    if (read_tag_owner.num() != 64)
      fail($sformatf("%0d reads outstanding in device memory, expected all 64 tags in use", read_tag_owner.num()));

    // the 65th waits for a tag, which counts free again when a DRS goes out
    watch_drs = 1;
    watched_drs_cycle = -1;
    send_read(window_line(pick_page(0, 40), 5));
    cycles(30);
    tag = open_tag_of(window_line(pick_page(0, 40), 5), 0);
    if (tag < 0 || issue_cycle_of(tag) >= 0)
      fail("a read reached device memory with all 64 read tags in use");
    waited = 0;
    while (tag >= 0 && issue_cycle_of(tag) < 0 && waited < 1000) begin
      cycles(1);
      waited++;
    end
    if (issue_cycle_of(tag) >= 0) begin
      note($sformatf("read waiting for a tag reached device memory %0d cycles after the first DRS",
                     issue_cycle_of(tag) - watched_drs_cycle));
      if (watched_drs_cycle < 0 || issue_cycle_of(tag) > watched_drs_cycle + 5)
        fail($sformatf("read waiting for a tag reached device memory in cycle %0d, more than 5 cycles after the DRS in cycle %0d that freed one",
                       issue_cycle_of(tag), watched_drs_cycle));
    end else
      fail("read waiting for a tag was not issued");
    watch_drs = 0;
    wait_idle(3000, "read-tag table");
    finish_test();
  endtask

  // Follows one write for up to limit cycles. Gives the cycles in which it was on its port and on dmem_wreq, in
  // which device memory answered it and in which its NDR came, each -1 if not seen.
  task automatic watch_write(line_address_t address, int limit, output longint arrived, output longint issued,
                             output longint answered, output longint done);
    int tag;
    tag = -1;
    arrived = -1;
    issued = -1;
    answered = -1;
    done = -1;
    for (int waited = 0; waited < limit && done < 0; waited++) begin
      if (tag < 0) begin
        tag = open_tag_of(address, 1);
        arrived = arrival_of(tag);
      end else if (!requests.exists(tag))
        done = cycle;
      else begin
        if (issued < 0 && requests[tag].issued)
          issued = requests[tag].issue_cycle;
        if (answered < 0 && requests[tag].memory_done)
          answered = cycle;
      end
      cycles(1);
    end
  endtask

  // Follows one read for up to limit cycles and gives the cycles in which it was on its port and on dmem_rreq, each
  // -1 if not seen
  task automatic watch_read(line_address_t address, int limit, output longint arrived, output longint issued);
    int tag;
    tag = -1;
    arrived = -1;
    issued = -1;
    for (int waited = 0; waited < limit && issued < 0; waited++) begin
      if (tag < 0) begin
        tag = open_tag_of(address, 0);
        arrived = arrival_of(tag);
      end else
        issued = issue_cycle_of(tag);
      cycles(1);
    end
  endtask

  function automatic int issued_count(line_address_t addresses [$], bit write);
    int count = 0;
    foreach (addresses[index])
      if (issue_cycle_of(open_tag_of(addresses[index], write)) >= 0)
        count++;
    return count;
  endfunction

  function automatic int open_count(line_address_t addresses [$], bit write);
    int count = 0;
    foreach (addresses[index])
      if (open_tag_of(addresses[index], write) >= 0)
        count++;
    return count;
  endfunction

  // Host writes to a page that have no NDR yet
  function automatic int open_writes_to_page(page_t page);
    int count = 0;
    foreach (requests[tag])
      if (requests[tag].write && in_window(requests[tag].address) && page_of(requests[tag].address) == page)
        count++;
    return count;
  endfunction

  // Host requests to the pages that have not yet reached device memory
  function automatic int unissued_to_pages(page_t pages [$]);
    int count = 0;
    foreach (pages[index])
      count += open_requests_to_page(window_page(pages[index]));
    return count;
  endfunction

  task automatic wait_gos_taken(int limit = 400);
    int waited = 0;
    while (go_queue.size() != 0 || stray_go_queue.size() != 0) begin
      cycles(1);
      if (++waited > limit) begin
        fail("bench: GOs answering every RdOwnNoData were not sent");
        return;
      end
    end
    cycles(8);
  endtask

  // Writes on RwD while the host holds credits, taken in turn from a list of lines, until the credits stop or count
  // writes have gone. The Req credits stay idle. Returns the number sent.
  task automatic write_until_no_credit(line_address_t lines [$], int count, output int sent);
    sent = 0;
    while (sent < count && (rwd_credits > 0 || rwd_queue.size() != 0)) begin
      if (rwd_queue.size() == 0) begin
        send_write(lines[sent % lines.size()]);
        sent++;
      end
      cycles(1);
    end
    while (rwd_queue.size() != 0)
      cycles(1);
  endtask

  // CANCEL_COUNT when four flip entries are cancelled on one edge, early at the queue reserve and at the commit
  task automatic test_cancel_count();
    page_t pages [$];
    line_address_t lines [$];
    line_address_t slow;
    int slow_tag;
    int sent;
    int waited;
    bit all_given;

    // The host gives D2H credits for four lines of each claim, none back after use, and answers each RdOwnNoData
    // with a GO at once
    d2h_credits_initial = 0;
    d2h_credit_return = 0;
    bring_up(23'h000C4C);
    clear_counters();
    go_delay_min = 0;
    go_delay_max = 0;

    // Four flips are allocated before the first credit, so the round robin gives each four lines. They then owe no
    // GO and have lines 4 to 63 still to claim.
    for (int index = 0; index < 4; index++) begin
      pages.push_back(pick_page(index, 40 + index));
      ask_page(pages[index]);
    end
    for (waited = 0; waited < 200 && (device_queue.size() != 0 || dev_req_valid || !dev_req_ready); waited++)
      cycles(1);
    cycles(10);
    d2h_backlog += 16;
    foreach (pages[index])
      wait_ownership_requests(pages[index], 4);
    wait_gos_taken();
    foreach (pages[index])
      if (ownership_of(pages[index]) != 4)
        fail($sformatf("bench: %0d RdOwnNoData for page %h on four D2H credits", ownership_of(pages[index]),
                       pages[index]));

    // Writes of lines 0 to 3 of the four pages in turn, with the Req credits idle, fill the queue to its reserve
    // and use up the RwD credits. Each flip then has a write queued under it when the early-cancel flag rises.
    for (int line = 0; line < 4; line++)
      foreach (pages[index])
        lines.push_back(window_line(pages[index], line));
    write_until_no_credit(lines, 30, sent);
    for (waited = 0; waited < 300 && unissued_to_pages(pages) != 0; waited++)
      cycles(1);
    note($sformatf("%0d writes of lines whose GO has come sent until the RwD credits stopped, %0d not in device memory 300 cycles later",
                   sent, unissued_to_pages(pages)));
    if (unissued_to_pages(pages) != 0)
      fail($sformatf("%0d writes queued under four flips at the queue reserve did not reach device memory within 300 cycles: the flips were not cancelled early",
                     unissued_to_pages(pages)));

    // the re-armed flips claim every line again from line 0
    d2h_credit_return = 1;
    d2h_backlog += 16;
    foreach (pages[index])
      wait_granted(pages[index], 1, 4000);
    foreach (pages[index])
      if (rearms_of(pages[index]) != 1)
        fail($sformatf("flip of page %h was re-armed %0d times, expected once", pages[index], rearms_of(pages[index])));
      else if (first_attempt_lines[pages[index]] != 4)
        fail($sformatf("flip of page %h claimed %0d lines before it was cancelled, expected 4", pages[index],
                       first_attempt_lines[pages[index]]));
    wait_idle(3000, "flips cancelled at the queue reserve");
    reg_expect(REG_CANCEL_COUNT, 32'd4, "CANCEL_COUNT after four flips cancelled on one edge at the queue reserve");

    // At the commit, a write to another page that is slow in device memory reached the bridge before the last GO of
    // four flips, so it is in the snapshot of each, and its response ends all four waits on one edge. Each flip has
    // a write of a line whose GO has come queued under it and is cancelled there.
    clear_counters();
    pages.delete();
    for (int index = 0; index < 4; index++)
      pages.push_back(pick_page(index, 50 + index));
    foreach (pages[index]) begin
      go_hold_page[pages[index]] = 1;
      ask_page(pages[index]);
    end
    foreach (pages[index])
      wait_ownership_requests(pages[index], 64);
    foreach (pages[index])
      void'(send_held_go(pages[index], 5, cycle));
    wait_gos_sent();
    foreach (pages[index])
      send_write(window_line(pages[index], 5));
    cycles(30);
    if (unissued_to_pages(pages) != 4)
      fail("a write of a line whose GO has come passed its to-device flip");

    write_latency_min = 1500;
    write_latency_max = 1500;
    slow = window_line(pick_page(0, 60), 1);
    send_write(slow);
    slow_tag = -1;
    for (waited = 0; waited < 100 && issue_cycle_of(slow_tag) < 0; waited++) begin
      if (slow_tag < 0)
        slow_tag = open_tag_of(slow, 1);
      cycles(1);
    end
    write_latency_min = 8;
    write_latency_max = 40;
    if (issue_cycle_of(slow_tag) < 0) begin
      fail("write to a host-bias page with no flip did not reach device memory within 100 cycles");
      return;
    end

    go_hold_page.delete();
    all_given = 0;
    for (waited = 0; waited < 1000 && !all_given; waited++) begin
      all_given = 1;
      foreach (pages[index])
        if (go_seen[pages[index]] != '1)
          all_given = 0;
      cycles(1);
    end
    if (requests.exists(slow_tag))
      all_given &= !requests[slow_tag].memory_done;
    else
      all_given = 0;
    if (!all_given) begin
      fail("bench: the four flips did not have every GO while the slow write was still in device memory");
      return;
    end
    foreach (pages[index])
      wait_granted(pages[index], 1, 4000);
    foreach (pages[index])
      if (rearms_of(pages[index]) != 1)
        fail($sformatf("flip of page %h with a write queued at its commit was re-armed %0d times, expected once",
                       pages[index], rearms_of(pages[index])));
    wait_idle(3000, "flips cancelled at their commit");
    reg_expect(REG_CANCEL_COUNT, 32'd4, "CANCEL_COUNT after four flips cancelled on one edge at their commit");
    check_flip_counters();
    finish_test();
  endtask

  // A0 host rule: the host holds the GO of a dirty line until it has an RwD credit for the write-back. Here the
  // queue under the flip holds only writes of lines whose GO has come and the Req credits are idle, so no credit
  // comes unless those writes cancel the flip early.
  task automatic test_writeback_credit();
    page_t page;
    line_address_t lines [$];
    int sent;
    int unissued;
    int writebacks_before;
    int waited;
    int limit;
    longint given;

    // D2H credits for lines 0 to 16 only, and a GO at once for each
    d2h_credits_initial = 17;
    d2h_credit_return = 0;
    bring_up(23'h000D17);
    clear_counters();
    go_delay_min = 0;
    go_delay_max = 0;
    writebacks_before = writebacks;
    page = pick_page(2, 70);
    host_dirty[page] = 64'h1 << 17;
    ask_page(page);
    wait_ownership_requests(page, 17);
    wait_gos_taken();
    if (ownership_of(page) != 17) begin
      fail($sformatf("bench: %0d RdOwnNoData on 17 D2H credits", ownership_of(page)));
      return;
    end

    // writes of lines 0 to 16, over and over, until the RwD credits stop
    for (int line = 0; line < 17; line++)
      lines.push_back(window_line(page, line));
    write_until_no_credit(lines, 64, sent);
    unissued = open_requests_to_page(window_page(page));

    // Line 17 is claimed next, and its write-back needs an RwD credit
    d2h_credit_return = 1;
    d2h_backlog += 16;
    given = cycle;
    limit = 20000;
    for (waited = 0; waited < limit && (open_writes_to_page(page) != 0 || writebacks == writebacks_before ||
                                        writeback_queue.size() != 0); waited++)
      cycles(1);
    if (open_writes_to_page(page) != 0 || writebacks == writebacks_before || writeback_queue.size() != 0) begin
      fail($sformatf("no progress in %0d cycles after the remaining D2H credits: %0d of the %0d writes sent to page %h have no NDR, %0d RdOwnNoData went out, and the write-back of line 17 %s",
                     limit, open_writes_to_page(page), sent, page, ownership_of(page),
                     writeback_queue.size() != 0 ? "still has no RwD credit, so the host holds its GO" : "was not claimed"));
      show_open_requests();
      return;
    end
    note($sformatf("%0d writes sent until the RwD credits stopped, %0d of them not yet in device memory, and every write had its NDR %0d cycles after the remaining D2H credits",
                   sent, unissued, cycle - given));

    wait_granted(page, 1, 4000);
    if (rearms_of(page) == 0)
      fail("flip with writes queued under it was granted without a cancel");
    else if (first_attempt_lines[page] >= LINES)
      fail("flip claimed all 64 lines before it was cancelled at the queue reserve");
    wait_idle(3000, "write-back that waited for an RwD credit");
    check_flip_counters();
    finish_test();
  endtask

  // Unmarked writes under a flip fill the queue to its reserve before the write-back of the flip's last line needs an
  // RwD credit. Only a cancel on any queued write frees the credit, since no marked write is queued.
  task automatic test_reserve_cancel();
    page_t page;

    // two D2H credits, each back 20 cycles after use, so the lines are claimed slowly
    d2h_credits_initial = 2;
    d2h_credit_delay = 20;
    bring_up(23'h000B06);
    clear_counters();
    go_delay_min = 2;
    go_delay_max = 4;
    page = pick_page(2, 60);
    host_dirty[page] = 64'h8000_0000_0000_0000;
    ask_page(page);
    wait_ownership_requests(page, 24);
    cycles(10);
    for (int line = 0; line < 24; line++)
      send_write(window_line(page, line));
    wait_granted(page, 1, 8000);
    if (rearms_of(page) == 0)
      fail("flip with unmarked writes at the queue reserve was not cancelled");
    else if (first_attempt_lines[page] >= 64)
      fail("flip claimed all 64 lines before it was cancelled at the queue reserve");
    wait_idle(3000, "cancel at the queue reserve");
    check_flip_counters();
    finish_test();
  endtask

  // Reads alone under a to-device flip never cancel it, with the early-cancel flag set or at its commit, also in the
  // top entries of the queue. An unmarked write under a flip with the flag set cancels it at once.
  task automatic test_queued_reads();
    page_t other;
    page_t page;
    line_address_t reads [$];
    line_address_t write;
    int waited;
    longint arrived;
    longint issued;
    longint answered;
    longint done;

    bring_up(23'h000B08);
    clear_counters();
    go_delay_min = 2;
    go_delay_max = 4;

    // writes to a page whose recall is held stay queued under its to-host flip
    other = pick_page(0, 90);
    ask_page(other);
    wait_owned(other);
    recall_hold = 1;
    send_write(window_line(other, 0));
    wait_recall(other, 1);

    page = pick_page(1, 91);
    go_hold_page[page] = 1;
    ask_page(page);
    wait_ownership_requests(page, 64);
    cycles(10);
    if (req_credits != M2S_CREDITS) begin
      fail($sformatf("bench: host holds %0d Req credits before the queue fills, expected %0d", req_credits,
                     M2S_CREDITS));
      return;
    end

    // With the 8 Req credits idle, 16 writes under the to-host flip take queue entries 0 to 15 and the last RwD
    // credit. The 8 reads then take entries 16 to 23 under the to-device flip. The queue is full, every RwD credit
    // has been used, so the early-cancel flag is set.
    for (int line = 1; line < 16; line++)
      send_write(window_line(other, line));
    for (waited = 0; waited < 200 && (rwd_queue.size() != 0 || open_requests_to_page(window_page(other)) != 16);
         waited++)
      cycles(1);
    cycles(10);
    for (int line = 10; line < 18; line++) begin
      reads.push_back(window_line(page, line));
      send_read(reads[$]);
    end

    // reads alone with the flag set
    cycles(100);
    if (req_queue.size() == 0 && open_count(reads, 0) - issued_count(reads, 0) != 8) begin
      fail($sformatf("%0d of the 8 reads queued under a flip that owes every GO reached device memory with the early-cancel flag set: the flip was cancelled for reads",
                     8 - open_count(reads, 0) + issued_count(reads, 0)));
      return;
    end
    if (req_queue.size() != 0 || open_count(reads, 0) != 8 || open_requests_to_page(window_page(other)) != 16 ||
        req_credits != 0 || rwd_credits != 0) begin
      fail($sformatf("bench: queue not full as planned: %0d reads and %0d writes open, host holds %0d Req and %0d RwD credits",
                     open_count(reads, 0), open_requests_to_page(window_page(other)), req_credits, rwd_credits));
      show_open_requests();
      return;
    end
    reg_expect(REG_CANCEL_COUNT, 32'd0, "CANCEL_COUNT with reads alone queued under a flip and the early-cancel flag set");

    // The to-host flip drains and the host keeps its credits idle, so the flag is clear when the flip commits with
    // its reads still in entries 16 to 23
    recall_hold = 0;
    for (waited = 0; waited < 1000 && open_requests_to_page(window_page(other)) != 0; waited++)
      cycles(1);
    cycles(20);
    if (open_requests_to_page(window_page(other)) != 0) begin
      fail("writes queued under a recalled page did not complete within 1000 cycles of the acknowledge");
      return;
    end
    if (rwd_credits == 0) begin
      fail("bench: host holds no RwD credit before the commit, so the early-cancel flag may be set");
      return;
    end
    if (open_count(reads, 0) - issued_count(reads, 0) != 8)
      fail("a read queued under a flip that owes every GO reached device memory before the flip committed");
    go_hold_page.delete(page);
    wait_granted(page, 1, 2000);
    wait_recall(page, 1);
    if (rearms_of(page) != 0)
      fail($sformatf("flip with reads alone queued under it was cancelled and re-armed %0d times, expected a grant and a recall",
                     rearms_of(page)));
    wait_host_idle(2000, "reads queued under a granted and recalled flip");
    reg_expect(REG_CANCEL_COUNT, 32'd0, "CANCEL_COUNT after a flip committed with reads alone queued under it");

    // An unmarked write, of a line whose GO has come, with 15 writes under another held recall brings the queue
    // to its reserve. The flag rises and the flip is cancelled at once, so the write reaches device memory while
    // 63 GOs are still owed.
    other = pick_page(2, 92);
    ask_page(other);
    wait_owned(other);
    recall_hold = 1;
    send_write(window_line(other, 0));
    wait_recall(other, 1);
    page = pick_page(3, 93);
    go_hold_page[page] = 1;
    ask_page(page);
    wait_ownership_requests(page, 64);
    void'(send_held_go(page, 30, cycle));
    wait_gos_sent();
    for (int line = 1; line < 15; line++)
      send_write(window_line(other, line));
    write = window_line(page, 30);
    send_write(write);
    watch_write(write, 300, arrived, issued, answered, done);
    if (arrived < 0) begin
      fail("bench: write of a line whose GO has come was not sent within 300 cycles");
      return;
    end
    if (issued < 0) begin
      fail("unmarked write queued under a to-device flip with the queue at its reserve did not cancel the flip within 300 cycles");
      show_open_requests();
      return;
    end
    note($sformatf("unmarked write on its port in cycle %0d released by the early cancel to device memory in cycle %0d",
                   arrived, issued));
    if (rearms_of(page) != 0)
      fail("flip cancelled early re-armed while it still owed GOs");
    go_hold_page.delete();
    recall_hold = 0;
    wait_granted(page, 1, 4000);
    if (rearms_of(page) != 1)
      fail($sformatf("flip cancelled early was re-armed %0d times, expected once", rearms_of(page)));
    wait_idle(4000, "early cancel on an unmarked write");
    reg_expect(REG_CANCEL_COUNT, 32'd1, "CANCEL_COUNT after one early cancel");
    check_flip_counters();
    finish_test();
  endtask

  // Every line of a page dirty at the host, which holds each GO until the write-back of its line has an RwD credit and
  // has gone. The write buffer is full while the flip claims the page, so every GO is held. As the slots free, each
  // write-back goes out with its GO, the write-backs fill the queue and the flip is cancelled early with most GOs
  // owed. The rest of the write-backs get their credits only as the queue drains. A cancelled flip that waits for GOs
  // must not hold host requests, or the write-backs that the host sends stay in the RwD FIFO and use up its credits.
  task automatic test_dirty_page();
    page_t page;
    page_t other;
    line_address_t address;
    line_address_t probe;
    longint taken;
    longint arrived;
    longint issued;
    int writebacks_before;
    int sent;
    int idle;
    int unanswered;
    int held_gos;
    int limit;
    int stale;

    bring_up(23'h000D2F);
    clear_counters();
    page = pick_page(2, 112);
    other = pick_page(1, 113);

    // The host reads every line of the page and then holds each one dirty. It sends no further reads, so its 8 Req
    // credits stay idle.
    for (int line = 0; line < LINES; line++)
      send_read(window_line(page, line));
    wait_host_idle(2000, "reads of the page");
    host_dirty[page] = '1;
    writebacks_before = writebacks;

    // Writes to another page take every write-buffer slot, and slow device memory holds them, so the host has no
    // RwD credit until the flip has sent every RdOwnNoData
    write_latency_min = 170;
    write_latency_max = 170;
    sent = 0;
    idle = 0;
    while (idle < 40 && sent < 2 * LINES) begin
      if (rwd_credits > 0 && rwd_queue.size() == 0) begin
        send_write(window_line(other, sent % LINES));
        sent++;
      end
      idle = rwd_credits == 0 && rwd_queue.size() == 0 ? idle + 1 : 0;
      cycles(1);
    end
    if (idle < 40) begin
      fail($sformatf("bench: RwD credits still given after %0d writes to another page", sent));
      return;
    end
    write_latency_min = 8;
    write_latency_max = 40;

    // write-back, then GO, at the earliest 0 to 12 cycles after each RdOwnNoData
    go_delay_min = 0;
    go_delay_max = 12;
    ask_page(page);
    limit = 3000;
    for (int waited = 0; waited < limit && grants_of(page) == 0; waited++)
      cycles(1);
    if (grants_of(page) == 0) begin
      sent = writebacks - writebacks_before - writeback_queue.size();
      unanswered = open_writes_to_page(page);
      held_gos = 0;
      foreach (go_queue[index])
        if (go_queue[index].page == page)
          held_gos++;
      fail($sformatf("page %h was not granted within %0d cycles of its device request: %0d write-backs wait for an RwD credit and the host holds their GOs, %0d of the %0d write-backs sent have no NDR, %0d GOs held, %0d re-arms",
                     page, limit, writeback_queue.size(), unanswered, sent, held_gos, rearms_of(page)));
      show_open_requests();
      return;
    end
    taken = last_taken_cycle[page];
    note($sformatf("device request taken in cycle %0d, grant %0d cycles later after %0d re-arms", taken,
                   last_grant_cycle[page] - taken, rearms_of(page)));
    if (rearms_of(page) == 0)
      fail("flip with write-backs queued under it was granted without a cancel");
    if (writebacks - writebacks_before != LINES)
      fail($sformatf("bench: %0d write-backs for 64 dirty lines", writebacks - writebacks_before));

    // every write-back in device memory with its own data
    cycles(10);
    if (open_writes_to_page(page) != 0)
      fail($sformatf("%0d write-backs of the granted page have no NDR", open_writes_to_page(page)));
    stale = 0;
    for (int line = 0; line < LINES; line++) begin
      address = window_line(page, line);
      if (!writeback_data.exists(address) || read_memory(address) != writeback_data[address])
        stale++;
    end
    if (stale != 0)
      fail($sformatf("%0d lines of the granted page do not hold the data of their write-backs in device memory", stale));

    // host requests are no longer held
    probe = window_line(pick_page(0, 114), 7);
    send_read(probe);
    watch_read(probe, 200, arrived, issued);
    if (arrived < 0 || issued < 0 || issued - arrived > 12)
      fail($sformatf("read of another page, on its port in cycle %0d after the grant, did not reach device memory within 12 cycles: host requests are still held",
                     arrived));
    wait_idle(3000, "write-backs of a dirty page");
    check_flip_counters();
    finish_test();
  endtask

  // The host holds the GO of a dirty line until the line's write-back has an RwD credit, and the flip is cancelled
  // early with that GO owed. The credit comes only well past the drain bound, and host requests must go on
  // meanwhile.
  task automatic test_drain_go_owed();
    page_t page;
    page_t other;
    line_address_t writeback;
    line_address_t probe;
    int queued_tag;
    int writeback_tag;
    int probe_tag;
    int sent;
    int idle;
    int waited;
    longint first_release;
    longint arrived;
    longint done;
    longint held_arrived;
    longint held_issued;
    longint probe_arrived;
    longint probe_issued;
    longint go_cycle;
    longint rearm_cycle;

    // Sixteen D2H credits, each back 400 cycles after use, so line 16 is claimed only after the write buffer has
    // filled up
    d2h_credits_initial = 16;
    d2h_credit_delay = 400;
    bring_up(23'h000B07);
    clear_counters();
    go_delay_min = 2;
    go_delay_max = 4;
    page = pick_page(1, 80);
    other = pick_page(2, 81);
    writeback = window_line(page, 16);
    host_dirty[page] = 64'h0000_0000_0001_0000;
    ask_page(page);
    wait_ownership_requests(page, 16);
    cycles(10);

    // unmarked write queued under the flip
    send_write(window_line(page, 0));
    cycles(20);
    queued_tag = open_tag_of(window_line(page, 0), 1);
    if (queued_tag < 0 || issue_cycle_of(queued_tag) >= 0) begin
      fail("bench: write of a line whose GO the flip has was not queued under it");
      return;
    end

    // Writes to another page take every free write-buffer slot, and slow device memory holds them. The host is
    // left without an RwD credit while the queue is far from its reserve, so the early-cancel flag stays low.
    write_latency_min = 800;
    write_latency_max = 800;
    sent = 0;
    idle = 0;
    while (idle < 40 && sent < LINES) begin
      if (rwd_credits > 0 && rwd_queue.size() == 0) begin
        send_write(window_line(other, sent));
        sent++;
      end
      idle = rwd_credits == 0 && rwd_queue.size() == 0 ? idle + 1 : 0;
      cycles(1);
    end
    if (idle < 40) begin
      fail($sformatf("bench: RwD credits still given after %0d writes to another page", sent));
      return;
    end

    // line 16 is claimed, and its write-back waits for a credit
    wait_ownership_requests(page, 17, 800);
    cycles(2);
    if (writeback_queue.size() != 1 || open_tag_of(writeback, 1) >= 0) begin
      fail("bench: write-back of line 16 was sent before the cancel");
      return;
    end

    // Marked reads queue under the flip until the queue reaches its reserve. With every RwD credit used the
    // early-cancel flag rises and the queued write cancels the flip, so the first release is the queued write.
    for (int line = 40; line < LINES; line++)
      send_read(window_line(page, line));
    for (waited = 0; waited < 400 && issue_cycle_of(queued_tag) < 0; waited++)
      cycles(1);
    first_release = issue_cycle_of(queued_tag);
    if (first_release < 0) begin
      fail("flip with a write queued under it and the queue at its reserve was not cancelled within 400 cycles");
      show_open_requests();
      return;
    end
    if (writeback_open.num() != 1 || open_tag_of(writeback, 1) >= 0) begin
      fail("bench: the cancelled flip owes no GO for line 16");
      return;
    end
    d2h_credit_delay = 2;

    // a read of another page past the drain bound, while the GO of line 16 is still owed
    while (cycle < first_release + 100)
      cycles(1);
    probe = window_line(pick_page(3, 82), 4);
    send_read(probe);
    watch_read(probe, 60, held_arrived, held_issued);
    if (writeback_open.num() != 1 || open_tag_of(writeback, 1) >= 0) begin
      fail("bench: write-back of line 16 was sent within 100 cycles of the cancel");
      return;
    end
    if (held_arrived < 0 || held_issued < 0 || held_issued - held_arrived > 12) begin
      fail($sformatf("read of another page, on its port %0d cycles after the cancelled flip released its queue, did not reach device memory within 12 cycles while the flip was owed the GO of line 16: host requests held at the drain bound",
                     held_arrived - first_release));
      show_open_requests();
      return;
    end

    // the write-back goes out once the slots free, far past the drain bound
    for (waited = 0; waited < 1500 && open_tag_of(writeback, 1) < 0; waited++)
      cycles(1);
    writeback_tag = open_tag_of(writeback, 1);
    arrived = arrival_of(writeback_tag);
    if (writeback_tag < 0) begin
      fail("bench: write-back of line 16 was not sent within 1500 cycles of the cancel");
      show_open_requests();
      return;
    end
    if (arrived - first_release < 64 + 20) begin
      fail($sformatf("bench: write-back of line 16 sent %0d cycles after the cancelled flip's first release, inside the drain bound",
                     arrived - first_release));
      return;
    end
    write_latency_min = 8;
    write_latency_max = 40;

    // Write-back, its GO and a read of another page, each bounded. The GO of line 16 is the first GO of the page
    // from the write-back on, since the re-armed flip claims nothing before it.
    probe = window_line(pick_page(3, 82), 5);
    send_read(probe);
    probe_tag = -1;
    probe_arrived = -1;
    probe_issued = -1;
    done = -1;
    go_cycle = -1;
    for (waited = 0; waited < 300 && (done < 0 || probe_issued < 0 || go_cycle < 0); waited++) begin
      if (go_cycle < 0 && last_go_of(page) >= arrived)
        go_cycle = last_go_of(page);
      if (done < 0 && !requests.exists(writeback_tag))
        done = cycle;
      if (probe_tag < 0) begin
        probe_tag = open_tag_of(probe, 0);
        probe_arrived = arrival_of(probe_tag);
      end else if (probe_issued < 0)
        probe_issued = issue_cycle_of(probe_tag);
      cycles(1);
    end
    note($sformatf("cancel released its queue in cycle %0d, write-back of line 16 on its port in cycle %0d, GO %0d, NDR %0d, read of another page on its port in cycle %0d, to device memory %0d",
                   first_release, arrived, go_cycle, done, probe_arrived, probe_issued));
    if (done < 0)
      fail($sformatf("write-back of line 16, on its port in cycle %0d, got no NDR within 300 cycles", arrived));
    if (probe_issued < 0)
      fail("read of another page did not reach device memory within 300 cycles: host traffic is still held");
    if (go_cycle < 0)
      fail("bench: GO of line 16 not sent within 300 cycles of its write-back");
    if (done < 0 || probe_issued < 0 || go_cycle < 0) begin
      show_open_requests();
      return;
    end

    // the flip re-arms and claims the page again from line 0
    for (waited = 0; waited < 200 && rearms_of(page) < 1; waited++)
      cycles(1);
    if (rearms_of(page) < 1) begin
      fail($sformatf("cancelled flip did not re-arm within 200 cycles of its last owed GO in cycle %0d", go_cycle));
      return;
    end
    rearm_cycle = line_zero_cycles[page][1];
    note($sformatf("GO of line 16 in cycle %0d, line 0 claimed again in cycle %0d", go_cycle, rearm_cycle));
    if (first_attempt_lines[page] >= LINES)
      fail("flip claimed all 64 lines before it was cancelled");
    wait_granted(page, 1, 3000);
    if (rearms_of(page) != 1)
      fail($sformatf("flip was re-armed %0d times, expected once", rearms_of(page)));
    wait_idle(3000, "cancel with a GO owed");
    reg_expect(REG_CANCEL_COUNT, 32'd1, "CANCEL_COUNT after one early cancel");
    check_flip_counters();
    finish_test();
  endtask

  // On flip entry 5, a cancelled flip that is owed a GO never holds host requests, however long it waits.
  // Once it is owed none and has been cancelled for more than 64 cycles, steady reads of its page are held until
  // the queue under it empties and it re-arms.
  task automatic test_cancel_hold();
    page_t held [$];
    page_t page;
    page_t other;
    m2s_item_t writeback;
    line_address_t writes [$];
    line_address_t probe;
    int keep [$];
    int index;
    int waited;
    int stream;
    longint first_release;
    longint arrived;
    longint issued;
    longint answered;
    longint done;
    longint go_cycle;
    longint claim;

    bring_up(23'h000B09);
    clear_counters();
    go_delay_min = 2;
    go_delay_max = 4;

    // flips whose GOs are held take entries 0 to 4, so the next one is placed in entry 5
    for (index = 0; index < 5; index++) begin
      held.push_back(pick_page(index % 4, 100 + index));
      go_hold_page[held[index]] = 1;
      ask_page(held[index]);
      wait_ownership_requests(held[index], 1);
    end
    page = pick_page(1, 106);
    other = pick_page(3, 107);
    go_hold_page[page] = 1;
    ask_page(page);
    wait_ownership_requests(page, 64);
    if (!flip_entry_of.exists(page) || flip_entry_of[page] != 5) begin
      fail($sformatf("bench: flip of page %h is not in entry 5", page));
      return;
    end

    // Line 63 is dirty. The host sends its write-back late and holds the GO of line 63 until the write-back has
    // gone. Every other GO comes now, and the page's GOs stay held from here on unless the test sends them.
    writeback.opcode = OPCODE_MEM_WR;
    writeback.address = window_line(page, 63);
    writeback.byte_en = '1;
    writeback.data = random_line();
    writeback.not_before = 0;
    writeback.writeback = 0;
    keep = '{63};
    send_held_gos_except(page, keep);
    wait_gos_sent();

    // Unmarked writes fill the queue to its reserve with the Req credits idle, so the flip is cancelled early with
    // the GO of line 63 owed
    for (int line = 0; line < 24; line++) begin
      writes.push_back(window_line(page, line));
      send_write(writes[$]);
    end
    for (waited = 0; waited < 400 && issued_count(writes, 1) == 0; waited++)
      cycles(1);
    if (issued_count(writes, 1) == 0) begin
      fail("flip in entry 5 with writes queued under it and the queue at its reserve was not cancelled within 400 cycles");
      show_open_requests();
      return;
    end
    first_release = issue_cycle_of(open_tag_of(writes[0], 1));
    if (first_release < 0) begin
      fail("the first write queued under the cancelled flip was not the first to leave the queue");
      return;
    end
    for (waited = 0; waited < 400 && open_count(writes, 1) != 0; waited++)
      cycles(1);
    if (open_count(writes, 1) != 0) begin
      fail("writes queued under the cancelled flip did not complete within 400 cycles");
      return;
    end

    // other pages past the drain bound, GO owed
    while (cycle < first_release + 80)
      cycles(1);
    probe = window_line(other, 0);
    send_write(probe);
    watch_write(probe, 60, arrived, issued, answered, done);
    note($sformatf("cancel released its queue from cycle %0d, write to another page on its port in cycle %0d, to device memory %0d",
                   first_release, arrived, issued));
    if (arrived < 0 || issued < 0 || issued - arrived > 12) begin
      fail($sformatf("write to another page, %0d cycles after the cancelled flip in entry 5 released its queue, did not reach device memory within 12 cycles of its port: host_hold raised by a flip still owed a GO",
                     arrived - first_release));
      show_open_requests();
      return;
    end
    probe = window_line(other, 1);
    send_read(probe);
    watch_read(probe, 60, arrived, issued);
    if (arrived < 0 || issued < 0 || issued - arrived > 12) begin
      fail("read of another page did not reach device memory within 12 cycles of its port while the cancelled flip in entry 5 was owed a GO");
      show_open_requests();
      return;
    end

    // late write-back, then its GO, and the re-arm
    while (cycle < first_release + 120)
      cycles(1);
    writeback_queue.push_back(writeback);
    for (waited = 0; waited < 100 && open_tag_of(writeback.address, 1) < 0; waited++)
      cycles(1);
    if (open_tag_of(writeback.address, 1) < 0) begin
      fail("bench: write-back of line 63 was not sent within 100 cycles");
      return;
    end
    void'(send_held_go(page, 63, cycle));
    watch_write(writeback.address, 300, arrived, issued, answered, done);
    if (done < 0) begin
      fail($sformatf("write-back of line 63, on its port in cycle %0d, got no NDR within 300 cycles", arrived));
      show_open_requests();
      return;
    end
    go_cycle = last_go_of(page);
    if (go_cycle < arrived) begin
      fail("bench: GO of line 63 not sent after its write-back");
      return;
    end

    // the GOs of the re-armed flip are held, so that it owes line 63 alone before its next commit
    for (waited = 0; waited < 200 && rearms_of(page) < 1; waited++)
      cycles(1);
    if (rearms_of(page) < 1) begin
      fail($sformatf("cancelled flip in entry 5 did not re-arm within 200 cycles of its last owed GO in cycle %0d",
                     go_cycle));
      return;
    end
    note($sformatf("write-back on its port in cycle %0d, NDR %0d, GO %0d, line 0 claimed again in cycle %0d", arrived,
                   done, go_cycle, line_zero_cycles[page][1]));
    wait_ownership_requests(page, 2 * LINES);
    send_held_gos_except(page, keep);
    wait_gos_sent();

    // An unmarked write queued at the commit cancels the flip with no GO owed. The host keeps RwD credits idle, so
    // the flag stays clear and the flip commits first.
    send_write(window_line(page, 5));
    cycles(20);
    if (issue_cycle_of(open_tag_of(window_line(page, 5), 1)) >= 0) begin
      fail("write of a line whose GO has come passed a to-device flip");
      return;
    end
    if (rwd_credits == 0) begin
      fail("bench: host holds no RwD credit, so the early-cancel flag may be set");
      return;
    end

    // Steady reads of the page keep entries pointing at it. The last GO ends the claim, the write cancels the flip
    // and leaves first, and a write to another page follows 70 cycles after it. That write must wait until the flip
    // re-arms, which the steady reads must not put off.
    stream = 0;
    for (int count = 0; count < 12; count++) begin
      send_read(window_line(page, 8 + stream % 50));
      stream++;
      cycles(2);
    end
    void'(send_held_go(page, 63, cycle));
    go_hold_page.delete(page);
    first_release = -1;
    for (waited = 0; waited < 300 && first_release < 0; waited++) begin
      if (req_queue.size() < 2) begin
        send_read(window_line(page, 8 + stream % 50));
        stream++;
      end
      first_release = issue_cycle_of(open_tag_of(window_line(page, 5), 1));
      cycles(1);
    end
    if (first_release < 0) begin
      fail("flip with a write queued under it at its commit was not cancelled within 300 cycles of its last GO");
      show_open_requests();
      return;
    end
    probe = window_line(other, 2);
    send_write(probe, 0, first_release + 70);
    claim = -1;
    issued = -1;
    arrived = -1;
    for (waited = 0; waited < 600 && (claim < 0 || issued < 0); waited++) begin
      if (claim < 0 && req_queue.size() < 2) begin
        send_read(window_line(page, 8 + stream % 50));
        stream++;
      end
      if (claim < 0 && line_zero_cycles[page].size() >= 3)
        claim = line_zero_cycles[page][2];
      if (arrived < 0)
        arrived = arrival_of(open_tag_of(probe, 1));
      if (issued < 0)
        issued = issue_cycle_of(open_tag_of(probe, 1));
      cycles(1);
    end
    note($sformatf("cancel with no GO owed released its queue from cycle %0d, write to another page on its port in cycle %0d, to device memory %0d, line 0 claimed again in cycle %0d, %0d reads of the page sent",
                   first_release, arrived, issued, claim, stream));
    if (claim < 0)
      fail("cancelled flip in entry 5, owed no GO, was not re-armed within 600 cycles of its first release under steady reads of its page: host requests were not held at the drain bound");
    if (issued < 0)
      fail("write to another page did not reach device memory within 600 cycles");
    else if (claim >= 0 && issued < claim - 12)
      fail($sformatf("write to another page, on its port %0d cycles after the cancelled flip in entry 5 released its queue, reached device memory in cycle %0d, before the flip re-armed in cycle %0d: host requests were not held at the drain bound",
                     arrived - first_release, issued, claim));
    if (claim < 0 || issued < 0) begin
      show_open_requests();
      return;
    end

    go_hold_page.delete();
    wait_granted(page, 1, 4000);
    if (rearms_of(page) != 2)
      fail($sformatf("flip in entry 5 was re-armed %0d times, expected twice", rearms_of(page)));
    wait_idle(8000, "cancels in entry 5");
    reg_expect(REG_CANCEL_COUNT, 32'd2, "CANCEL_COUNT after an early cancel and a cancel at the commit");
    check_flip_counters();
    finish_test();
  endtask

  // Watchdog
  initial begin
    longint limit_ns;
    limit_ns = 400000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1ns);
    fail($sformatf("watchdog: test %s still running after %0d ns", test, limit_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "collide": test_collide();
      "full": test_full();
      "devflip": test_devflip();
      "marked": test_marked();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "reset_min": test_reset_min();
      "writes_inflight": test_writes_inflight();
      "drain": test_drain();
      "regs": test_regs();
      "random": test_random();
      "rearm": test_rearm();
      "handover": test_handover();
      "read_tags": test_read_tags();
      "cancel_count": test_cancel_count();
      "writeback_credit": test_writeback_credit();
      "reserve_cancel": test_reserve_cancel();
      "queued_reads": test_queued_reads();
      "dirty_page": test_dirty_page();
      "drain_go_owed": test_drain_go_owed();
      "cancel_hold": test_cancel_hold();
      default: begin
        fail($sformatf("unknown test %s", name));
        $finish;
      end
    endcase
  endtask

  // +then=a,b runs further tests after the first, each from its own power-on reset, so that one entry of the run
  // list can carry several tests
  initial begin
    string more;
    int comma;
    more = "";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("then=%s", more));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns", test, seed, core_period_ns);
    run_test(test);
    while (more.len() > 0) begin
      comma = 0;
      while (comma < more.len() && more[comma] != ",")
        comma++;
      test = more.substr(0, comma - 1);
      more = comma < more.len() ? more.substr(comma + 1, more.len() - 1) : "";
      $display("test %s", test);
      default_knobs();
      clear_statistics();
      run_test(test);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
