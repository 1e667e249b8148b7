// CXL Type 2 device-coherent memory bridge
module hdmb
  import hdmb_pkg::*;
#(
  parameter int FLIP_ENTRIES = 8
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         m2s_req_valid,
  // Every Req is carried as a read, and the S2M side sets its own meta fields.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   m2s_req_opcode,
  input  logic [2:0]   m2s_req_snp_type,
  input  logic [1:0]   m2s_req_meta_field,
  input  logic [1:0]   m2s_req_meta_value,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  m2s_req_tag,
  input  logic [51:6]  m2s_req_addr,
  input  logic [3:0]   m2s_req_ld_id,
  output logic         m2s_req_credit,

  input  logic         m2s_rwd_valid,
  input  logic [3:0]   m2s_rwd_opcode,
  // The device-memory write channel has no poison or snoop field to carry these in.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   m2s_rwd_snp_type,
  input  logic [1:0]   m2s_rwd_meta_field,
  input  logic [1:0]   m2s_rwd_meta_value,
  input  logic         m2s_rwd_poison,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  m2s_rwd_tag,
  input  logic [51:6]  m2s_rwd_addr,
  input  logic [3:0]   m2s_rwd_ld_id,
  input  logic [63:0]  m2s_rwd_byte_en,
  input  logic [511:0] m2s_rwd_data,
  output logic         m2s_rwd_credit,

  output logic         s2m_ndr_valid,
  output logic [2:0]   s2m_ndr_opcode,
  output logic [1:0]   s2m_ndr_meta_field,
  output logic [1:0]   s2m_ndr_meta_value,
  output logic [15:0]  s2m_ndr_tag,
  output logic [3:0]   s2m_ndr_ld_id,
  input  logic         s2m_ndr_credit,

  output logic         s2m_drs_valid,
  output logic [2:0]   s2m_drs_opcode,
  output logic [1:0]   s2m_drs_meta_field,
  output logic [1:0]   s2m_drs_meta_value,
  output logic [15:0]  s2m_drs_tag,
  output logic [3:0]   s2m_drs_ld_id,
  output logic         s2m_drs_poison,
  output logic [511:0] s2m_drs_data,
  input  logic         s2m_drs_credit,

  output logic         d2h_req_valid,
  output logic [4:0]   d2h_req_opcode,
  output logic [11:0]  d2h_req_cqid,
  output logic         d2h_req_nt,
  output logic [51:6]  d2h_req_addr,
  input  logic         d2h_req_credit,

  input  logic         h2d_rsp_valid,
  input  logic [3:0]   h2d_rsp_opcode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  h2d_rsp_data,
  input  logic [1:0]   h2d_rsp_pre,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]  h2d_rsp_cqid,
  output logic         h2d_rsp_credit,

  output logic         dmem_rreq_valid,
  output logic [51:6]  dmem_rreq_addr,
  output logic [7:0]   dmem_rreq_tag,
  input  logic         dmem_rreq_credit,

  input  logic         dmem_rdat_valid,
  input  logic [7:0]   dmem_rdat_tag,
  input  logic         dmem_rdat_poison,
  input  logic [511:0] dmem_rdat_data,
  output logic         dmem_rdat_credit,

  output logic         dmem_wreq_valid,
  output logic [51:6]  dmem_wreq_addr,
  output logic [7:0]   dmem_wreq_tag,
  output logic [63:0]  dmem_wreq_mask,
  output logic [511:0] dmem_wreq_data,
  input  logic         dmem_wreq_credit,

  input  logic         dmem_wrsp_valid,
  input  logic [7:0]   dmem_wrsp_tag,
  output logic         dmem_wrsp_credit,

  input  logic         dev_req_valid,
  input  logic [16:0]  dev_req_page,
  output logic         dev_req_ready,
  output logic         dev_grant_valid,
  output logic [16:0]  dev_grant_page,
  output logic         dev_recall_valid,
  output logic [16:0]  dev_recall_page,
  output logic [4:0]   dev_recall_id,
  input  logic         dev_recall_ack_valid,
  input  logic [4:0]   dev_recall_ack_id,
  input  logic         dev_clean,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  localparam int F = FLIP_ENTRIES;
  localparam int Q = QUEUE_ENTRIES;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic core_rst_n_sync;
  logic cfg_rst_n_sync;
  logic rst;

  hdmb_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync)
  );

  hdmb_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(cfg_rst_n_sync)
  );

  assign rst = ~core_rst_n_sync;

  // Register file and its crossing
  logic        access;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic [22:0] window_base;

  hdmb_reg_cdc u_reg_cdc (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n_sync),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n_sync),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .access      (access),
    .access_we   (access_we),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  logic       sweep_done;
  logic       dev_clean_seen;
  logic       host_open;
  logic       all_busy;
  logic [4:0] active_flips;
  logic       marked_event;
  logic       response_unmatched;
  logic       go_unmatched;
  logic       ack_unmatched;
  logic       flip_done_event;
  logic [4:0] cancel_event;

  hdmb_regs #(
    .FLIP_ENTRIES(F)
  ) u_regs (
    .clk            (core_clk),
    .rst            (rst),
    .access         (access),
    .access_we      (access_we),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .window_base    (window_base),
    .sweep_done     (sweep_done),
    .dev_clean_seen (dev_clean_seen),
    .host_open      (host_open),
    .all_busy       (all_busy),
    .active_flips   (active_flips),
    .marked_event   (marked_event),
    .unmatched_event({1'b0, ack_unmatched, go_unmatched, response_unmatched}),
    .flip_done_event(flip_done_event),
    .cancel_event   (cancel_event)
  );

  // Host receive side
  logic [4:0]           queue_free_count;
  logic                 decided_read;
  logic                 decided_write;
  logic                 queue_low;
  logic                 wbuf_alloc;
  logic [SLOT_BITS-1:0] wbuf_alloc_slot;
  logic                 wbuf_slot_available;
  logic                 wbuf_write;
  logic [SLOT_BITS-1:0] wbuf_write_slot;
  logic [DATA_BITS-1:0] wbuf_write_data;
  logic                 read_head_valid;
  request_t             read_head;
  logic                 read_pop;
  logic                 write_head_valid;
  request_t             write_head;
  logic                 write_pop;

  hdmb_host_rx u_host_rx (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .sweep_done         (sweep_done),
    .dev_clean          (dev_clean),
    .open               (host_open),
    .dev_clean_seen     (dev_clean_seen),
    .m2s_req_valid      (m2s_req_valid),
    .m2s_req_tag        (m2s_req_tag),
    .m2s_req_addr       (m2s_req_addr),
    .m2s_req_ld_id      (m2s_req_ld_id),
    .m2s_req_credit     (m2s_req_credit),
    .m2s_rwd_valid      (m2s_rwd_valid),
    .m2s_rwd_opcode     (m2s_rwd_opcode),
    .m2s_rwd_tag        (m2s_rwd_tag),
    .m2s_rwd_addr       (m2s_rwd_addr),
    .m2s_rwd_ld_id      (m2s_rwd_ld_id),
    .m2s_rwd_byte_en    (m2s_rwd_byte_en),
    .m2s_rwd_data       (m2s_rwd_data),
    .m2s_rwd_credit     (m2s_rwd_credit),
    .queue_free_count   (queue_free_count),
    .decided_read       (decided_read),
    .decided_write      (decided_write),
    .queue_low          (queue_low),
    .wbuf_alloc         (wbuf_alloc),
    .wbuf_alloc_slot    (wbuf_alloc_slot),
    .wbuf_slot_available(wbuf_slot_available),
    .wbuf_write         (wbuf_write),
    .wbuf_write_slot    (wbuf_write_slot),
    .wbuf_write_data    (wbuf_write_data),
    .read_head_valid    (read_head_valid),
    .read_head          (read_head),
    .read_pop           (read_pop),
    .write_head_valid   (write_head_valid),
    .write_head         (write_head),
    .write_pop          (write_pop)
  );

  // Request pipeline S1 and S2
  logic                 read_allowed;
  logic                 write_allowed;
  logic                 reserve_read;
  logic                 reserve_write;
  logic                 return_read;
  logic                 return_write;
  logic                 lookup_valid;
  logic [PAGE_BITS-1:0] lookup_page;
  logic                 bias_bit;
  logic                 steal_request;
  logic                 steal_urgent;
  logic                 steal_read;

  logic [F-1:0]         flip_valid;
  logic [PAGE_BITS-1:0] flip_page [F];
  logic [LINE_BITS-1:0] s1_line;
  logic [F-1:0]         flip_line_bits;
  logic [F-1:0]         flip_free;
  logic [F-1:0]         flip_rearmed;
  logic                 host_hold;
  logic                 handover_request;
  logic                 pipe_empty;
  logic                 alloc;
  logic [F-1:0]         alloc_entry;
  logic [PAGE_BITS-1:0] alloc_page;
  logic                 alloc_to_device;
  logic [F-1:0]         s2_flip_match;
  logic                 dev_grant_now;
  logic [PAGE_BITS-1:0] dev_grant_now_page;

  logic [Q-1:0]         queue_valid;
  logic [PAGE_BITS-1:0] queue_page [Q];
  logic [Q-1:0]         queue_tail;
  logic                 release_ready;
  logic                 release_write;
  logic                 release_go;
  logic                 enqueue;
  logic [Q-1:0]         enqueue_entry;
  request_t             enqueue_request;
  logic [4:0]           enqueue_flip;
  logic                 enqueue_waiting;
  logic                 enqueue_pred_valid;
  logic [4:0]           enqueue_pred;

  logic                 pass_candidate;
  logic                 pass;
  request_t             pass_request;

  hdmb_lookup #(
    .FLIP_ENTRIES(F)
  ) u_lookup (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .window_base       (window_base),
    .host_open         (host_open),
    .sweep_done        (sweep_done),
    .read_head_valid   (read_head_valid),
    .read_head         (read_head),
    .read_pop          (read_pop),
    .write_head_valid  (write_head_valid),
    .write_head        (write_head),
    .write_pop         (write_pop),
    .dev_req_valid     (dev_req_valid),
    .dev_req_page      (dev_req_page),
    .dev_req_ready     (dev_req_ready),
    .read_allowed      (read_allowed),
    .write_allowed     (write_allowed),
    .reserve_read      (reserve_read),
    .reserve_write     (reserve_write),
    .return_read       (return_read),
    .return_write      (return_write),
    .decided_read      (decided_read),
    .decided_write     (decided_write),
    .lookup_valid      (lookup_valid),
    .lookup_page       (lookup_page),
    .bias_bit          (bias_bit),
    .steal_request     (steal_request),
    .steal_urgent      (steal_urgent),
    .steal_read        (steal_read),
    .flip_valid        (flip_valid),
    .flip_page         (flip_page),
    .s1_line           (s1_line),
    .flip_line_bits    (flip_line_bits),
    .flip_free         (flip_free),
    .flip_rearmed      (flip_rearmed),
    .all_busy          (all_busy),
    .host_hold         (host_hold),
    .handover_request  (handover_request),
    .pipe_empty        (pipe_empty),
    .alloc             (alloc),
    .alloc_entry       (alloc_entry),
    .alloc_page        (alloc_page),
    .alloc_to_device   (alloc_to_device),
    .s2_flip_match     (s2_flip_match),
    .dev_grant_now     (dev_grant_now),
    .dev_grant_now_page(dev_grant_now_page),
    .queue_valid       (queue_valid),
    .queue_page        (queue_page),
    .queue_tail        (queue_tail),
    .release_ready     (release_ready),
    .release_write     (release_write),
    .release_go        (release_go),
    .enqueue           (enqueue),
    .enqueue_entry     (enqueue_entry),
    .enqueue_request   (enqueue_request),
    .enqueue_flip      (enqueue_flip),
    .enqueue_waiting   (enqueue_waiting),
    .enqueue_pred_valid(enqueue_pred_valid),
    .enqueue_pred      (enqueue_pred),
    .pass_candidate    (pass_candidate),
    .pass              (pass),
    .pass_request      (pass_request),
    .marked_event      (marked_event)
  );

  // Bias table
  logic                 biaswr_request;
  logic [PAGE_BITS-1:0] biaswr_page;
  logic                 biaswr_value;
  logic                 biaswr_done;

  hdmb_bias_table u_bias_table (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lookup_valid (lookup_valid),
    .lookup_page  (lookup_page),
    .bias_bit     (bias_bit),
    .write_request(biaswr_request),
    .write_page   (biaswr_page),
    .write_value  (biaswr_value),
    .write_done   (biaswr_done),
    .steal_request(steal_request),
    .steal_urgent (steal_urgent),
    .steal_read   (steal_read),
    .sweep_done   (sweep_done)
  );

  // Flip engine
  logic [F-1:0]         flip_has_queue;
  logic [F-1:0]         flip_has_write;
  logic [F-1:0]         flip_releasing;
  logic                 waiting_any;
  logic [PAGE_BITS-1:0] waiting_page;
  logic                 handover;
  logic [4:0]           handover_entry;
  logic [SLOTS-1:0]     write_live;

  hdmb_flip_engine #(
    .FLIP_ENTRIES(F)
  ) u_flip_engine (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .window_base          (window_base),
    .host_open            (host_open),
    .flip_valid           (flip_valid),
    .flip_page            (flip_page),
    .s1_line              (s1_line),
    .flip_line_bits       (flip_line_bits),
    .flip_free            (flip_free),
    .flip_rearmed         (flip_rearmed),
    .all_busy             (all_busy),
    .host_hold            (host_hold),
    .handover_request     (handover_request),
    .pipe_empty           (pipe_empty),
    .alloc                (alloc),
    .alloc_entry          (alloc_entry),
    .alloc_page           (alloc_page),
    .alloc_to_device      (alloc_to_device),
    .s2_flip_match        (s2_flip_match),
    .dev_grant_now        (dev_grant_now),
    .dev_grant_now_page   (dev_grant_now_page),
    .queue_low            (queue_low),
    .flip_has_queue       (flip_has_queue),
    .flip_has_write       (flip_has_write),
    .flip_releasing       (flip_releasing),
    .waiting_any          (waiting_any),
    .waiting_page         (waiting_page),
    .handover             (handover),
    .handover_entry       (handover_entry),
    .biaswr_request       (biaswr_request),
    .biaswr_page          (biaswr_page),
    .biaswr_value         (biaswr_value),
    .biaswr_done          (biaswr_done),
    .write_live           (write_live),
    .d2h_req_valid        (d2h_req_valid),
    .d2h_req_opcode       (d2h_req_opcode),
    .d2h_req_cqid         (d2h_req_cqid),
    .d2h_req_nt           (d2h_req_nt),
    .d2h_req_addr         (d2h_req_addr),
    .d2h_req_credit       (d2h_req_credit),
    .h2d_rsp_valid        (h2d_rsp_valid),
    .h2d_rsp_opcode       (h2d_rsp_opcode),
    .h2d_rsp_cqid         (h2d_rsp_cqid),
    .h2d_rsp_credit       (h2d_rsp_credit),
    .dev_grant_valid      (dev_grant_valid),
    .dev_grant_page       (dev_grant_page),
    .dev_recall_valid     (dev_recall_valid),
    .dev_recall_page      (dev_recall_page),
    .dev_recall_id        (dev_recall_id),
    .dev_recall_ack_valid (dev_recall_ack_valid),
    .dev_recall_ack_id    (dev_recall_ack_id),
    .active_flips         (active_flips),
    .flip_done_event      (flip_done_event),
    .cancel_event         (cancel_event),
    .go_unmatched         (go_unmatched),
    .ack_unmatched        (ack_unmatched)
  );

  // Conflict queue
  logic     release_valid;
  request_t release_request;

  hdmb_conflict_queue #(
    .FLIP_ENTRIES(F)
  ) u_conflict_queue (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .queue_valid          (queue_valid),
    .queue_page           (queue_page),
    .queue_tail           (queue_tail),
    .free_count           (queue_free_count),
    .enqueue              (enqueue),
    .enqueue_entry        (enqueue_entry),
    .enqueue_request      (enqueue_request),
    .enqueue_flip         (enqueue_flip),
    .enqueue_waiting      (enqueue_waiting),
    .enqueue_pred_valid   (enqueue_pred_valid),
    .enqueue_pred         (enqueue_pred),
    .flip_releasing       (flip_releasing),
    .release_ready        (release_ready),
    .release_write        (release_write),
    .release_go           (release_go),
    .release_valid        (release_valid),
    .release_request      (release_request),
    .flip_has_queue       (flip_has_queue),
    .flip_has_write       (flip_has_write),
    .waiting_any          (waiting_any),
    .waiting_page         (waiting_page),
    .handover             (handover),
    .handover_entry       (handover_entry)
  );

  // S3 and S4
  logic                 wbuf_read;
  logic [SLOT_BITS-1:0] wbuf_read_slot;
  logic [DATA_BITS-1:0] wbuf_read_data;
  logic                 rtag_alloc;
  logic [5:0]           rtag_alloc_index;
  // Read tags are counted in S1 admission, so the table's own flag is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 rtag_available;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TAG_BITS-1:0]  rtag_host_tag;
  logic [3:0]           rtag_ld_id;
  logic                 wslot_set;
  logic [SLOT_BITS-1:0] wslot_index;
  logic [TAG_BITS-1:0]  wslot_host_tag;
  logic [3:0]           wslot_ld_id;
  logic                 wrsp_free;
  logic [SLOT_BITS-1:0] wrsp_free_slot;

  hdmb_issue u_issue (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .pass_candidate  (pass_candidate),
    .pass            (pass),
    .pass_request    (pass_request),
    .release_valid   (release_valid),
    .release_request (release_request),
    .reserve_read    (reserve_read),
    .reserve_write   (reserve_write),
    .return_read     (return_read),
    .return_write    (return_write),
    .read_done       (s2m_drs_valid),
    .read_allowed    (read_allowed),
    .write_allowed   (write_allowed),
    .wbuf_read       (wbuf_read),
    .wbuf_read_slot  (wbuf_read_slot),
    .wbuf_read_data  (wbuf_read_data),
    .rtag_alloc      (rtag_alloc),
    .rtag_alloc_index(rtag_alloc_index),
    .rtag_host_tag   (rtag_host_tag),
    .rtag_ld_id      (rtag_ld_id),
    .wslot_set       (wslot_set),
    .wslot_index     (wslot_index),
    .wslot_host_tag  (wslot_host_tag),
    .wslot_ld_id     (wslot_ld_id),
    .write_arrive      (wbuf_write),
    .write_arrive_slot (wbuf_write_slot),
    .write_enqueue     (enqueue & enqueue_request.write),
    .write_enqueue_slot(enqueue_request.slot),
    .wrsp_free       (wrsp_free),
    .wrsp_free_slot  (wrsp_free_slot),
    .write_live      (write_live),
    .dmem_rreq_valid (dmem_rreq_valid),
    .dmem_rreq_addr  (dmem_rreq_addr),
    .dmem_rreq_tag   (dmem_rreq_tag),
    .dmem_rreq_credit(dmem_rreq_credit),
    .dmem_wreq_valid (dmem_wreq_valid),
    .dmem_wreq_addr  (dmem_wreq_addr),
    .dmem_wreq_tag   (dmem_wreq_tag),
    .dmem_wreq_mask  (dmem_wreq_mask),
    .dmem_wreq_data  (dmem_wreq_data),
    .dmem_wreq_credit(dmem_wreq_credit)
  );

  // Write-data buffer
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] wbuf_free_count;
  /* verilator lint_on UNUSEDSIGNAL */

  hdmb_write_buffer u_write_buffer (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .alloc         (wbuf_alloc),
    .alloc_slot    (wbuf_alloc_slot),
    .slot_available(wbuf_slot_available),
    .write         (wbuf_write),
    .write_slot    (wbuf_write_slot),
    .write_data    (wbuf_write_data),
    .read          (wbuf_read),
    .read_slot     (wbuf_read_slot),
    .read_data     (wbuf_read_data),
    .free          (wrsp_free),
    .free_slot     (wrsp_free_slot),
    .free_count    (wbuf_free_count)
  );

  // Responses to the host
  hdmb_response u_response (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .open              (host_open),
    .dmem_rdat_valid   (dmem_rdat_valid),
    .dmem_rdat_tag     (dmem_rdat_tag),
    .dmem_rdat_poison  (dmem_rdat_poison),
    .dmem_rdat_data    (dmem_rdat_data),
    .dmem_rdat_credit  (dmem_rdat_credit),
    .dmem_wrsp_valid   (dmem_wrsp_valid),
    .dmem_wrsp_tag     (dmem_wrsp_tag),
    .dmem_wrsp_credit  (dmem_wrsp_credit),
    .s2m_drs_valid     (s2m_drs_valid),
    .s2m_drs_opcode    (s2m_drs_opcode),
    .s2m_drs_meta_field(s2m_drs_meta_field),
    .s2m_drs_meta_value(s2m_drs_meta_value),
    .s2m_drs_tag       (s2m_drs_tag),
    .s2m_drs_ld_id     (s2m_drs_ld_id),
    .s2m_drs_poison    (s2m_drs_poison),
    .s2m_drs_data      (s2m_drs_data),
    .s2m_drs_credit    (s2m_drs_credit),
    .s2m_ndr_valid     (s2m_ndr_valid),
    .s2m_ndr_opcode    (s2m_ndr_opcode),
    .s2m_ndr_meta_field(s2m_ndr_meta_field),
    .s2m_ndr_meta_value(s2m_ndr_meta_value),
    .s2m_ndr_tag       (s2m_ndr_tag),
    .s2m_ndr_ld_id     (s2m_ndr_ld_id),
    .s2m_ndr_credit    (s2m_ndr_credit),
    .rtag_alloc        (rtag_alloc),
    .rtag_alloc_index  (rtag_alloc_index),
    .rtag_available    (rtag_available),
    .rtag_host_tag     (rtag_host_tag),
    .rtag_ld_id        (rtag_ld_id),
    .wslot_set         (wslot_set),
    .wslot_index       (wslot_index),
    .wslot_host_tag    (wslot_host_tag),
    .wslot_ld_id       (wslot_ld_id),
    .wrsp_free         (wrsp_free),
    .wrsp_free_slot    (wrsp_free_slot),
    .unmatched_event   (response_unmatched)
  );

endmodule
