// Register-port crossing from cfg_clk to core_clk with a four-phase level handshake.
// The cfg side captures the access into holding registers and raises a request level, which the core side
// synchronizes, copies, performs once and answers with an acknowledge level once the read data is registered.
// The cfg side takes the read data when the synchronized acknowledge rises, and each side drops its level only
// after seeing the other side's level change, so either reset returns both sides to idle.
module hdmb_reg_cdc (
  // Each synchronized reset clears its own synchronizer asynchronously and the other flops synchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access,
  output logic        access_we,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        cfg_request_q;
  logic        cfg_ack_q;
  logic        cfg_live_q;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] cfg_rdata_q;
  logic        ack_sync;
  logic        cfg_idle;
  logic        hold_load;

  logic        core_access_q;
  logic        core_sample_q;
  logic        core_ack_q;
  logic        core_we_q;
  logic [7:0]  core_addr_q;
  logic [31:0] core_wdata_q;
  logic [31:0] core_rdata_q;
  logic        request_sync;
  logic        core_start;

  // Level crossings
  hdmb_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (cfg_request_q),
    .q    (request_sync)
  );

  hdmb_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_ack_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    (core_ack_q),
    .q    (ack_sync)
  );

  // cfg side: start only when idle with the core's acknowledge low
  // The holding registers load only if the reset was also high in the previous cycle. An access that starts
  // on the edge where the reset asserts then still finds a complete holding word, and no reload happens while
  // the core may be copying it.
  always_ff @(posedge cfg_clk) begin
    cfg_live_q <= cfg_rst_n;
  end

  assign cfg_idle = ~cfg_request_q & ~cfg_ack_q & ~ack_sync;
  assign hold_load = cfg_idle & reg_req & cfg_live_q;

  always_ff @(posedge cfg_clk) begin
    if (hold_load) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // cfg side: request and acknowledge levels
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_request_q <= 1'b0;
      cfg_ack_q <= 1'b0;
    end else begin
      if (hold_load) begin
        cfg_request_q <= 1'b1;
      end else if (cfg_request_q & cfg_ack_q & ~reg_req) begin
        cfg_request_q <= 1'b0;
      end

      if (cfg_request_q & ~cfg_ack_q & ack_sync) begin
        cfg_ack_q <= 1'b1;
      end else if (~cfg_request_q & cfg_ack_q & ~ack_sync) begin
        cfg_ack_q <= 1'b0;
      end
    end
  end

  // cfg side: read data, stable in the core while its acknowledge is high
  always_ff @(posedge cfg_clk) begin
    if (cfg_request_q & ~cfg_ack_q & ack_sync) begin
      cfg_rdata_q <= core_rdata_q;
    end
  end

  assign reg_ack = cfg_ack_q & cfg_rst_n;
  assign reg_rdata = cfg_rdata_q;

  // core side: copy, access, sample, acknowledge
  assign core_start = request_sync & ~core_access_q & ~core_sample_q & ~core_ack_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_access_q <= 1'b0;
      core_sample_q <= 1'b0;
      core_ack_q <= 1'b0;
    end else begin
      core_access_q <= core_start;
      core_sample_q <= core_access_q;
      if (core_sample_q) begin
        core_ack_q <= 1'b1;
      end else if (~request_sync) begin
        core_ack_q <= 1'b0;
      end
    end
  end

  // The holding registers have been stable since before the request level rose.
  always_ff @(posedge core_clk) begin
    if (core_start) begin
      core_we_q <= hold_we;
      core_addr_q <= hold_addr;
      core_wdata_q <= hold_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_sample_q) begin
      core_rdata_q <= access_rdata;
    end
  end

  assign access = core_access_q;
  assign access_we = core_we_q;
  assign access_addr = core_addr_q;
  assign access_wdata = core_wdata_q;

endmodule
