// Reset driver for check_xreset.sh
`timescale 1ns/1ps

module hdmb_xreset_tb;

  // Inputs, all held at 0 apart from the clocks and resets
  logic core_clk = 0, cfg_clk = 0, core_rst_n = 1, cfg_rst_n = 1, scan_en = 0, test_mode = 0;
  logic [15:0] scan_in = '0;
  logic m2s_req_valid = 0, m2s_rwd_valid = 0, m2s_rwd_poison = 0;
  logic [3:0] m2s_req_opcode = '0, m2s_req_ld_id = '0, m2s_rwd_opcode = '0, m2s_rwd_ld_id = '0;
  logic [2:0] m2s_req_snp_type = '0, m2s_rwd_snp_type = '0;
  logic [1:0] m2s_req_meta_field = '0, m2s_req_meta_value = '0, m2s_rwd_meta_field = '0, m2s_rwd_meta_value = '0;
  logic [15:0] m2s_req_tag = '0, m2s_rwd_tag = '0;
  logic [51:6] m2s_req_addr = '0, m2s_rwd_addr = '0;
  logic [63:0] m2s_rwd_byte_en = '0;
  logic [511:0] m2s_rwd_data = '0, dmem_rdat_data = '0;
  logic s2m_ndr_credit = 0, s2m_drs_credit = 0, d2h_req_credit = 0, dmem_rreq_credit = 0, dmem_wreq_credit = 0;
  logic h2d_rsp_valid = 0, dmem_rdat_valid = 0, dmem_rdat_poison = 0, dmem_wrsp_valid = 0;
  logic [3:0] h2d_rsp_opcode = '0;
  logic [11:0] h2d_rsp_data = '0, h2d_rsp_cqid = '0;
  logic [1:0] h2d_rsp_pre = '0;
  logic [7:0] dmem_rdat_tag = '0, dmem_wrsp_tag = '0, reg_addr = '0;
  logic dev_req_valid = 0, dev_recall_ack_valid = 0, dev_clean = 0, reg_req = 0, reg_we = 0;
  logic [16:0] dev_req_page = '0;
  logic [4:0] dev_recall_ack_id = '0;
  logic [31:0] reg_wdata = '0;

  // Outputs
  logic [15:0] scan_out;
  logic m2s_req_credit, m2s_rwd_credit, s2m_ndr_valid, s2m_drs_valid, s2m_drs_poison, d2h_req_valid, d2h_req_nt;
  logic h2d_rsp_credit, dmem_rreq_valid, dmem_rdat_credit, dmem_wreq_valid, dmem_wrsp_credit;
  logic dev_req_ready, dev_grant_valid, dev_recall_valid, reg_ack;
  logic [2:0] s2m_ndr_opcode, s2m_drs_opcode;
  logic [1:0] s2m_ndr_meta_field, s2m_ndr_meta_value, s2m_drs_meta_field, s2m_drs_meta_value;
  logic [15:0] s2m_ndr_tag, s2m_drs_tag;
  logic [3:0] s2m_ndr_ld_id, s2m_drs_ld_id;
  logic [511:0] s2m_drs_data, dmem_wreq_data;
  logic [4:0] d2h_req_opcode, dev_recall_id;
  logic [11:0] d2h_req_cqid;
  logic [51:6] d2h_req_addr, dmem_rreq_addr, dmem_wreq_addr;
  logic [7:0] dmem_rreq_tag, dmem_wreq_tag;
  logic [63:0] dmem_wreq_mask;
  logic [16:0] dev_grant_page, dev_recall_page;
  logic [31:0] reg_rdata;

  hdmb dut (.*);

  always #0.5 core_clk = ~core_clk;
  always #5 cfg_clk = ~cfg_clk;

  // Control outputs, listed in the order of their bits
  logic [29:0] controls;
  string names [30] = '{
    "m2s_req_credit", "m2s_rwd_credit", "s2m_ndr_valid", "s2m_drs_valid", "d2h_req_valid", "h2d_rsp_credit",
    "dmem_rreq_valid", "dmem_rdat_credit", "dmem_wreq_valid", "dmem_wrsp_credit", "dev_req_ready",
    "dev_grant_valid", "dev_recall_valid", "reg_ack",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]",
    "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]",
    "scan_out[13]", "scan_out[14]", "scan_out[15]"};
  assign controls = {scan_out[15:0], reg_ack, dev_recall_valid, dev_grant_valid, dev_req_ready,
                     dmem_wrsp_credit, dmem_wreq_valid, dmem_rdat_credit, dmem_rreq_valid, h2d_rsp_credit,
                     d2h_req_valid, s2m_drs_valid, s2m_ndr_valid, m2s_rwd_credit, m2s_req_credit};

  // Minimum reset lengths
  // Both resets fall before the first clock edge, since the synchronizers clear on that edge and not on a low
  // level at time 0. cfg_rst_n then sees exactly two cfg_clk edges and core_rst_n 22 core_clk edges, both
  // released between edges.
  logic released = 0;
  initial begin
    if ($test$plusargs("dev_clean")) begin
      dev_clean = 1;
    end
    foreach (names[bit_index]) begin
      $display("name %0d %s", bit_index, names[bit_index]);
    end
    #0.1;
    core_rst_n = 0;
    cfg_rst_n = 0;
    #20.2 cfg_rst_n = 1;
    #2 core_rst_n = 1;
    released = 1;
  end

  // One line for every core_clk falling edge after release, with the time since core_rst_n rose
  always @(negedge core_clk) begin
    if (released) begin
      $display("controls %0.1f %b", $realtime - 22.3, controls);
    end
  end

  // The response payloads are not reset and nothing loads them here, so they show whether the starts differed.
  initial begin
    #(22.3 + 600);
    $display("payload %h %h", s2m_drs_data[63:0], dmem_wreq_data[63:0]);
    $display("done");
    $finish;
  end

endmodule
