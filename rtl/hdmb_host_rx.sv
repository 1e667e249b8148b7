// M2S receive side: boundary registers, header FIFOs and the Req and RwD credit pools.
// A credit goes out only while the conflict queue can take every request that holds a credit and has
// not yet left S2, and a read credit also leaves at least RWD_RESERVE entries to writes. A write credit
// takes a write-buffer slot at once, and the RwD data is written into that slot from the boundary register.
module hdmb_host_rx
  import hdmb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  sweep_done,
  input  logic                  dev_clean,
  output logic                  open,
  output logic                  dev_clean_seen,

  input  logic                  m2s_req_valid,
  input  logic [TAG_BITS-1:0]   m2s_req_tag,
  input  logic [ADDR_BITS-1:0]  m2s_req_addr,
  input  logic [LD_ID_BITS-1:0] m2s_req_ld_id,
  output logic                  m2s_req_credit,

  input  logic                  m2s_rwd_valid,
  input  logic [3:0]            m2s_rwd_opcode,
  input  logic [TAG_BITS-1:0]   m2s_rwd_tag,
  input  logic [ADDR_BITS-1:0]  m2s_rwd_addr,
  input  logic [LD_ID_BITS-1:0] m2s_rwd_ld_id,
  input  logic [MASK_BITS-1:0]  m2s_rwd_byte_en,
  input  logic [DATA_BITS-1:0]  m2s_rwd_data,
  output logic                  m2s_rwd_credit,

  input  logic [4:0]            queue_free_count,
  input  logic                  decided_read,
  input  logic                  decided_write,
  output logic                  queue_low,

  output logic                  wbuf_alloc,
  input  logic [SLOT_BITS-1:0]  wbuf_alloc_slot,
  input  logic                  wbuf_slot_available,
  output logic                  wbuf_write,
  output logic [SLOT_BITS-1:0]  wbuf_write_slot,
  output logic [DATA_BITS-1:0]  wbuf_write_data,

  output logic                  read_head_valid,
  output request_t              read_head,
  input  logic                  read_pop,
  output logic                  write_head_valid,
  output request_t              write_head,
  input  logic                  write_pop
);

  localparam int DEPTH = HEADER_FIFO_DEPTH;

  // Channel opening
  logic dev_clean_q;
  logic open_q;
  logic seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      dev_clean_q <= 1'b0;
      seen_q <= 1'b0;
      open_q <= 1'b0;
    end else begin
      dev_clean_q <= dev_clean;
      seen_q <= seen_q | dev_clean_q;
      open_q <= sweep_done & seen_q;
    end
  end

  assign open = open_q;
  assign dev_clean_seen = seen_q;

  // Req boundary register
  logic                  req_valid_q;
  logic [TAG_BITS-1:0]   req_tag_q;
  logic [ADDR_BITS-1:0]  req_addr_q;
  logic [LD_ID_BITS-1:0] req_ld_id_q;
  logic                  req_clk;

  hdmb_clock_gate u_req_gate (
    .clk        (clk),
    .enable     (m2s_req_valid),
    .test_enable(scan_en),
    .gclk       (req_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= m2s_req_valid;
    end
  end

  always_ff @(posedge req_clk) begin
    req_tag_q <= m2s_req_tag;
    req_addr_q <= m2s_req_addr;
    req_ld_id_q <= m2s_req_ld_id;
  end

  // RwD boundary register
  logic                  rwd_valid_q;
  logic                  rwd_partial_q;
  logic [TAG_BITS-1:0]   rwd_tag_q;
  logic [ADDR_BITS-1:0]  rwd_addr_q;
  logic [LD_ID_BITS-1:0] rwd_ld_id_q;
  logic [MASK_BITS-1:0]  rwd_byte_en_q;
  logic [DATA_BITS-1:0]  rwd_data_q;
  logic                  rwd_clk;

  hdmb_clock_gate u_rwd_gate (
    .clk        (clk),
    .enable     (m2s_rwd_valid),
    .test_enable(scan_en),
    .gclk       (rwd_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rwd_valid_q <= 1'b0;
    end else begin
      rwd_valid_q <= m2s_rwd_valid;
    end
  end

  always_ff @(posedge rwd_clk) begin
    rwd_partial_q <= m2s_rwd_opcode == M2S_RWD_MEMWRPTL;
    rwd_tag_q <= m2s_rwd_tag;
    rwd_addr_q <= m2s_rwd_addr;
    rwd_ld_id_q <= m2s_rwd_ld_id;
    rwd_byte_en_q <= m2s_rwd_byte_en;
    rwd_data_q <= m2s_rwd_data;
  end

  // Reserved write slots, in credit order
  logic [SLOT_BITS-1:0] slot_fifo [DEPTH];
  logic [2:0]           slot_write_ptr;
  logic [2:0]           slot_read_ptr;
  logic [SLOT_BITS-1:0] rwd_slot;

  assign rwd_slot = slot_fifo[slot_read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_write_ptr <= 3'd0;
      slot_read_ptr <= 3'd0;
    end else begin
      if (wbuf_alloc) begin
        slot_write_ptr <= slot_write_ptr + 3'd1;
      end
      if (rwd_valid_q) begin
        slot_read_ptr <= slot_read_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wbuf_alloc) begin
      slot_fifo[slot_write_ptr] <= wbuf_alloc_slot;
    end
  end

  // Write data into its slot
  assign wbuf_write = rwd_valid_q;
  assign wbuf_write_slot = rwd_slot;
  assign wbuf_write_data = rwd_data_q;

  // Boundary requests in pipeline form
  request_t req_in;
  request_t rwd_in;

  always_comb begin
    req_in = '0;
    req_in.write = 1'b0;
    req_in.tag = req_tag_q;
    req_in.ld_id = req_ld_id_q;
    req_in.addr = req_addr_q;

    rwd_in.write = 1'b1;
    rwd_in.tag = rwd_tag_q;
    rwd_in.ld_id = rwd_ld_id_q;
    rwd_in.addr = rwd_addr_q;
    rwd_in.slot = rwd_slot;
    rwd_in.mask = rwd_partial_q ? rwd_byte_en_q : '1;
  end

  // Header FIFOs
  // Channel 0 carries Req and channel 1 RwD. Read entries leave slot and mask at zero, and
  // synthesis drops those constant bits.
  logic     push [2];
  request_t push_data [2];
  logic     pop [2];
  logic     head_valid [2];
  request_t head [2];

  assign push[0] = req_valid_q;
  assign push[1] = rwd_valid_q;
  assign push_data[0] = req_in;
  assign push_data[1] = rwd_in;
  assign pop[0] = read_pop;
  assign pop[1] = write_pop;

  for (genvar c = 0; c < 2; c++) begin : g_fifo
    request_t   storage [DEPTH];
    logic [2:0] write_ptr;
    logic [2:0] read_ptr;
    logic [3:0] count;
    logic       empty;
    logic       bypass;
    logic       store;
    logic       take;

    assign empty = count == 4'd0;
    assign bypass = empty & pop[c];
    assign store = push[c] & ~bypass;
    assign take = pop[c] & ~empty;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr <= 3'd0;
        read_ptr <= 3'd0;
        count <= 4'd0;
      end else begin
        if (store) begin
          write_ptr <= write_ptr + 3'd1;
        end
        if (take) begin
          read_ptr <= read_ptr + 3'd1;
        end
        count <= count + 4'(store) - 4'(take);
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic     entry_clk;
      request_t entry_data;

      hdmb_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (store & (write_ptr == 3'(e))),
        .test_enable(scan_en),
        .gclk       (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= push_data[c];
      end

      assign storage[e] = entry_data;
    end

    assign head_valid[c] = ~empty | push[c];
    assign head[c] = empty ? push_data[c] : storage[read_ptr];
  end

  assign read_head_valid = head_valid[0];
  assign read_head = head[0];
  assign write_head_valid = head_valid[1];
  assign write_head = head[1];

  // Credit pools
  // Writes given credit count toward the RwD reserve, so reads leave the larger of the two. Reads also
  // leave room for a write credit in the same cycle, which keeps the two decisions independent.
  logic [3:0] read_held;
  logic [3:0] write_held;
  logic [5:0] pending_read;
  logic [5:0] pending_write;
  logic [6:0] available;
  logic [6:0] unpromised;
  logic [5:0] write_keep;
  logic       give_read;
  logic       give_write;
  logic       read_credit_q;
  logic       write_credit_q;

  // The free count lags by a cycle and may briefly read below pending, so the difference is signed.
  assign available = {2'b00, queue_free_count} - {1'b0, pending_read};
  assign write_keep = (pending_write < 6'(RWD_RESERVE)) ? 6'(RWD_RESERVE) : pending_write + 6'd1;

  assign give_write = open_q
                    & (write_held != 4'(DEPTH))
                    & wbuf_slot_available
                    & ~available[6]
                    & (available[5:0] > pending_write);
  assign give_read = open_q
                   & (read_held != 4'(DEPTH))
                   & ~available[6]
                   & (available[5:0] > write_keep);

  // Queue entries promised to no credit, for the early cancel of a flip. A host that holds its Req
  // credits keeps their entries, so the free count alone may never reach the reserve. The cancel is
  // wanted only once the host has used up its RwD credits, since until then its writes still flow.
  assign unpromised = available - {1'b0, pending_write};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_held <= 4'd0;
      write_held <= 4'd0;
      pending_read <= 6'd0;
      pending_write <= 6'd0;
      read_credit_q <= 1'b0;
      write_credit_q <= 1'b0;
      queue_low <= 1'b0;
    end else begin
      read_held <= read_held + 4'(give_read) - 4'(read_pop);
      write_held <= write_held + 4'(give_write) - 4'(write_pop);
      pending_read <= pending_read + 6'(give_read) - 6'(decided_read);
      pending_write <= pending_write + 6'(give_write) - 6'(decided_write);
      read_credit_q <= give_read;
      write_credit_q <= give_write;
      queue_low <= (write_held == 4'd0) & (unpromised[6] | (unpromised <= 7'(RWD_RESERVE)));
    end
  end

  assign wbuf_alloc = give_write;

  // Credits are cut the moment reset asserts
  assign m2s_req_credit = read_credit_q & ~rst;
  assign m2s_rwd_credit = write_credit_q & ~rst;

endmodule
