// Bias table: four 256x128 banks interleaved by page, one bias bit per page (1 = device bias).
// S1 drives the bank address and S2 gets the selected bit, picked beside each bank so that only
// one bit per bank travels to the decision. After reset all rows are cleared to host bias in
// parallel. A retired flip records its page with a read-modify-write of one row, which takes two
// bank cycles that the request pipeline leaves empty for it.
module hdmb_bias_table
  import hdmb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 lookup_valid,
  input  logic [PAGE_BITS-1:0] lookup_page,
  output logic                 bias_bit,

  input  logic                 write_request,
  input  logic [PAGE_BITS-1:0] write_page,
  input  logic                 write_value,
  output logic                 write_done,

  output logic                 steal_request,
  output logic                 steal_urgent,
  input  logic                 steal_read,

  output logic                 sweep_done
);

  // Reset sweep
  logic       sweeping;
  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_row <= 8'd0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 8'd1;
      sweeping <= sweep_row != 8'hff;
    end
  end

  assign sweep_done = ~sweeping;

  // Row write sequence
  typedef enum logic [1:0] {
    ROW_IDLE,
    ROW_WAIT,
    ROW_WRITE
  } row_state_t;

  row_state_t row_state;
  logic [3:0] wait_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_state <= ROW_IDLE;
      wait_count <= 4'd0;
    end else begin
      case (row_state)
        ROW_IDLE: begin
          if (write_request & ~sweeping) begin
            row_state <= ROW_WAIT;
          end
          wait_count <= 4'd0;
        end
        ROW_WAIT: begin
          if (steal_read) begin
            row_state <= ROW_WRITE;
          end
          if (~steal_urgent) begin
            wait_count <= wait_count + 4'd1;
          end
        end
        ROW_WRITE: begin
          row_state <= ROW_IDLE;
        end
        default: begin
          row_state <= ROW_IDLE;
        end
      endcase
    end
  end

  // The row is read in the steal_read cycle and written back in the next one.
  assign steal_request = row_state == ROW_WAIT;
  assign steal_urgent = steal_request & (wait_count == 4'(STEAL_WAIT_LIMIT - 1));
  assign write_done = row_state == ROW_WRITE;

  // Registered bit and bank select for S2
  logic [6:0] select_bit;
  logic [1:0] select_bank;

  always_ff @(posedge clk) begin
    select_bit <= lookup_page[16:10];
    select_bank <= lookup_page[1:0];
  end

  // Banks
  logic [3:0] bank_bit;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         target;
    logic         enable;
    logic         write;
    logic [7:0]   addr;
    logic [127:0] wdata;
    logic [127:0] rdata;

    assign target = write_page[1:0] == 2'(b);

    always_comb begin
      enable = 1'b0;
      write = 1'b0;
      addr = lookup_page[9:2];
      wdata = rdata;
      wdata[write_page[16:10]] = write_value;
      if (sweeping) begin
        enable = 1'b1;
        write = 1'b1;
        addr = sweep_row;
        wdata = '0;
      end else if ((steal_read & steal_request) | write_done) begin
        enable = target;
        write = write_done;
        addr = write_page[9:2];
      end else begin
        enable = lookup_valid & (lookup_page[1:0] == 2'(b));
      end
    end

    hdmb_bias_sram u_bank (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (enable),
      .write  (write),
      .addr   (addr),
      .wdata  (wdata),
      .rdata  (rdata)
    );

    assign bank_bit[b] = rdata[select_bit];
  end

  assign bias_bit = bank_bit[select_bank];

endmodule
