// B0 directed runs, included in the testbench of the patched copy

  task automatic run_b0_test(string name, output bit found);
    found = 1;
    case (name)
      "b0_bypass": test_b0_bypass();
      "b0_edges": test_b0_edges();
      "b0_writeback_wait": test_b0_writeback_wait();
      "b0_sticky": test_b0_sticky();
      "b0_status_reset": test_b0_status_reset();
      default: found = 0;
    endcase
  endtask

  // Helpers
  page_t b0_held [$];

  task automatic b0_expect_status(bit seen, bit all_busy, int active, string what);
    reg_expect(REG_STATUS, {19'd0, 5'(active), 3'd0, all_busy, seen, 3'b111}, what);
  endtask

  // Every flip entry taken by a to-device flip whose GOs are held
  task automatic b0_fill_table(int first);
    b0_held.delete();
    for (int index = 0; index < flip_entries; index++) begin
      b0_held.push_back(pick_page(index % 4, first + index));
      go_hold_page[b0_held[index]] = 1;
      ask_page(b0_held[index]);
    end
    foreach (b0_held[index])
      wait_ownership_requests(b0_held[index], 1);
  endtask

  function automatic longint b0_last_grant(page_t page);
    return last_grant_cycle.exists(page) ? last_grant_cycle[page] : -1;
  endfunction

  // Change 1: a marked write passes the queue and its flip, and the grant waits for it
  task automatic test_b0_bypass();
    page_t page;
    int read_tag;
    longint arrived;
    longint issued;
    longint answered;
    longint done;

    bring_up(23'h000B01);
    clear_counters();
    go_delay_min = 2;
    go_delay_max = 4;

    // a flip that owes every GO, with a marked read of line 40 queued under it
    page = pick_page(1, 40);
    go_hold_page[page] = 1;
    ask_page(page);
    wait_ownership_requests(page, 64);
    send_read(window_line(page, 40));
    cycles(20);
    read_tag = open_tag_of(window_line(page, 40), 0);
    if (read_tag < 0 || issue_cycle_of(read_tag) >= 0)
      fail("marked read of a page being claimed was not queued");

    // the write of line 7 goes ahead of the read and completes while every GO is held
    send_write(window_line(page, 7));
    watch_write(window_line(page, 7), 300, arrived, issued, answered, done);
    if (issued < 0)
      fail("marked write did not reach device memory while its flip owed every GO");
    else if (issued - arrived > longint'(LATENCY_LIMIT))
      fail($sformatf("marked write reached device memory %0d cycles after its port, expected at most %0d",
                     issued - arrived, LATENCY_LIMIT));
    if (done < 0)
      fail("marked write got no NDR while the GOs of its flip were held");
    if (issue_cycle_of(read_tag) >= 0 || grants_of(page) != 0)
      fail("the read queued under the flip left, or the page was granted, while every GO was held");
    reg_expect(REG_MARKED_COUNT, 32'd2, "MARKED_COUNT after a marked read and a marked write");

    // the flip then ends without a cancel, and the queued read turns its grant into a recall
    go_hold_page.delete();
    wait_granted(page, 1, 3000);
    wait_recall(page, 1);
    wait_idle(3000, "flip after a bypassing write");
    if (rearms_of(page) != 0)
      fail($sformatf("flip with a bypassing write was re-armed %0d times, expected never", rearms_of(page)));

    // With a slow device memory the grant waits for the marked write's response. Line 60 has no RdOwnNoData
    // yet when the write arrives.
    write_latency_min = 300;
    write_latency_max = 300;
    page = pick_page(2, 41);
    ask_page(page);
    wait_ownership_requests(page, 8);
    send_write(window_line(page, 60));
    watch_write(window_line(page, 60), 600, arrived, issued, answered, done);
    if (issued < 0 || issued - arrived > longint'(LATENCY_LIMIT))
      fail("marked write did not pass while its flip was claiming the page");
    wait_granted(page, 1, 3000);
    if (answered < 0)
      fail("device memory did not answer the marked write");
    else if (b0_last_grant(page) <= answered)
      fail($sformatf("page granted in cycle %0d, before device memory answered its marked write in cycle %0d",
                     b0_last_grant(page), answered));
    if (rearms_of(page) != 0)
      fail("flip waiting for a bypassing write was cancelled");
    write_latency_min = 8;
    write_latency_max = 40;
    wait_idle(3000, "slow bypassing write");
    reg_expect(REG_CANCEL_COUNT, 32'd0, "CANCEL_COUNT after bypassing writes");
    check_flip_counters();
    finish_test();
  endtask

  // Change 1 at the allocation edge and the GO edge, the cycles that decide whether a write is marked
  task automatic test_b0_edges();
    page_t page;
    longint start;
    longint arrived;
    longint issued;
    longint answered;
    longint done;
    int expected;
    int line;
    int offset;

    bring_up(23'h000B02);
    clear_counters();
    expected = 0;
    go_delay_min = 2;
    go_delay_max = 4;

    // write on its port k cycles after the device request on its port: marked from k = 1, and then passed
    for (offset = -2; offset <= 3; offset++) begin
      page = pick_page((offset + 2) % 4, 100 + offset);
      start = cycle + 12;
      device_start_cycle = start;
      ask_page(page);
      send_write(window_line(page, 20 + offset), 0, start + longint'(offset));
      cycles(14);
      if (device_taken_cycle != start)
        fail($sformatf("bench: device request taken in cycle %0d, planned %0d", device_taken_cycle, start));
      wait_idle(1500, "allocation-edge trial");
      if (offset >= 1)
        expected++;
      reg_expect(REG_MARKED_COUNT, 32'(expected), $sformatf("MARKED_COUNT, write %0d cycles after the device request",
                                                           offset));
      if (rearms_of(page) != 0)
        fail($sformatf("write %0d cycles after the device request was queued and cancelled the flip", offset));
    end
    device_start_cycle = 0;

    // write on its port k cycles after the GO of its line: marked and passed for k < 0, queued from k = 0
    page = pick_page(3, 120);
    go_hold_page[page] = 1;
    ask_page(page);
    wait_ownership_requests(page, 64);
    cycles(10);
    for (int trial = 0; trial < 6; trial++) begin
      offset = trial - 3;
      line = 8 + 5 * trial;
      start = cycle + 10;
      if (!send_held_go(page, line, start))
        continue;
      send_write(window_line(page, line), 0, start + longint'(offset));
      watch_write(window_line(page, line), 40, arrived, issued, answered, done);
      if (offset < 0) begin
        expected++;
        if (issued < 0)
          fail($sformatf("write %0d cycles before the GO of its line did not pass its flip", -offset));
      end else if (issued >= 0)
        fail($sformatf("write %0d cycles after the GO of its line reached device memory while the flip owed GOs",
                       offset));
      reg_expect(REG_MARKED_COUNT, 32'(expected), $sformatf("MARKED_COUNT, write %0d cycles after the GO of its line",
                                                           offset));
    end

    // the queued unmarked writes cancel the flip once at its commit
    go_hold_page.delete();
    wait_granted(page, 1, 4000);
    if (rearms_of(page) != 1)
      fail($sformatf("flip with unmarked writes queued at its commit was re-armed %0d times, expected once",
                     rearms_of(page)));
    wait_idle(3000, "GO-edge trials");
    reg_expect(REG_CANCEL_COUNT, 32'd1, "CANCEL_COUNT after the GO-edge trials");
    check_flip_counters();
    finish_test();
  endtask

  // Change 1: a host that holds each GO until the NDR of its write-back, which A0 does not allow
  task automatic test_b0_writeback_wait();
    page_t pages [$];

    bring_up(23'h000B03);
    clear_counters();
    go_waits_for_write = 1;
    go_delay_min = 2;
    go_delay_max = 6;
    pages = '{pick_page(0, 50), pick_page(1, 51), pick_page(2, 52)};
    host_dirty[pages[0]] = 64'h8000_0100_0000_0081;
    host_dirty[pages[1]] = 64'h0000_0000_0000_0001;
    host_dirty[pages[2]] = 64'h0000_0000_FFFF_FFFF;
    foreach (pages[index])
      ask_page(pages[index]);
    foreach (pages[index]) begin
      wait_granted(pages[index], 1, 4000);
      if (rearms_of(pages[index]) != 0)
        fail($sformatf("flip of page %h was cancelled for write-backs that bypass", pages[index]));
    end
    if (writeback_open.num() != 0)
      fail($sformatf("%0d write-backs still open after their pages were granted", writeback_open.num()));
    go_waits_for_write = 0;
    wait_idle(3000, "host waiting for its write-backs");
    reg_expect(REG_MARKED_COUNT, 32'd37, "MARKED_COUNT after 37 write-backs");
    reg_expect(REG_CANCEL_COUNT, 32'd0, "CANCEL_COUNT after write-backs that bypass");
    check_flip_counters();
    finish_test();
  endtask

  // Change 2: STATUS[3] set by a device request on a full table, a clear in the same cycle, and a clear
  task automatic test_b0_sticky();
    page_t late;
    page_t first;

    bring_up(23'h000B04);
    b0_expect_status(0, 0, 0, "STATUS after bring-up");
    b0_fill_table(3);
    cycles(20);
    b0_expect_status(0, 1, flip_entries, "STATUS with every flip entry busy and no device request waiting");

    late = pick_page(2, 20);
    go_hold_page[late] = 1;
    ask_page(late);
    cycles(20);
    b0_expect_status(1, 1, flip_entries, "STATUS with a device request waiting on a full table");
    if (ownership_of(late) != 0)
      fail("device request admitted while every flip entry is busy");

    // the request still waits, so each cycle sets the bit and the set wins over the clearing write
    reg_write(REG_STATUS, 32'h0000_0008);
    b0_expect_status(1, 1, flip_entries, "STATUS after a clearing write while a device request waits");

    // one flip ends and the waiting request takes its entry, so nothing sets the bit any more
    first = b0_held[0];
    go_hold_page.delete(first);
    wait_granted(first, 1, 3000);
    wait_ownership_requests(late, 1);
    cycles(20);
    b0_expect_status(1, 1, flip_entries, "STATUS once the waiting device request has an entry");
    reg_write(REG_STATUS, 32'hFFFF_FFF7);
    b0_expect_status(1, 1, flip_entries, "STATUS after a write with bit 3 at 0");
    reg_write(REG_STATUS, 32'h0000_0008);
    b0_expect_status(0, 1, flip_entries, "STATUS after a clearing write");

    go_hold_page.delete();
    wait_idle(8000, "flips of the full table");
    cycles(20);
    b0_expect_status(0, 0, 0, "STATUS after the flips ended");
    check_flip_counters();
    finish_test();
  endtask

  // Change 2 across each reset, read in the first cycle after the reset
  task automatic test_b0_status_reset();
    logic [31:0] data;
    bit completed;
    page_t late;

    bring_up(23'h000B05);
    b0_fill_table(5);
    late = pick_page(3, 22);
    ask_page(late);
    cycles(20);
    b0_expect_status(1, 1, flip_entries, "STATUS before the cfg reset");

    // A cfg reset alone leaves the core registers. The read's reg_req rises on the first cfg_clk edge after
    // the release.
    cfg_reset_pulse(4);
    b0_expect_status(1, 1, flip_entries, "STATUS read at once after a cfg reset");

    // A core reset clears the bit. The read is started while the core is in reset and is performed as soon
    // as the core leaves it, before the sweep and dev_clean.
    clean_delay = 100;
    fork
      core_reset_pulse(60);
      begin
        cycles(20);
        register_start(1'b0, REG_STATUS, '0);
      end
    join
    register_finish(data, completed);
    if (!completed)
      fail("STATUS read across a core reset did not complete");
    else if (data !== 32'h0)
      fail($sformatf("STATUS read in the first cycle after a core reset reads %h, expected 0", data));
    wait_open(3000);
    reg_write(REG_WINDOW_BASE, 32'h000B05);
    cycles(20);
    b0_expect_status(0, 0, 0, "STATUS after the channels opened");

    // the bit sets again after the reset
    b0_fill_table(14);
    late = pick_page(1, 30);
    ask_page(late);
    cycles(20);
    b0_expect_status(1, 1, flip_entries, "STATUS with a device request waiting after the core reset");
    go_hold_page.delete();
    wait_idle(8000, "flips after the core reset");
    reg_write(REG_STATUS, 32'h0000_0008);
    b0_expect_status(0, 0, 0, "STATUS after the flips ended and a clearing write");
    check_flip_counters();
    finish_test();
  endtask
