// Write-data buffer of 64 slots of 512 bits with its free list.
// Eight 64x64 register-file slices sit side by side, and slice k holds bits 64k+63:64k of every slot.
// The free list keeps the next slot to hand out in a register (alloc_slot), so an alloc only moves a
// precomputed find-first result into that register and back-to-back allocs need no combinational search.
module hdmb_write_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         alloc,
  output logic [5:0]   alloc_slot,
  output logic         slot_available,

  input  logic         write,
  input  logic [5:0]   write_slot,
  input  logic [511:0] write_data,

  input  logic         read,
  input  logic [5:0]   read_slot,
  output logic [511:0] read_data,

  input  logic         free,
  input  logic [5:0]   free_slot,

  output logic [6:0]   free_count
);

  // Data slices
  for (genvar k = 0; k < 8; k++) begin : g_slice
    hdmb_wbuf_sram u_slice (
      .clk    (clk),
      .scan_en(scan_en),
      .read   (read),
      .raddr  (read_slot),
      .rdata  (read_data[64*k +: 64]),
      .write  (write),
      .waddr  (write_slot),
      .wdata  (write_data[64*k +: 64])
    );
  end

  // Free list
  // free_slots excludes the slot held in next_slot, which alloc hands out.
  logic [63:0] free_slots;
  logic [5:0]  next_slot;
  logic        next_valid;
  logic [6:0]  free_total;

  logic [7:0]  group_free;
  logic [2:0]  first_group;
  logic [7:0]  first_group_bits;
  logic [2:0]  first_bit;
  logic        first_found;
  logic [5:0]  first_slot;
  logic        take;
  logic        take_first;
  logic        take_freed;
  logic [63:0] clear_mask;
  logic [63:0] set_mask;

  // Find first free slot in two levels of eight
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_free[g] = |free_slots[8*g +: 8];
    end

    first_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_free[g]) begin
        first_group = 3'(g);
      end
    end

    first_group_bits = free_slots[8*first_group +: 8];

    first_bit = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (first_group_bits[b]) begin
        first_bit = 3'(b);
      end
    end
  end

  assign first_found = |group_free;
  assign first_slot = {first_group, first_bit};

  // Refill next_slot when it is taken or empty
  // With the list empty a freed slot goes straight into next_slot, so slot_available follows free_count.
  assign take = alloc | ~next_valid;
  assign take_first = take & first_found;
  assign take_freed = take & ~first_found & free;

  assign clear_mask = 64'(take_first) << first_slot;
  assign set_mask = 64'(free && !take_freed) << free_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_slots <= ~64'd1;
      next_slot <= 6'd0;
      next_valid <= 1'b1;
    end else begin
      free_slots <= (free_slots & ~clear_mask) | set_mask;
      if (take_first) begin
        next_slot <= first_slot;
      end else if (take_freed) begin
        next_slot <= free_slot;
      end
      if (take) begin
        next_valid <= first_found | free;
      end
    end
  end

  // Free slot count
  always_ff @(posedge clk) begin
    if (rst) begin
      free_total <= 7'd64;
    end else if (alloc & ~free) begin
      free_total <= free_total - 7'd1;
    end else if (free & ~alloc) begin
      free_total <= free_total + 7'd1;
    end
  end

  assign alloc_slot = next_slot;
  assign slot_available = next_valid;
  assign free_count = free_total;

  // Protocol checks
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(alloc && !next_valid));
      assert (!(free && (free_slots[free_slot] || (next_valid && next_slot == free_slot))));
    end
  end

endmodule
