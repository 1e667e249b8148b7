// Reference model of the bridge as seen at its ports, used by the testbench as its scoreboard
package hdmb_ref;

  localparam int LINES = 64;
  localparam int QUEUE_ENTRIES = 24;
  localparam int SWEEP_CYCLES = 256;
  localparam int LATENCY_LIMIT = 5;

  localparam logic [31:0] ID_VALUE = 32'h48444D42;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h04;
  localparam logic [7:0] REG_WINDOW_BASE = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_MARKED_COUNT = 8'h10;
  localparam logic [7:0] REG_UNMATCHED_COUNT = 8'h14;
  localparam logic [7:0] REG_FLIP_COUNT = 8'h18;
  localparam logic [7:0] REG_CANCEL_COUNT = 8'h1C;
  localparam logic [7:0] REG_SCRATCH = 8'h20;

  localparam logic [3:0] OPCODE_MEM_RD = 4'b0001;
  localparam logic [3:0] OPCODE_MEM_RD_DATA = 4'b0010;
  localparam logic [3:0] OPCODE_MEM_WR = 4'b0001;
  localparam logic [3:0] OPCODE_MEM_WR_PTL = 4'b0010;
  localparam logic [2:0] OPCODE_MEM_DATA = 3'b000;
  localparam logic [2:0] OPCODE_CMP = 3'b000;
  localparam logic [4:0] OPCODE_RD_OWN_NO_DATA = 5'b00101;
  localparam logic [3:0] OPCODE_GO = 4'b0100;

  typedef logic [45:0] line_address_t;
  typedef logic [39:0] page_address_t;
  typedef logic [16:0] page_t;

  // Host request as the scoreboard keeps it
  typedef struct {
    bit write;
    logic [3:0] opcode;
    logic [15:0] tag;
    logic [3:0] ld_id;
    line_address_t address;
    logic [511:0] data;
    logic [63:0] mask;
    longint arrival;
    bit issued;
    longint issue_cycle;
    logic [7:0] memory_tag;
    bit memory_done;
    logic [511:0] read_data;
    bit read_poison;
    bit uncontended;
  } host_request_t;

  // Reporting
  int errors = 0;
  int error_limit = 20;
  longint now = 0;

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", now, what);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void note(string what);
    $display("cycle %0d: %s", now, what);
  endfunction

  // Window and address fields
  logic [22:0] window_base = '0;

  function automatic bit in_window(line_address_t address);
    return address[45:23] == window_base;
  endfunction

  function automatic page_t page_of(line_address_t address);
    return address[22:6];
  endfunction

  function automatic logic [5:0] line_of(line_address_t address);
    return address[5:0];
  endfunction

  function automatic page_address_t page_address_of(line_address_t address);
    return address[45:6];
  endfunction

  function automatic line_address_t line_address(logic [22:0] window, page_t page, logic [5:0] line);
    return {window, page, line};
  endfunction

  // Device memory image
  logic [511:0] memory [line_address_t];

  function automatic logic [511:0] initial_data(line_address_t address);
    logic [511:0] data;
    for (int word = 0; word < 8; word++)
      data[64*word +: 64] = {address[31:0] ^ 32'h5A5A_0000 ^ word, address[45:14] + 32'(word)};
    return data;
  endfunction

  function automatic logic [511:0] read_memory(line_address_t address);
    if (memory.exists(address))
      return memory[address];
    return initial_data(address);
  endfunction

  function automatic void write_memory(line_address_t address, logic [511:0] data, logic [63:0] mask);
    logic [511:0] line;
    line = read_memory(address);
    for (int byte_index = 0; byte_index < 64; byte_index++)
      if (mask[byte_index])
        line[8*byte_index +: 8] = data[8*byte_index +: 8];
    memory[address] = line;
  endfunction

  // Host requests by tag, and per-page arrival order for each channel
  host_request_t requests [int];
  int read_order [page_address_t][$];
  int write_order [page_address_t][$];
  int read_tag_owner [int];
  int write_tag_owner [int];
  int memory_writes_open [page_t];
  int reads_done = 0;
  int writes_done = 0;
  int longest_uncontended = 0;

  function automatic void host_request_sent(host_request_t request);
    if (requests.exists(int'(request.tag)))
      fail($sformatf("bench reused host tag %h", request.tag));
    requests[int'(request.tag)] = request;
    if (request.write)
      write_order[page_address_of(request.address)].push_back(int'(request.tag));
    else
      read_order[page_address_of(request.address)].push_back(int'(request.tag));
  endfunction

  function automatic int open_requests();
    return requests.num();
  endfunction

  function automatic int open_requests_to_page(page_address_t page_address);
    int count = 0;
    if (read_order.exists(page_address))
      count += read_order[page_address].size();
    if (write_order.exists(page_address))
      count += write_order[page_address].size();
    return count;
  endfunction

  // Page ownership
  bit owned [page_t];
  int device_pending [page_t];
  logic [63:0] go_seen [page_t];
  int ownership_open [page_t];
  int cqid_page [int];
  int recall_page_of [int];
  bit recall_open [page_t];
  int flips_expected = 0;
  int cancels_expected = 0;
  bit claim_started [page_t];
  int ownership_requests = 0;
  longint last_go_cycle [page_t];

  function automatic bit page_owned(page_t page);
    return owned.exists(page) && owned[page];
  endfunction

  function automatic int owned_pages();
    int count = 0;
    foreach (owned[page])
      if (owned[page])
        count++;
    return count;
  endfunction

  function automatic void check_memory_access(line_address_t address, string kind);
    if (in_window(address) && page_owned(page_of(address)))
      fail($sformatf("host %s of line %h reached device memory while the accelerator owns page %h",
                     kind, address, page_of(address)));
  endfunction

  // Device-memory read request seen at the port; returns the host tag or -1
  function automatic int memory_read_request(line_address_t address, logic [7:0] memory_tag, longint port_cycle);
    page_address_t page_address;
    int host_tag;
    page_address = page_address_of(address);
    if (memory_tag[7:6] != 2'b00)
      fail($sformatf("dmem read tag %h is outside the 64-entry table", memory_tag));
    if (read_tag_owner.exists(int'(memory_tag)))
      fail($sformatf("dmem read tag %h reused while outstanding", memory_tag));
    check_memory_access(address, "read");
    if (!read_order.exists(page_address) || read_order[page_address].size() == 0) begin
      fail($sformatf("dmem read of %h matches no host read", address));
      return -1;
    end
    host_tag = read_order[page_address].pop_front();
    if (requests[host_tag].address != address)
      fail($sformatf("dmem read of %h out of page order: oldest host read of the page is %h (tag %h)",
                     address, requests[host_tag].address, host_tag));
    requests[host_tag].issued = 1;
    requests[host_tag].issue_cycle = port_cycle;
    requests[host_tag].memory_tag = memory_tag;
    requests[host_tag].read_data = read_memory(address);
    read_tag_owner[int'(memory_tag)] = host_tag;
    check_latency(host_tag, port_cycle);
    return host_tag;
  endfunction

  // Requests sent with nothing in their way must reach device memory within the limit
  function automatic void check_latency(int host_tag, longint port_cycle);
    int latency;
    if (!requests[host_tag].uncontended)
      return;
    latency = int'(port_cycle - requests[host_tag].arrival);
    if (latency > longest_uncontended)
      longest_uncontended = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("uncontended host request (tag %h) reached device memory after %0d cycles", host_tag, latency));
  endfunction

  function automatic int memory_write_request(line_address_t address, logic [7:0] memory_tag, logic [63:0] mask,
                                              logic [511:0] data, longint port_cycle);
    page_address_t page_address;
    int host_tag;
    logic [63:0] expected_mask;
    page_address = page_address_of(address);
    if (memory_tag[7:6] != 2'b00)
      fail($sformatf("dmem write tag %h is not a write-buffer slot", memory_tag));
    if (write_tag_owner.exists(int'(memory_tag)))
      fail($sformatf("dmem write tag %h reused while outstanding", memory_tag));
    check_memory_access(address, "write");
    if (!write_order.exists(page_address) || write_order[page_address].size() == 0) begin
      fail($sformatf("dmem write of %h matches no host write", address));
      return -1;
    end
    host_tag = write_order[page_address].pop_front();
    if (requests[host_tag].address != address)
      fail($sformatf("dmem write of %h out of page order: oldest host write of the page is %h (tag %h)",
                     address, requests[host_tag].address, host_tag));
    expected_mask = requests[host_tag].opcode == OPCODE_MEM_WR_PTL ? requests[host_tag].mask : '1;
    if (mask != expected_mask)
      fail($sformatf("dmem write of %h (host tag %h) has mask %h, expected %h", address, host_tag, mask, expected_mask));
    for (int byte_index = 0; byte_index < 64; byte_index++)
      if (expected_mask[byte_index] && data[8*byte_index +: 8] != requests[host_tag].data[8*byte_index +: 8]) begin
        fail($sformatf("dmem write of %h (host tag %h) carries wrong data in byte %0d", address, host_tag, byte_index));
        break;
      end
    write_memory(address, data, mask);
    requests[host_tag].issued = 1;
    requests[host_tag].issue_cycle = port_cycle;
    requests[host_tag].memory_tag = memory_tag;
    write_tag_owner[int'(memory_tag)] = host_tag;
    if (in_window(address))
      memory_writes_open[page_of(address)]++;
    check_latency(host_tag, port_cycle);
    return host_tag;
  endfunction

  function automatic void memory_read_answered(logic [7:0] memory_tag, bit poison);
    int host_tag;
    host_tag = read_tag_owner[int'(memory_tag)];
    read_tag_owner.delete(int'(memory_tag));
    requests[host_tag].memory_done = 1;
    requests[host_tag].read_poison = poison;
  endfunction

  function automatic void memory_write_answered(logic [7:0] memory_tag);
    int host_tag;
    host_tag = write_tag_owner[int'(memory_tag)];
    write_tag_owner.delete(int'(memory_tag));
    requests[host_tag].memory_done = 1;
    if (in_window(requests[host_tag].address))
      memory_writes_open[page_of(requests[host_tag].address)]--;
  endfunction

  function automatic void read_response(logic [15:0] tag, logic [3:0] ld_id, logic [2:0] opcode,
                                        logic [3:0] meta, bit poison, logic [511:0] data);
    host_request_t request;
    if (!requests.exists(int'(tag))) begin
      fail($sformatf("DRS with tag %h answers no open host request", tag));
      return;
    end
    request = requests[int'(tag)];
    if (request.write) begin
      fail($sformatf("DRS with tag %h answers a write", tag));
      return;
    end
    if (!request.memory_done)
      fail($sformatf("DRS with tag %h before its device-memory read returned", tag));
    if (opcode != OPCODE_MEM_DATA)
      fail($sformatf("DRS tag %h opcode %b, expected MemData", tag, opcode));
    if (meta != 4'b1100)
      fail($sformatf("DRS tag %h meta field and value %b, expected No-Op", tag, meta));
    if (ld_id != request.ld_id)
      fail($sformatf("DRS tag %h LD-ID %h, expected %h", tag, ld_id, request.ld_id));
    if (poison != request.read_poison)
      fail($sformatf("DRS tag %h poison %b, device memory gave %b", tag, poison, request.read_poison));
    if (data != request.read_data)
      fail($sformatf("DRS tag %h data differs from line %h in device memory", tag, request.address));
    requests.delete(int'(tag));
    reads_done++;
  endfunction

  function automatic void write_response(logic [15:0] tag, logic [3:0] ld_id, logic [2:0] opcode,
                                         logic [3:0] meta);
    host_request_t request;
    if (!requests.exists(int'(tag))) begin
      fail($sformatf("NDR with tag %h answers no open host request", tag));
      return;
    end
    request = requests[int'(tag)];
    if (!request.write) begin
      fail($sformatf("NDR with tag %h answers a read", tag));
      return;
    end
    if (!request.memory_done)
      fail($sformatf("NDR with tag %h before its device-memory write completed", tag));
    if (opcode != OPCODE_CMP)
      fail($sformatf("NDR tag %h opcode %b, expected Cmp", tag, opcode));
    if (meta != 4'b1100)
      fail($sformatf("NDR tag %h meta field and value %b, expected No-Op", tag, meta));
    if (ld_id != request.ld_id)
      fail($sformatf("NDR tag %h LD-ID %h, expected %h", tag, ld_id, request.ld_id));
    requests.delete(int'(tag));
    writes_done++;
  endfunction

  // Accelerator side
  function automatic void device_request_taken(page_t page);
    if (!device_pending.exists(page))
      device_pending[page] = 0;
    device_pending[page]++;
    if (!page_owned(page)) begin
      go_seen[page] = '0;
    end
  endfunction

  function automatic void ownership_request(logic [11:0] cqid, line_address_t address, logic [4:0] opcode, bit nt);
    page_t page;
    page = page_of(address);
    ownership_requests++;
    if (opcode != OPCODE_RD_OWN_NO_DATA)
      fail($sformatf("D2H request opcode %b, expected RdOwnNoData", opcode));
    if (nt)
      fail("D2H request with NT set");
    if (cqid[11] != 1'b0 || cqid[5:0] != line_of(address))
      fail($sformatf("D2H CQID %h does not carry line %h", cqid, line_of(address)));
    if (!in_window(address))
      fail($sformatf("RdOwnNoData for %h outside the window", address));
    if (!device_pending.exists(page) || device_pending[page] == 0)
      fail($sformatf("RdOwnNoData for page %h that the accelerator has not asked for", page));
    if (page_owned(page))
      fail($sformatf("RdOwnNoData for page %h that the accelerator already owns", page));
    if (cqid_page.exists(int'(cqid)))
      fail($sformatf("CQID %h reused while its GO is outstanding", cqid));
    cqid_page[int'(cqid)] = int'(page);
    if (!ownership_open.exists(page))
      ownership_open[page] = 0;
    ownership_open[page]++;
    if (!go_seen.exists(page))
      go_seen[page] = '0;
    go_seen[page][line_of(address)] = 1'b0;

    // A claim that starts again from line 0 before its grant is a re-arm, and every re-arm follows one cancel. A flip
    // cancelled again before its re-arm has sent line 0 is counted once, so a run that starves D2H credits across a
    // re-arm checks CANCEL_COUNT itself.
    if (line_of(address) == 6'd0) begin
      if (claim_started.exists(page) && claim_started[page])
        cancels_expected++;
      claim_started[page] = 1;
    end
  endfunction

  function automatic bit cqid_open(logic [11:0] cqid);
    return cqid_page.exists(int'(cqid));
  endfunction

  // The host's GO as the bridge captures it
  function automatic void ownership_given(logic [11:0] cqid, longint port_cycle);
    page_t page;
    page = page_t'(cqid_page[int'(cqid)]);
    last_go_cycle[page] = port_cycle;
    cqid_page.delete(int'(cqid));
    ownership_open[page]--;
    go_seen[page][cqid[5:0]] = 1'b1;
  endfunction

  function automatic void grant(page_t page);
    if (!device_pending.exists(page) || device_pending[page] == 0) begin
      fail($sformatf("grant of page %h that the accelerator has not asked for", page));
      return;
    end
    if (recall_open.exists(page) && recall_open[page])
      fail($sformatf("grant of page %h while its recall is open", page));
    if (!page_owned(page)) begin
      if (go_seen[page] != '1)
        fail($sformatf("grant of page %h without GO for lines %h", page, ~go_seen[page]));
      if (ownership_open[page] != 0)
        fail($sformatf("grant of page %h with %0d RdOwnNoData unanswered", page, ownership_open[page]));
      if (memory_writes_open.exists(page) && memory_writes_open[page] != 0)
        fail($sformatf("grant of page %h with %0d host writes still in device memory", page, memory_writes_open[page]));
      foreach (requests[tag])
        if (requests[tag].write && in_window(requests[tag].address) && page_of(requests[tag].address) == page &&
            last_go_cycle.exists(page) && requests[tag].arrival <= last_go_cycle[page] && !requests[tag].memory_done) begin
          fail($sformatf("grant of page %h before host write tag %h (on its port in cycle %0d, last GO in cycle %0d) is in device memory",
                         page, tag, requests[tag].arrival, last_go_cycle[page]));
          break;
        end
      flips_expected++;
    end
    device_pending[page]--;
    owned[page] = 1;
    claim_started.delete(page);
  endfunction

  function automatic void recall(page_t page, logic [4:0] id);
    if (!page_owned(page))
      fail($sformatf("recall of page %h that the accelerator does not own", page));
    if (recall_open.exists(page) && recall_open[page])
      fail($sformatf("second recall of page %h", page));
    if (recall_page_of.exists(int'(id)))
      fail($sformatf("recall id %h reused while open", id));
    if (open_requests_to_page(page_address_of(line_address(window_base, page, 6'd0))) == 0)
      fail($sformatf("recall of page %h with no host request waiting for it", page));
    recall_open[page] = 1;
    recall_page_of[int'(id)] = int'(page);
  endfunction

  // The accelerator's acknowledge as the bridge captures it
  function automatic void recall_done(logic [4:0] id);
    page_t page;
    page = page_t'(recall_page_of[int'(id)]);
    recall_page_of.delete(int'(id));
    recall_open[page] = 0;
    owned[page] = 0;
    go_seen[page] = '0;
    flips_expected++;
  endfunction

  // Core reset: the bridge and its neighbours drop every open transfer
  function automatic void core_reset();
    window_base = '0;
    requests.delete();
    read_order.delete();
    write_order.delete();
    read_tag_owner.delete();
    write_tag_owner.delete();
    memory_writes_open.delete();
    device_pending.delete();
    go_seen.delete();
    last_go_cycle.delete();
    ownership_open.delete();
    cqid_page.delete();
    recall_page_of.delete();
    recall_open.delete();
    flips_expected = 0;
    cancels_expected = 0;
    claim_started.delete();
    register_core_reset();
  endfunction

  // Accelerator gave up every page
  function automatic void device_clean();
    owned.delete();
  endfunction

  // Register model
  int flip_entries = 16;
  logic [31:0] scratch = '0;
  int unmatched_expected = 0;

  function automatic void register_core_reset();
    scratch = '0;
    unmatched_expected = 0;
  endfunction

  function automatic logic [31:0] config_value();
    return {19'd0, 5'(QUEUE_ENTRIES), 3'd0, 5'(flip_entries)};
  endfunction

  // Expected value of a register whose contents the model fixes; returns 0 in known for the others
  function automatic logic [31:0] register_value(logic [7:0] address, output bit known);
    known = 1;
    case ({address[7:2], 2'b00})
      REG_ID: return ID_VALUE;
      REG_CONFIG: return config_value();
      REG_WINDOW_BASE: return {9'd0, window_base};
      REG_SCRATCH: return scratch;
      REG_STATUS, REG_MARKED_COUNT, REG_UNMATCHED_COUNT, REG_FLIP_COUNT, REG_CANCEL_COUNT: begin
        known = 0;
        return '0;
      end
      default: return '0;
    endcase
  endfunction

  function automatic void register_written(logic [7:0] address, logic [31:0] data);
    case ({address[7:2], 2'b00})
      REG_WINDOW_BASE: window_base = data[22:0];
      REG_SCRATCH: scratch = data;
      default: ;
    endcase
  endfunction

endpackage
