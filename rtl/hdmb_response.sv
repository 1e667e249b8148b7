// Device-memory responses back to the host as S2M DRS and NDR.
// Read data and write responses are registered at the boundary, matched against the read-tag table and the
// write-slot table in the next cycle, and leave through the S2M output registers one cycle later. A response
// whose tag is not outstanding is dropped and reported. Device-memory credits are the host's S2M credits passed
// through one for one, so every response that arrives already has its host credit and is never held.
module hdmb_response (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // Credits pass through from reset release, before the host channels open, so open is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         open,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         dmem_rdat_valid,
  input  logic [7:0]   dmem_rdat_tag,
  input  logic         dmem_rdat_poison,
  input  logic [511:0] dmem_rdat_data,
  output logic         dmem_rdat_credit,

  input  logic         dmem_wrsp_valid,
  input  logic [7:0]   dmem_wrsp_tag,
  output logic         dmem_wrsp_credit,

  output logic         s2m_drs_valid,
  output logic [2:0]   s2m_drs_opcode,
  output logic [1:0]   s2m_drs_meta_field,
  output logic [1:0]   s2m_drs_meta_value,
  output logic [15:0]  s2m_drs_tag,
  output logic [3:0]   s2m_drs_ld_id,
  output logic         s2m_drs_poison,
  output logic [511:0] s2m_drs_data,
  input  logic         s2m_drs_credit,

  output logic         s2m_ndr_valid,
  output logic [2:0]   s2m_ndr_opcode,
  output logic [1:0]   s2m_ndr_meta_field,
  output logic [1:0]   s2m_ndr_meta_value,
  output logic [15:0]  s2m_ndr_tag,
  output logic [3:0]   s2m_ndr_ld_id,
  input  logic         s2m_ndr_credit,

  input  logic         rtag_alloc,
  output logic [5:0]   rtag_alloc_index,
  output logic         rtag_available,
  input  logic [15:0]  rtag_host_tag,
  input  logic [3:0]   rtag_ld_id,

  input  logic         wslot_set,
  input  logic [5:0]   wslot_index,
  input  logic [15:0]  wslot_host_tag,
  input  logic [3:0]   wslot_ld_id,

  output logic         wrsp_free,
  output logic [5:0]   wrsp_free_slot,

  output logic         unmatched_event
);

  localparam logic [2:0] OPCODE_MEM_DATA = 3'b000;
  localparam logic [2:0] OPCODE_CMP = 3'b000;
  localparam logic [1:0] META_FIELD_NO_OP = 2'b11;

  // Boundary input registers
  logic         rdat_valid_q;
  logic [7:0]   rdat_tag_q;
  logic         rdat_poison_q;
  logic [511:0] rdat_data_q;
  logic         wrsp_valid_q;
  logic [7:0]   wrsp_tag_q;
  logic         drs_credit_in_q;
  logic         ndr_credit_in_q;
  logic         rdat_in_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdat_valid_q <= 1'b0;
      wrsp_valid_q <= 1'b0;
      drs_credit_in_q <= 1'b0;
      ndr_credit_in_q <= 1'b0;
    end else begin
      rdat_valid_q <= dmem_rdat_valid;
      wrsp_valid_q <= dmem_wrsp_valid;
      drs_credit_in_q <= s2m_drs_credit;
      ndr_credit_in_q <= s2m_ndr_credit;
    end
  end

  always_ff @(posedge clk) begin
    rdat_tag_q <= dmem_rdat_tag;
    wrsp_tag_q <= dmem_wrsp_tag;
  end

  hdmb_clock_gate u_rdat_gate (
    .clk        (clk),
    .enable     (dmem_rdat_valid),
    .test_enable(scan_en),
    .gclk       (rdat_in_clk)
  );

  always_ff @(posedge rdat_in_clk) begin
    rdat_poison_q <= dmem_rdat_poison;
    rdat_data_q <= dmem_rdat_data;
  end

  // Read-tag table
  logic [63:0] read_valid;
  logic [15:0] read_host_tag [64];
  logic [3:0]  read_ld_id [64];
  logic [5:0]  rdat_index;
  logic        rdat_match;
  logic        rdat_dropped;

  assign rdat_index = rdat_tag_q[5:0];
  assign rdat_match = rdat_valid_q & (rdat_tag_q[7:6] == 2'b00) & read_valid[rdat_index];
  assign rdat_dropped = rdat_valid_q & ~rdat_match;

  // Free read tags, find-first in two levels of eight
  // free_tags excludes next_tag, which rtag_alloc takes.
  logic [63:0] free_tags;
  logic [5:0]  next_tag;
  logic        next_tag_valid;
  logic [7:0]  group_free;
  logic [2:0]  first_group;
  logic [7:0]  first_group_bits;
  logic [2:0]  first_bit;
  logic        first_found;
  logic [5:0]  first_tag;
  logic        take;
  logic        take_first;
  logic        take_returned;
  logic [63:0] clear_mask;
  logic [63:0] set_mask;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_free[g] = |free_tags[8*g +: 8];
    end

    first_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_free[g]) begin
        first_group = 3'(g);
      end
    end

    first_group_bits = free_tags[8*first_group +: 8];

    first_bit = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (first_group_bits[b]) begin
        first_bit = 3'(b);
      end
    end
  end

  assign first_found = |group_free;
  assign first_tag = {first_group, first_bit};

  assign take = rtag_alloc | ~next_tag_valid;
  assign take_first = take & first_found;
  assign take_returned = take & ~first_found & rdat_match;

  assign clear_mask = 64'(take_first) << first_tag;
  assign set_mask = 64'(rdat_match && !take_returned) << rdat_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_tags <= ~64'd1;
      next_tag <= 6'd0;
      next_tag_valid <= 1'b1;
    end else begin
      free_tags <= (free_tags & ~clear_mask) | set_mask;
      if (take_first) begin
        next_tag <= first_tag;
      end else if (take_returned) begin
        next_tag <= rdat_index;
      end
      if (take) begin
        next_tag_valid <= first_found | rdat_match;
      end
    end
  end

  assign rtag_alloc_index = next_tag;
  assign rtag_available = next_tag_valid;

  // Read-tag entries
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      if (rdat_match) begin
        read_valid[rdat_index] <= 1'b0;
      end
      if (rtag_alloc) begin
        read_valid[next_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rtag_alloc) begin
      read_host_tag[next_tag] <= rtag_host_tag;
      read_ld_id[next_tag] <= rtag_ld_id;
    end
  end

  // Write-slot table
  logic [63:0] write_valid;
  logic [15:0] write_host_tag [64];
  logic [3:0]  write_ld_id [64];
  logic [5:0]  wrsp_index;
  logic        wrsp_match;
  logic        wrsp_dropped;

  assign wrsp_index = wrsp_tag_q[5:0];
  assign wrsp_match = wrsp_valid_q & (wrsp_tag_q[7:6] == 2'b00) & write_valid[wrsp_index];
  assign wrsp_dropped = wrsp_valid_q & ~wrsp_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
    end else begin
      if (wrsp_match) begin
        write_valid[wrsp_index] <= 1'b0;
      end
      if (wslot_set) begin
        write_valid[wslot_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wslot_set) begin
      write_host_tag[wslot_index] <= wslot_host_tag;
      write_ld_id[wslot_index] <= wslot_ld_id;
    end
  end

  // DRS output registers
  logic         drs_valid_q;
  logic [15:0]  drs_tag_q;
  logic [3:0]   drs_ld_id_q;
  logic         drs_poison_q;
  logic [511:0] drs_data_q;
  logic         drs_out_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      drs_valid_q <= 1'b0;
    end else begin
      drs_valid_q <= rdat_match;
    end
  end

  always_ff @(posedge clk) begin
    if (rdat_valid_q) begin
      drs_tag_q <= read_host_tag[rdat_index];
      drs_ld_id_q <= read_ld_id[rdat_index];
    end
  end

  hdmb_clock_gate u_drs_gate (
    .clk        (clk),
    .enable     (rdat_valid_q),
    .test_enable(scan_en),
    .gclk       (drs_out_clk)
  );

  always_ff @(posedge drs_out_clk) begin
    drs_poison_q <= rdat_poison_q;
    drs_data_q <= rdat_data_q;
  end

  // NDR output registers and slot release
  logic        ndr_valid_q;
  logic [15:0] ndr_tag_q;
  logic [3:0]  ndr_ld_id_q;
  logic [5:0]  free_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ndr_valid_q <= 1'b0;
    end else begin
      ndr_valid_q <= wrsp_match;
    end
  end

  always_ff @(posedge clk) begin
    if (wrsp_valid_q) begin
      ndr_tag_q <= write_host_tag[wrsp_index];
      ndr_ld_id_q <= write_ld_id[wrsp_index];
      free_slot_q <= wrsp_index;
    end
  end

  // Dropped responses
  logic unmatched_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      unmatched_q <= 1'b0;
    end else begin
      unmatched_q <= rdat_dropped | wrsp_dropped;
    end
  end

  // Credit pass-through
  logic rdat_credit_q;
  logic wrsp_credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdat_credit_q <= 1'b0;
      wrsp_credit_q <= 1'b0;
    end else begin
      rdat_credit_q <= drs_credit_in_q;
      wrsp_credit_q <= ndr_credit_in_q;
    end
  end

  // Outputs
  assign s2m_drs_valid = drs_valid_q & ~rst;
  assign s2m_drs_opcode = OPCODE_MEM_DATA;
  assign s2m_drs_meta_field = META_FIELD_NO_OP;
  assign s2m_drs_meta_value = 2'b00;
  assign s2m_drs_tag = drs_tag_q;
  assign s2m_drs_ld_id = drs_ld_id_q;
  assign s2m_drs_poison = drs_poison_q;
  assign s2m_drs_data = drs_data_q;

  assign s2m_ndr_valid = ndr_valid_q & ~rst;
  assign s2m_ndr_opcode = OPCODE_CMP;
  assign s2m_ndr_meta_field = META_FIELD_NO_OP;
  assign s2m_ndr_meta_value = 2'b00;
  assign s2m_ndr_tag = ndr_tag_q;
  assign s2m_ndr_ld_id = ndr_ld_id_q;

  assign dmem_rdat_credit = rdat_credit_q & ~rst;
  assign dmem_wrsp_credit = wrsp_credit_q & ~rst;

  assign wrsp_free = ndr_valid_q;
  assign wrsp_free_slot = free_slot_q;
  assign unmatched_event = unmatched_q;

  // Protocol checks
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(rtag_alloc && !next_tag_valid));
      assert (!(wslot_set && write_valid[wslot_index] && !(wrsp_match && wrsp_index == wslot_index)));
    end
  end

endmodule
