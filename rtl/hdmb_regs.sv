// Register file in the core_clk domain, reached through the register-port crossing.
// Event pulses are registered before they reach the counters, so the counters add nothing to the
// pipeline paths that raise them. A counter saturates at all ones and any write clears it; an event
// in the cycle of the clearing write is kept.
module hdmb_regs #(
  parameter int FLIP_ENTRIES = 16,
  parameter int QUEUE_ENTRIES = 24
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        access,
  input  logic        access_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  access_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  output logic [22:0] window_base,

  input  logic        sweep_done,
  input  logic        dev_clean_seen,
  input  logic        host_open,
  input  logic        all_busy,
  input  logic [4:0]  active_flips,

  input  logic        marked_event,
  input  logic [3:0]  unmatched_event,
  input  logic        flip_done_event,
  input  logic [4:0]  cancel_event
);

  localparam logic [31:0] ID_VALUE = 32'h48444D42;
  localparam logic [4:0] FLIP_ENTRIES_FIELD = 5'(FLIP_ENTRIES);
  localparam logic [4:0] QUEUE_ENTRIES_FIELD = 5'(QUEUE_ENTRIES);

  // Word offsets (byte offset / 4), the two low address bits are ignored
  localparam logic [5:0] OFFSET_ID = 6'h00;
  localparam logic [5:0] OFFSET_CONFIG = 6'h01;
  localparam logic [5:0] OFFSET_WINDOW_BASE = 6'h02;
  localparam logic [5:0] OFFSET_STATUS = 6'h03;
  localparam logic [5:0] OFFSET_MARKED_COUNT = 6'h04;
  localparam logic [5:0] OFFSET_UNMATCHED_COUNT = 6'h05;
  localparam logic [5:0] OFFSET_FLIP_COUNT = 6'h06;
  localparam logic [5:0] OFFSET_CANCEL_COUNT = 6'h07;
  localparam logic [5:0] OFFSET_SCRATCH = 6'h08;

  logic [5:0] word;
  logic       write;

  assign word = access_addr[7:2];
  assign write = access & access_we;

  // Event registers
  logic       marked_q;
  logic [2:0] unmatched_q;
  logic       flip_done_q;
  logic [4:0] cancel_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      marked_q <= 1'b0;
      unmatched_q <= 3'd0;
      flip_done_q <= 1'b0;
      cancel_q <= 5'd0;
    end else begin
      marked_q <= marked_event;
      unmatched_q <= 3'(unmatched_event[0]) + 3'(unmatched_event[1]) + 3'(unmatched_event[2]) + 3'(unmatched_event[3]);
      flip_done_q <= flip_done_event;
      cancel_q <= cancel_event;
    end
  end

  // Saturating counters
  logic [31:0] marked_count;
  logic [31:0] unmatched_count;
  logic [31:0] flip_count;
  logic [31:0] cancel_count;
  logic [32:0] unmatched_sum;
  logic [32:0] cancel_sum;

  assign unmatched_sum = {1'b0, unmatched_count} + 33'(unmatched_q);
  assign cancel_sum = {1'b0, cancel_count} + 33'(cancel_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      marked_count <= '0;
      unmatched_count <= '0;
      flip_count <= '0;
      cancel_count <= '0;
    end else begin
      if (write && word == OFFSET_MARKED_COUNT) begin
        marked_count <= 32'(marked_q);
      end else if (marked_q && marked_count != '1) begin
        marked_count <= marked_count + 32'd1;
      end

      if (write && word == OFFSET_UNMATCHED_COUNT) begin
        unmatched_count <= 32'(unmatched_q);
      end else if (unmatched_sum[32]) begin
        unmatched_count <= '1;
      end else begin
        unmatched_count <= unmatched_sum[31:0];
      end

      if (write && word == OFFSET_FLIP_COUNT) begin
        flip_count <= 32'(flip_done_q);
      end else if (flip_done_q && flip_count != '1) begin
        flip_count <= flip_count + 32'd1;
      end

      if (write && word == OFFSET_CANCEL_COUNT) begin
        cancel_count <= 32'(cancel_q);
      end else if (cancel_sum[32]) begin
        cancel_count <= '1;
      end else begin
        cancel_count <= cancel_sum[31:0];
      end
    end
  end

  // Read-write registers
  logic [22:0] window_base_q;
  logic [31:0] scratch_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_base_q <= '0;
      scratch_q <= '0;
    end else begin
      if (write && word == OFFSET_WINDOW_BASE) begin
        window_base_q <= access_wdata[22:0];
      end
      if (write && word == OFFSET_SCRATCH) begin
        scratch_q <= access_wdata;
      end
    end
  end

  assign window_base = window_base_q;

  // Read data, registered for the crossing to sample a cycle after the access
  logic [31:0] status;
  logic [31:0] read_value;
  logic [31:0] rdata_q;

  always_comb begin
    status = '0;
    status[0] = sweep_done;
    status[1] = dev_clean_seen;
    status[2] = host_open;
    status[4] = all_busy;
    status[12:8] = active_flips;
  end

  always_comb begin
    case (word)
      OFFSET_ID:              read_value = ID_VALUE;
      OFFSET_CONFIG:          read_value = {19'd0, QUEUE_ENTRIES_FIELD, 3'd0, FLIP_ENTRIES_FIELD};
      OFFSET_WINDOW_BASE:     read_value = {9'd0, window_base_q};
      OFFSET_STATUS:          read_value = status;
      OFFSET_MARKED_COUNT:    read_value = marked_count;
      OFFSET_UNMATCHED_COUNT: read_value = unmatched_count;
      OFFSET_FLIP_COUNT:      read_value = flip_count;
      OFFSET_CANCEL_COUNT:    read_value = cancel_count;
      OFFSET_SCRATCH:         read_value = scratch_q;
      default:                read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata_q <= read_value;
    end
  end

  assign access_rdata = rdata_q;

endmodule
