// B0 directed runs, included in the testbench of the patched copy

  task automatic run_b0_test(string name, output bit found);
    found = 1;
    case (name)
      "b0_bypass": test_b0_bypass();
      "b0_edges": test_b0_edges();
      "b0_writeback_wait": test_b0_writeback_wait();
      "b0_sticky": test_b0_sticky();
      "b0_status_reset": test_b0_status_reset();
      "b0_drain_go_owed": test_b0_drain_go_owed();
      "b0_cancel_hold": test_b0_cancel_hold();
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

  // Change 1 with a host that holds the GO of a dirty line until its write-back completes. The flip cancels early
  // with that GO owed, and the write-back gets no RwD credit until well past the drain bound. host_hold must not
  // then keep the write-back out, or the GO never comes and the hold never drops.
  task automatic test_b0_drain_go_owed();
    page_t page;
    page_t other;
    line_address_t writeback;
    line_address_t probe;
    int queued_tag;
    int writeback_tag;
    int probe_tag;
    int sent;
    int idle;
    int waited;
    longint first_release;
    longint arrived;
    longint done;
    longint probe_arrived;
    longint probe_issued;
    longint go_cycle;
    longint rearm_cycle;

    // Sixteen D2H credits, each back 400 cycles after use, so line 16 is claimed only after the write buffer has
    // filled up
    d2h_credits_initial = 16;
    d2h_credit_delay = 400;
    bring_up(23'h000B07);
    clear_counters();
    go_waits_for_write = 1;
    go_delay_min = 2;
    go_delay_max = 4;
    page = pick_page(1, 80);
    other = pick_page(2, 81);
    writeback = window_line(page, 16);
    host_dirty[page] = 64'h0000_0000_0001_0000;
    ask_page(page);
    wait_ownership_requests(page, 16);
    cycles(10);

    // unmarked write queued under the flip
    send_write(window_line(page, 0));
    cycles(20);
    queued_tag = open_tag_of(window_line(page, 0), 1);
    if (queued_tag < 0 || issue_cycle_of(queued_tag) >= 0) begin
      fail("bench: write of a line whose GO the flip has was not queued under it");
      return;
    end

    // Writes to another page take every free write-buffer slot, and slow device memory holds them. The host is
    // left without an RwD credit while the queue is far from its reserve, so the early-cancel flag stays low.
    write_latency_min = 800;
    write_latency_max = 800;
    sent = 0;
    idle = 0;
    while (idle < 40 && sent < LINES) begin
      if (rwd_credits > 0 && rwd_queue.size() == 0) begin
        send_write(window_line(other, sent));
        sent++;
      end
      idle = rwd_credits == 0 && rwd_queue.size() == 0 ? idle + 1 : 0;
      cycles(1);
    end
    if (idle < 40) begin
      fail($sformatf("bench: RwD credits still given after %0d writes to another page", sent));
      return;
    end

    // line 16 is claimed, and its write-back waits for a credit
    wait_ownership_requests(page, 17, 800);
    cycles(2);
    if (writeback_queue.size() != 1 || open_tag_of(writeback, 1) >= 0) begin
      fail("bench: write-back of line 16 was sent before the cancel");
      return;
    end

    // Marked reads queue under the flip until the queue reaches its reserve. With every RwD credit used the
    // early-cancel flag rises and the queued write cancels the flip, so the first release is the queued write.
    for (int line = 40; line < LINES; line++)
      send_read(window_line(page, line));
    for (waited = 0; waited < 400 && issue_cycle_of(queued_tag) < 0; waited++)
      cycles(1);
    first_release = issue_cycle_of(queued_tag);
    if (first_release < 0) begin
      fail("flip with a write queued under it and the queue at its reserve was not cancelled within 400 cycles");
      show_open_requests();
      return;
    end
    if (writeback_open.num() != 1 || open_tag_of(writeback, 1) >= 0) begin
      fail("bench: the cancelled flip owes no GO for line 16");
      return;
    end
    d2h_credit_delay = 2;

    // the write-back goes out once the slots free, far past the drain bound
    for (waited = 0; waited < 1500 && open_tag_of(writeback, 1) < 0; waited++)
      cycles(1);
    writeback_tag = open_tag_of(writeback, 1);
    arrived = arrival_of(writeback_tag);
    if (writeback_tag < 0) begin
      fail("bench: write-back of line 16 was not sent within 1500 cycles of the cancel");
      show_open_requests();
      return;
    end
    if (arrived - first_release < 64 + 20) begin
      fail($sformatf("bench: write-back of line 16 sent %0d cycles after the cancelled flip's first release, inside the drain bound",
                     arrived - first_release));
      return;
    end
    write_latency_min = 8;
    write_latency_max = 40;

    // write-back and a read of another page, each bounded
    probe = window_line(pick_page(3, 82), 5);
    send_read(probe);
    probe_tag = -1;
    probe_arrived = -1;
    probe_issued = -1;
    done = -1;
    for (waited = 0; waited < 300 && (done < 0 || probe_issued < 0); waited++) begin
      if (done < 0 && !requests.exists(writeback_tag))
        done = cycle;
      if (probe_tag < 0) begin
        probe_tag = open_tag_of(probe, 0);
        probe_arrived = arrival_of(probe_tag);
      end else if (probe_issued < 0)
        probe_issued = issue_cycle_of(probe_tag);
      cycles(1);
    end
    note($sformatf("cancel released its queue in cycle %0d, write-back of line 16 on its port in cycle %0d, NDR %0d, read of another page on its port in cycle %0d, to device memory %0d",
                   first_release, arrived, done, probe_arrived, probe_issued));
    if (done < 0)
      fail($sformatf("write-back of line 16, on its port in cycle %0d, got no NDR within 300 cycles: the cancelled flip still owes its GO and host_hold keeps the write-back out of admission",
                     arrived));
    if (probe_issued < 0)
      fail("read of another page did not reach device memory within 300 cycles: host traffic is still held");
    if (done < 0 || probe_issued < 0) begin
      show_open_requests();
      return;
    end

    // the held GO goes out, and the flip re-arms and claims the page again from line 0
    for (waited = 0; waited < 100 && last_go_of(page) < done; waited++)
      cycles(1);
    go_cycle = last_go_of(page);
    if (go_cycle < done) begin
      fail("GO of line 16 not sent within 100 cycles of its write-back's NDR");
      return;
    end
    for (waited = 0; waited < 200 && rearms_of(page) < 1; waited++)
      cycles(1);
    if (rearms_of(page) < 1) begin
      fail($sformatf("cancelled flip did not re-arm within 200 cycles of its last owed GO in cycle %0d", go_cycle));
      return;
    end
    rearm_cycle = line_zero_cycles[page][1];
    note($sformatf("GO of line 16 in cycle %0d, line 0 claimed again in cycle %0d", go_cycle, rearm_cycle));
    if (first_attempt_lines[page] >= LINES)
      fail("flip claimed all 64 lines before it was cancelled");
    wait_granted(page, 1, 3000);
    if (rearms_of(page) != 1)
      fail($sformatf("flip was re-armed %0d times, expected once", rearms_of(page)));
    wait_idle(3000, "cancel with a GO owed");
    reg_expect(REG_CANCEL_COUNT, 32'd1, "CANCEL_COUNT after one early cancel");
    check_flip_counters();
    finish_test();
  endtask

  // Change 1 on flip entry 5. A cancelled flip that is owed a GO never holds host requests, however long it waits.
  // Once it is owed none and has been cancelled for more than 64 cycles, steady reads of its page are held until
  // the queue under it empties and it re-arms.
  task automatic test_b0_cancel_hold();
    page_t held [$];
    page_t page;
    page_t other;
    m2s_item_t writeback;
    line_address_t writes [$];
    line_address_t probe;
    int keep [$];
    int index;
    int waited;
    int stream;
    longint first_release;
    longint arrived;
    longint issued;
    longint answered;
    longint done;
    longint go_cycle;
    longint claim;

    bring_up(23'h000B09);
    clear_counters();
    go_delay_min = 2;
    go_delay_max = 4;

    // flips whose GOs are held take entries 0 to 4, so the next one is placed in entry 5
    for (index = 0; index < 5; index++) begin
      held.push_back(pick_page(index % 4, 100 + index));
      go_hold_page[held[index]] = 1;
      ask_page(held[index]);
      wait_ownership_requests(held[index], 1);
    end
    page = pick_page(1, 106);
    other = pick_page(3, 107);
    go_hold_page[page] = 1;
    ask_page(page);
    wait_ownership_requests(page, 64);
    if (!flip_entry_of.exists(page) || flip_entry_of[page] != 5) begin
      fail($sformatf("bench: flip of page %h is not in entry 5", page));
      return;
    end

    // Line 63 is dirty. The host sends its write-back late and holds the GO of line 63 until the write-back's
    // NDR. Every other GO comes now.
    index = take_held_go(page, 63);
    if (index < 0) begin
      fail("bench: no held GO for line 63");
      return;
    end
    go_waits_for_write = 1;
    writebacks++;
    writeback_open[writebacks] = 1;
    go_queue[index].writeback = writebacks;
    writeback.opcode = OPCODE_MEM_WR;
    writeback.address = window_line(page, 63);
    writeback.byte_en = '1;
    writeback.data = random_line();
    writeback.not_before = 0;
    writeback.writeback = writebacks;
    keep = '{63};
    send_held_gos_except(page, keep);
    go_hold_page.delete(page);
    wait_gos_sent();

    // Unmarked writes fill the queue to its reserve with the Req credits idle, so the flip is cancelled early with
    // the GO of line 63 owed
    for (int line = 0; line < 24; line++) begin
      writes.push_back(window_line(page, line));
      send_write(writes[$]);
    end
    for (waited = 0; waited < 400 && issued_count(writes, 1) == 0; waited++)
      cycles(1);
    if (issued_count(writes, 1) == 0) begin
      fail("flip in entry 5 with writes queued under it and the queue at its reserve was not cancelled within 400 cycles");
      show_open_requests();
      return;
    end
    first_release = issue_cycle_of(open_tag_of(writes[0], 1));
    if (first_release < 0) begin
      fail("the first write queued under the cancelled flip was not the first to leave the queue");
      return;
    end
    for (waited = 0; waited < 400 && open_count(writes, 1) != 0; waited++)
      cycles(1);
    if (open_count(writes, 1) != 0) begin
      fail("writes queued under the cancelled flip did not complete within 400 cycles");
      return;
    end

    // other pages past the drain bound, GO owed
    while (cycle < first_release + 80)
      cycles(1);
    probe = window_line(other, 0);
    send_write(probe);
    watch_write(probe, 60, arrived, issued, answered, done);
    note($sformatf("cancel released its queue from cycle %0d, write to another page on its port in cycle %0d, to device memory %0d",
                   first_release, arrived, issued));
    if (arrived < 0 || issued < 0 || issued - arrived > 12) begin
      fail($sformatf("write to another page, %0d cycles after the cancelled flip in entry 5 released its queue, did not reach device memory within 12 cycles of its port: host_hold raised by a flip still owed a GO",
                     arrived - first_release));
      show_open_requests();
      return;
    end
    probe = window_line(other, 1);
    send_read(probe);
    watch_read(probe, 60, arrived, issued);
    if (arrived < 0 || issued < 0 || issued - arrived > 12) begin
      fail("read of another page did not reach device memory within 12 cycles of its port while the cancelled flip in entry 5 was owed a GO");
      show_open_requests();
      return;
    end

    // late write-back, GO and re-arm
    while (cycle < first_release + 120)
      cycles(1);
    writeback_queue.push_back(writeback);
    watch_write(writeback.address, 300, arrived, issued, answered, done);
    if (done < 0) begin
      fail($sformatf("write-back of line 63, on its port in cycle %0d, got no NDR within 300 cycles: host_hold keeps it out while the cancelled flip in entry 5 is owed its GO",
                     arrived));
      show_open_requests();
      return;
    end
    for (waited = 0; waited < 100 && last_go_of(page) < done; waited++)
      cycles(1);
    go_cycle = last_go_of(page);
    if (go_cycle < done) begin
      fail("GO of line 63 not sent within 100 cycles of its write-back's NDR");
      return;
    end

    // the GOs of the re-armed flip are held, so that it owes line 63 alone before its next commit
    go_hold_page[page] = 1;
    for (waited = 0; waited < 200 && rearms_of(page) < 1; waited++)
      cycles(1);
    if (rearms_of(page) < 1) begin
      fail($sformatf("cancelled flip in entry 5 did not re-arm within 200 cycles of its last owed GO in cycle %0d",
                     go_cycle));
      return;
    end
    note($sformatf("write-back on its port in cycle %0d, NDR %0d, GO %0d, line 0 claimed again in cycle %0d", arrived,
                   done, go_cycle, line_zero_cycles[page][1]));
    wait_ownership_requests(page, 2 * LINES);
    send_held_gos_except(page, keep);
    wait_gos_sent();

    // An unmarked write queued at the commit cancels the flip with no GO owed. The host keeps RwD credits idle, so
    // the flag stays clear and the flip commits first.
    send_write(window_line(page, 5));
    cycles(20);
    if (issue_cycle_of(open_tag_of(window_line(page, 5), 1)) >= 0) begin
      fail("write of a line whose GO has come passed a to-device flip");
      return;
    end
    if (rwd_credits == 0) begin
      fail("bench: host holds no RwD credit, so the early-cancel flag may be set");
      return;
    end

    // Steady reads of the page keep entries pointing at it. The last GO ends the claim, the write cancels the flip
    // and leaves first, and a write to another page follows 70 cycles after it. That write must wait until the flip
    // re-arms, which the steady reads must not put off.
    stream = 0;
    for (int count = 0; count < 12; count++) begin
      send_read(window_line(page, 8 + stream % 50));
      stream++;
      cycles(2);
    end
    void'(send_held_go(page, 63, cycle));
    go_hold_page.delete(page);
    first_release = -1;
    for (waited = 0; waited < 300 && first_release < 0; waited++) begin
      if (req_queue.size() < 2) begin
        send_read(window_line(page, 8 + stream % 50));
        stream++;
      end
      first_release = issue_cycle_of(open_tag_of(window_line(page, 5), 1));
      cycles(1);
    end
    if (first_release < 0) begin
      fail("flip with a write queued under it at its commit was not cancelled within 300 cycles of its last GO");
      show_open_requests();
      return;
    end
    probe = window_line(other, 2);
    send_write(probe, 0, first_release + 70);
    claim = -1;
    issued = -1;
    arrived = -1;
    for (waited = 0; waited < 600 && (claim < 0 || issued < 0); waited++) begin
      if (claim < 0 && req_queue.size() < 2) begin
        send_read(window_line(page, 8 + stream % 50));
        stream++;
      end
      if (claim < 0 && line_zero_cycles[page].size() >= 3)
        claim = line_zero_cycles[page][2];
      if (arrived < 0)
        arrived = arrival_of(open_tag_of(probe, 1));
      if (issued < 0)
        issued = issue_cycle_of(open_tag_of(probe, 1));
      cycles(1);
    end
    note($sformatf("cancel with no GO owed released its queue from cycle %0d, write to another page on its port in cycle %0d, to device memory %0d, line 0 claimed again in cycle %0d, %0d reads of the page sent",
                   first_release, arrived, issued, claim, stream));
    if (claim < 0)
      fail("cancelled flip in entry 5, owed no GO, was not re-armed within 600 cycles of its first release under steady reads of its page: host requests were not held at the drain bound");
    if (issued < 0)
      fail("write to another page did not reach device memory within 600 cycles");
    else if (claim >= 0 && issued < claim - 12)
      fail($sformatf("write to another page, on its port %0d cycles after the cancelled flip in entry 5 released its queue, reached device memory in cycle %0d, before the flip re-armed in cycle %0d: host requests were not held at the drain bound",
                     arrived - first_release, issued, claim));
    if (claim < 0 || issued < 0) begin
      show_open_requests();
      return;
    end

    go_hold_page.delete();
    wait_granted(page, 1, 4000);
    if (rearms_of(page) != 2)
      fail($sformatf("flip in entry 5 was re-armed %0d times, expected twice", rearms_of(page)));
    wait_idle(8000, "cancels in entry 5");
    reg_expect(REG_CANCEL_COUNT, 32'd2, "CANCEL_COUNT after an early cancel and a cancel at the commit");
    check_flip_counters();
    finish_test();
  endtask
