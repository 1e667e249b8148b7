// S3 of the request pipeline and the device-memory request registers.
// S3 takes either the request passing S2 or a released queue entry (the release has left a bubble for
// it, so they never meet) and records the response tag. The write data is read in the S2 cycle, for every
// write in S2 whether it passes or not, so header and data reach the port registers together after S3.
// Read tags and both request credit pools are counted here and offered to the S1 admission as registered
// flags, because a request is admitted only with its resources reserved.
module hdmb_issue
  import hdmb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  pass_candidate,
  input  logic                  pass,
  input  request_t              pass_request,
  input  logic                  release_valid,
  input  request_t              release_request,

  input  logic                  reserve_read,
  input  logic                  reserve_write,
  input  logic                  return_read,
  input  logic                  return_write,
  input  logic                  read_done,
  output logic                  read_allowed,
  output logic                  write_allowed,

  output logic                  wbuf_read,
  output logic [SLOT_BITS-1:0]  wbuf_read_slot,
  input  logic [DATA_BITS-1:0]  wbuf_read_data,

  output logic                  rtag_alloc,
  input  logic [5:0]            rtag_alloc_index,
  output logic [TAG_BITS-1:0]   rtag_host_tag,
  output logic [LD_ID_BITS-1:0] rtag_ld_id,
  output logic                  wslot_set,
  output logic [SLOT_BITS-1:0]  wslot_index,
  output logic [TAG_BITS-1:0]   wslot_host_tag,
  output logic [LD_ID_BITS-1:0] wslot_ld_id,

  input  logic                  write_arrive,
  input  logic [SLOT_BITS-1:0]  write_arrive_slot,
  input  logic                  write_enqueue,
  input  logic [SLOT_BITS-1:0]  write_enqueue_slot,
  input  logic                  wrsp_free,
  input  logic [SLOT_BITS-1:0]  wrsp_free_slot,
  output logic [SLOTS-1:0]      write_live,

  output logic                  dmem_rreq_valid,
  output logic [ADDR_BITS-1:0]  dmem_rreq_addr,
  output logic [7:0]            dmem_rreq_tag,
  input  logic                  dmem_rreq_credit,

  output logic                  dmem_wreq_valid,
  output logic [ADDR_BITS-1:0]  dmem_wreq_addr,
  output logic [7:0]            dmem_wreq_tag,
  output logic [MASK_BITS-1:0]  dmem_wreq_mask,
  output logic [DATA_BITS-1:0]  dmem_wreq_data,
  input  logic                  dmem_wreq_credit
);

  // S3
  logic     s3_valid;
  request_t s3_request;
  logic     s3_clk;

  hdmb_clock_gate u_s3_gate (
    .clk        (clk),
    .enable     (pass_candidate | release_valid),
    .test_enable(scan_en),
    .gclk       (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= pass | release_valid;
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_request <= release_valid ? release_request : pass_request;
  end

  // Buffer read in the S2 cycle
  assign wbuf_read = (pass_candidate & pass_request.write) | (release_valid & release_request.write);
  assign wbuf_read_slot = release_valid ? release_request.slot : pass_request.slot;

  // Response tables
  assign rtag_alloc = s3_valid & ~s3_request.write;
  assign rtag_host_tag = s3_request.tag;
  assign rtag_ld_id = s3_request.ld_id;

  assign wslot_set = s3_valid & s3_request.write;
  assign wslot_index = s3_request.slot;
  assign wslot_host_tag = s3_request.tag;
  assign wslot_ld_id = s3_request.ld_id;

  // Live writes
  // A write is live from its arrival in the buffer until S2 queues it, and again from its release
  // until its response. A write that passes S2 stays live throughout.
  logic [SLOTS-1:0] live;
  logic [SLOTS-1:0] live_set;
  logic [SLOTS-1:0] live_clear;

  assign live_set = (SLOTS'(write_arrive) << write_arrive_slot)
                  | (SLOTS'(release_valid & release_request.write) << release_request.slot);
  assign live_clear = (SLOTS'(write_enqueue) << write_enqueue_slot) | (SLOTS'(wrsp_free) << wrsp_free_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
    end else begin
      live <= (live & ~live_clear) | live_set;
    end
  end

  assign write_live = live;

  // Device-memory read request registers
  logic rreq_valid_q;
  logic rreq_clk;

  hdmb_clock_gate u_rreq_gate (
    .clk        (clk),
    .enable     (rtag_alloc),
    .test_enable(scan_en),
    .gclk       (rreq_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rreq_valid_q <= 1'b0;
    end else begin
      rreq_valid_q <= rtag_alloc;
    end
  end

  always_ff @(posedge rreq_clk) begin
    dmem_rreq_addr <= s3_request.addr;
    dmem_rreq_tag <= {2'b00, rtag_alloc_index};
  end

  assign dmem_rreq_valid = rreq_valid_q & ~rst;

  // Device-memory write request registers
  logic wreq_valid_q;
  logic wreq_clk;

  hdmb_clock_gate u_wreq_gate (
    .clk        (clk),
    .enable     (wslot_set),
    .test_enable(scan_en),
    .gclk       (wreq_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      wreq_valid_q <= 1'b0;
    end else begin
      wreq_valid_q <= wslot_set;
    end
  end

  always_ff @(posedge wreq_clk) begin
    dmem_wreq_addr <= s3_request.addr;
    dmem_wreq_tag <= {2'b00, s3_request.slot};
    dmem_wreq_mask <= s3_request.mask;
    dmem_wreq_data <= wbuf_read_data;
  end

  assign dmem_wreq_valid = wreq_valid_q & ~rst;

  // Credit and tag pools
  // Every pool moves down by at most one a cycle, so the next allowed flag needs only the
  // registered count class and the number of increments.
  logic       rreq_credit_q;
  logic       wreq_credit_q;
  logic [7:0] rreq_credits;
  logic [7:0] wreq_credits;
  logic [6:0] read_tags;
  logic [1:0] read_credit_up;
  logic [1:0] read_tag_up;
  logic [1:0] write_credit_up;
  logic       read_credit_next;
  logic       read_tag_next;
  logic       write_credit_next;

  assign read_credit_up = 2'(rreq_credit_q) + 2'(return_read);
  assign read_tag_up = 2'(read_done) + 2'(return_read);
  assign write_credit_up = 2'(wreq_credit_q) + 2'(return_write);

  assign read_credit_next = (rreq_credits > 8'd1)
                          | ((rreq_credits == 8'd1) & (~reserve_read | (read_credit_up != 2'd0)))
                          | ((read_credit_up != 2'd0) & ~reserve_read)
                          | (read_credit_up == 2'd2);
  assign read_tag_next = (read_tags > 7'd1)
                       | ((read_tags == 7'd1) & (~reserve_read | (read_tag_up != 2'd0)))
                       | ((read_tag_up != 2'd0) & ~reserve_read)
                       | (read_tag_up == 2'd2);
  assign write_credit_next = (wreq_credits > 8'd1)
                           | ((wreq_credits == 8'd1) & (~reserve_write | (write_credit_up != 2'd0)))
                           | ((write_credit_up != 2'd0) & ~reserve_write)
                           | (write_credit_up == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      rreq_credit_q <= 1'b0;
      wreq_credit_q <= 1'b0;
      rreq_credits <= 8'd0;
      wreq_credits <= 8'd0;
      read_tags <= 7'(READ_TAGS);
      read_allowed <= 1'b0;
      write_allowed <= 1'b0;
    end else begin
      rreq_credit_q <= dmem_rreq_credit;
      wreq_credit_q <= dmem_wreq_credit;
      rreq_credits <= rreq_credits + 8'(read_credit_up) - 8'(reserve_read);
      wreq_credits <= wreq_credits + 8'(write_credit_up) - 8'(reserve_write);
      read_tags <= read_tags + 7'(read_tag_up) - 7'(reserve_read);
      read_allowed <= read_credit_next & read_tag_next;
      write_allowed <= write_credit_next;
    end
  end

endmodule
