==================
HDMB specification
==================

HDMB is a CXL Type 2 device-coherent memory bridge. It sits between the CXL 2.0 x16
transaction layer on its north edge and the device-memory fabric, and it keeps one bias bit for
every 4 KiB page of a 512 MiB shared window. Host requests to host-bias pages go straight to device
memory. When the accelerator asks for a host-bias page, the bridge claims the page's 64 lines from
the host with CXL.cache RdOwnNoData and then grants the page. A host access to a device-bias page
first recalls the page from the accelerator. Host requests that meet a flip wait in a 24-entry
conflict queue and leave in order when the flip is done.

The chip holds two instances, one per x16 port, built from one layout. The block is one flat level,
``hdmb``, in ASAP7 at 1.0 GHz, with about 50,000 standard cells (plan figure) and 12 SRAM macros.
The port-level behaviour that verification checks is given in the interface specification.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Job
   * - ``hdmb_host_rx``
     - M2S boundary registers, the Req and RwD header FIFOs (8 entries each, bypassed when
       empty), the M2S credit pools, the opening of the host channels and the early-cancel flag.
       RwD data is written into its write-buffer slot in the cycle after the port.
   * - ``hdmb_lookup``
     - The ``dev_`` input register, admission into S1, and S1 and S2 of the request pipeline:
       window check, bank address, page match against every flip and queue entry, and the
       one-cycle decision with its allocation.
   * - ``hdmb_bias_table``
     - Four bank wrappers, the bit select beside each bank, the reset sweep and the
       read-modify-write port that records a finished flip.
   * - ``hdmb_flip_engine``
     - ``FLIP_ENTRIES`` flip entries (page, state, 64-bit line bitmap, issue pointer, count of
       GOs owed, write snapshot, drain timer), D2H issue and credits, GO handling and H2D
       credits, the hand-over to waiting pages, and recall and grant on the ``dev_`` port.
   * - ``hdmb_conflict_queue``
     - 24 entries of request fields, write slot, byte mask, flip index, predecessor index and
       waiting flag. Requests of one page form a chain, and waiting chains are kept in arrival
       order.
   * - ``hdmb_issue``
     - S3: the request that passes S2 or a released queue entry, the write-buffer read, the
       device-memory request registers, the counts of read tags and device-memory request
       credits, and a live bit for every write-buffer slot.
   * - ``hdmb_write_buffer``
     - 64 slots of 512 bits in eight 1R1W 64x64 macros side by side, with the free list.
   * - ``hdmb_response``
     - Device-memory read data to S2M DRS and write responses to S2M NDR, the read-tag and
       write-slot tables, and the S2M credit pass-through.
   * - ``hdmb_regs``, ``hdmb_reg_cdc``
     - Register file in the ``core_clk`` domain and the ``cfg_clk`` handshake.
   * - wrappers
     - ``hdmb_bias_sram`` (fakeram_256x128), ``hdmb_wbuf_sram`` (fakeregfile_64x64),
       ``hdmb_clock_gate`` (ICGx1 with test enable), ``hdmb_sync``, ``hdmb_reset_sync``.

``FLIP_ENTRIES`` (legal 8 to 24, set to 8 after the first synthesis) sizes the flip table, the flip index in the queue and
the CQID, and the issue arbiter.

Address window
==============

Addresses travel as bits [51:6]. The window is the 512 MiB region whose address bits [51:29]
equal WINDOW_BASE. Inside it, the page is ``addr[28:12]`` (17 bits) and the line is
``addr[11:6]`` (6 bits). Page bits [1:0] select the bias bank, bits [9:2] the row and bits
[16:10] the bit within the 128-bit row. A bias bit of 0 is host bias and 1 is device bias.

A request outside the window is treated as host bias. S2 passes it whatever it matched, so it is
never queued, never marked, never counted and never flips anything. The S1 page compare itself
looks at page bits only, but the registered S2 match that holds a flip entry (section Flip
entries) is qualified with the window hit in S2, so an outside request never holds an entry.

Request pipeline
================

A request is on the M2S port in cycle 0 and its device-memory request is on the device-memory
port in cycle 5 when it meets no contention.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Cycle
     - Stage
     - Work
   * - 0
     - port
     - The request is on ``m2s_req_`` or ``m2s_rwd_`` and is registered at the boundary at the
       end of the cycle. A RwD takes the oldest write-buffer slot reserved by a RwD credit.
   * - 1
     - admit
     - The boundary register feeds its header FIFO, which is bypassed when empty. One request is
       chosen from the two FIFO heads and the ``dev_`` input register and is loaded into S1 at
       the end of the cycle. RwD data is written from the boundary register into its slot in this
       cycle whether or not its header is chosen.
   * - 2
     - S1
     - Page and line are decoded, the window is checked and the bank address and enable are
       driven, so the bank samples at the end of the cycle on its early clock. The page is
       compared with every flip entry, every queue entry and the request now in S2, and the
       results are registered as match vectors. The line's bitmap bit of every flip entry is
       selected after this cycle's GO clear. The next free flip entry and queue entry are picked
       from registered state.
   * - 3
     - S2
     - The bias bit arrives from its bank through the bit select beside it. The match vectors
       are corrected for the entry allocated and the entries freed in the previous cycle. One
       outcome is decided and written in the same cycle (table below). The request fields are
       written every cycle into the candidate flip entry and queue entry picked in S1, and the
       decision drives only their valid bits. ``marked`` is computed and counted. Every write
       in S2 starts its write-buffer read, whether it passes or not.
   * - 4
     - S3
     - The request that passed S2, or a released queue entry, never both. A read takes its read
       tag and records its host tag and LD-ID, and a write records them against its slot. The
       header, and for a write the byte mask and the data now out of the buffer, are loaded into
       the ``dmem_rreq_`` or ``dmem_wreq_`` output registers at the end of the cycle.
   * - 5
     - port
     - ``dmem_rreq_valid`` or ``dmem_wreq_valid`` is high.

S2 outcomes for a host request:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Condition in S2
     - Outcome
   * - Outside the window
     - Pass to S3
   * - Page matches a flip entry
     - Enqueue under that entry, behind the page's last queued request
   * - Page matches only queue entries that wait for a flip entry
     - Enqueue as waiting, behind them
   * - No match, host bias
     - Pass to S3
   * - No match, device bias, S1 picked a flip candidate
     - Allocate a to-host flip (TH_RECALL) and enqueue under it
   * - No match, device bias, no flip candidate
     - Enqueue as waiting

S2 outcomes for a device request:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Condition in S2
     - Outcome
   * - Page matches any flip or queue entry
     - Dropped. It stays in the ``dev_`` input register and is presented again later.
   * - No match, device bias
     - Grant at once, no flip
   * - No match, host bias, S1 picked a flip candidate
     - Allocate a to-device flip (TD_ACTIVE) with a full bitmap. The input register empties.
   * - No match, host bias, no flip candidate
     - Dropped and presented again later

S1 picks the lowest free flip entry and the lowest free queue entry as its candidates, skipping
those that the request in S2 holds as its own, since S2 may allocate them on the same edge. A
device request takes no queue candidate, because it never enqueues. S1 offers no flip candidate
while any page waits, so waiting pages go first. A request can therefore find no flip candidate
although not every entry is busy, for example when the one free entry is the candidate of the
request ahead of it.

When a page waits and a flip entry is free, admission stops. Once S1 and S2 are both empty, the
lowest free entry is given to the oldest waiting page as a to-host flip (TH_RECALL), that page's
waiting entries join it in order, and admission resumes in the next cycle. With the pipeline empty
no request can enqueue behind the page on the hand-over edge, which the pipeline model showed must
be avoided.

S2 never holds a request. Anything that would take a slot from the next request is decided a cycle
ahead from registers and stops admission instead, so no request loses its bank read or its S3
slot. This covers queue releases, the two bank cycles of a bias write, a hand-over and
``host_hold``. A request enters S1 only with its resources reserved a cycle ahead. A read needs a
free read tag and a ``dmem_rreq`` credit, and a write needs a ``dmem_wreq`` credit. They are given
back if the request is enqueued, and the release takes them again. A request never waits for a
queue entry in S2, because the M2S credits already reserve one for every request in flight
(section Credits).

Admission alternates between the Req and RwD FIFO heads when both are ready. A device request is
admitted when no host request is ready, or after it has been ready for 8 cycles, and only while
the registered all-busy signal of the flip table is low and no other device request is in S1 or
S2.

Latency
-------

The request is registered at the M2S boundary at the end of cycle 0 and its device-memory request
register is loaded at the end of cycle 4, so a request sampled on the M2S port at edge n is
sampled on the device-memory port at edge n+5. The write data keeps pace with its header. It is
written into the buffer at the end of cycle 1, read in S2 and loaded with the header in S3.

These 5 cycles hold for a request that meets no contention. Contention is any of: a non-empty
header FIFO or a request of the other channel chosen first, an admission cycle taken by a
release, a bias write, a hand-over or ``host_hold``, a device request that has waited 8 cycles, a
missing read tag or device-memory credit, and a page that matches a flip or queue entry or is
device bias. The testbench reports the longest latency of uncontended requests as
``bench_dmem_latency_cycles``, and the specification's limit is 5.

Marked requests
---------------

A request is marked when its page matches a flip entry whose bitmap still holds the request's line.
S1 selects the bit as it stands after this cycle's GO clear, so a GO on the H2D port in the same
cycle as the request on its M2S port leaves it unmarked. A to-device flip allocated in S2 in the
previous cycle, or re-armed after a cancel at the last edge, counts as holding every line, since its
bitmap is filled on the edge that the S1 compare misses. To-host entries have an empty bitmap, so
requests queued under them are never marked. A0 counts ``marked`` in MARKED_COUNT and uses it for
nothing else.

Flip entries
============

A flip entry holds a page, its state, a 64-bit line bitmap with an issue pointer, a count of the
GOs it is owed, and a 64-bit snapshot of live writes. While an entry is valid every request for
its page matches it, so a host request is queued and a device request is dropped whatever the
bank says. A lookup of the page therefore never depends on a row that a bias write is changing.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - State
     - Work, and the condition to leave
     - Next state
   * - FREE
     - Device request in S2, no match, host bias
     - TD_ACTIVE, bitmap full
   * -
     - Host request in S2, no match, device bias
     - TH_RECALL
   * -
     - Lowest free entry, a page waits, S1 and S2 are empty
     - TH_RECALL for the oldest waiting page
   * - TD_ACTIVE
     - Issues RdOwnNoData for lines 0 to 63 in order, and each GO clears its line. Leaves when
       the bitmap is empty, with the snapshot of that cycle's live bits.
     - TD_WAITWR
   * -
     - Any write is queued under the entry and the early-cancel flag is set (section Cancel).
       This takes precedence over an empty bitmap.
     - TD_CANCEL
   * - TD_WAITWR
     - Waits until every write in its snapshot has its ``dmem_wrsp`` or has been queued. Then,
       with no write queued under the entry:
     - TD_BIASWR
   * -
     - With any write queued under it at that point, or earlier with any write queued and the
       early-cancel flag set
     - TD_CANCEL
   * - TD_BIASWR
     - Writes device bias (two bank cycles). The grant is sent on the edge that ends the row
       write. On that edge, with no queue entry pointing at it and no hit in the registered S2
       match:
     - FREE
   * -
     - On the grant edge, with a queue entry pointing at it or a hit in the registered S2 match
     - TH_RECALL
   * - TD_CANCEL
     - No grant and no bias write. Stops issuing, collects the GOs still owed and releases its
       queue in order. When no queue entry points at it, the registered S2 match misses it and no
       GO is owed, it re-arms with a full bitmap and issues again from line 0. The re-arm counts
       as an allocation for ``marked``.
     - TD_ACTIVE
   * - TH_RECALL
     - Sends ``dev_recall`` with the page and entry number, then waits for ``dev_recall_ack``
       with that number
     - TH_BIASWR
   * - TH_BIASWR
     - Writes host bias (two bank cycles). FLIP_COUNT counts one.
     - DRAIN
   * - DRAIN
     - Releases its queue in order. New requests for its page enqueue under it. When no queue
       entry points at it and the registered S2 match misses it:
     - FREE

The registered S2 match is the S1 page compare of the host request now in S2. A to-device entry
never drains. It either frees at its grant, turns into a to-host flip that keeps its queue, or
cancels. FLIP_COUNT counts each grant that ends a to-device flip and each finished host-bias write
of a to-host flip. CANCEL_COUNT counts one each time an entry enters TD_CANCEL. A grant at once
for a page that is already device bias is not a flip and is not counted.

GO and D2H issue
----------------

The flip engine sends at most one RdOwnNoData per cycle over all TD_ACTIVE entries, round robin
between entries and in line order within one, and only while it holds a D2H credit. The CQID is
``{1'b0, entry[4:0], line[5:0]}``, and the address is WINDOW_BASE, page and line. A GO on the H2D
port in cycle g is in the boundary register in cycle g+1, is decoded in cycle g+2 and clears its
line on the edge that ends cycle g+2. It matches when its CQID names an entry in TD_ACTIVE or
TD_CANCEL and a line whose RdOwnNoData has gone out and whose bit is still set. Every other H2D
response, including any opcode other than GO and a CQID with bit 11 set, is dropped and counted in
UNMATCHED_COUNT.

Bias writes
-----------

The banks have no write mask, so recording a flip is a read-modify-write of one 128-bit row. The
row is read in one bank cycle and written back with the page's bit changed in the next. Only one
row write is in flight at a time, lowest entry first. It stops admission for two cycles, so S1 is
empty in both bank cycles. It takes an admission cycle in which no request is ready, or one that
a release or a hand-over stops anyway, and after 16 cycles of waiting it takes the next cycle
whatever is ready. The entry keeps its page matched until the row write is done, and a lookup
whose S1 follows the write reads the new row.

Write snapshot
--------------

Each write-buffer slot has a live bit. It is set when the RwD data is written into the slot
(cycle 1), cleared when S2 queues the write, set again when the write is released, and cleared
when its ``dmem_wrsp`` is taken, which also frees the slot. A write that passes S2 stays live from
its arrival to its response. While a to-device entry is in TD_ACTIVE it copies the 64 live bits
every cycle, so its snapshot holds the live bits of the cycle in which the bitmap is found empty.
After that a bit of the snapshot can only clear, when the live bit of its slot clears. A write in
the snapshot that is then queued leaves it for good, and one that passes stays until its
``dmem_wrsp``. The entry commits only when the snapshot is empty. A host write that passed before
the flip was allocated is therefore in device memory before the grant, a write that reached the
bridge before the last GO is either in memory or queued under the entry, and writes that arrive
later do not delay the flip.

Setting the bit at arrival matters because a GO can overtake the write-back of its own line inside
the bridge. The write-back waits in the RwD header FIFO and takes S1 and S2, while the GO clears
its line soon after the boundary. Without it the write-back would be neither issued nor queued
when the bitmap empties, and the page would be granted while the line's data is still in the
bridge (section Protocol model results).

Cancel
------

A write queued under a to-device flip when it commits holds host data that device memory does not
have yet. Granting the page would let the accelerator read memory without that data, so the entry
cancels instead. A0 cancels on any queued write, marked or not, because a write-back that lost the
race with its GO arrives unmarked. The queue is released in order, the writes go to memory, and
the page stays host bias. Once no GO is owed the entry re-arms with a full bitmap and claims every
line again from line 0.

A host with many dirty lines in the page can fill the queue with marked write-backs and run out of
RwD credits while it still holds GOs for lines whose write-backs it cannot send. Writes sent after
their GOs fill the queue in the same way. The entry therefore also cancels early, from TD_ACTIVE or
TD_WAITWR, when any write is queued under it and the early-cancel flag is set. The flag is a
register that is set when both hold:

- Every RwD credit given has been used and its write has entered S1.
- The free queue entries, less one for every pending M2S credit (section Credits), number 4 or
  fewer.

The second term counts credits that the host keeps idle. For example, a host that holds its 8 Req
credits and has 16 marked write-backs queued leaves 8 entries free and none unpromised, so no RwD
credit can be given, the flag is set and the flip cancels. A host that still holds an RwD credit
can send a write-back, so the flip does not cancel for it.

Drain bound
-----------

Steady host traffic to a page whose entry is in DRAIN keeps the entry busy, since every new
request enqueues under it and the entry frees only with its queue empty. The same holds for a
cancelled entry, which re-arms only with its queue empty. Each entry therefore counts its cycles
in DRAIN or TD_CANCEL. The count runs from the first cycle in either state, whether GOs are owed
or not, and clears at the end of the first cycle after the entry leaves them. When the count has
passed 64 and the entry is in DRAIN, or in TD_CANCEL with no GO owed, the entry raises
``host_hold``, and admission takes no host request until that entry frees or re-arms. Device
requests and queue releases go on meanwhile, so the queue empties. Each entry's term is
``draining_long`` = ``(drain_count > 64) & ((state == DRAIN) | cancel_settled)``, with
``cancel_settled`` = ``(state == TD_CANCEL) & (owed == 0)``, the re-arm term without the hold, and
``host_hold`` is the registered OR of these terms.

An entry in TD_CANCEL that is still owed a GO never raises ``host_hold``, however long ago it was
cancelled. The host may hold a GO until it has an RwD credit for the line's write-back (section
Host rules in A0), and the bridge gives those credits only as the queue under the cancelled flip
drains. A hold would keep the write-backs sent on them in the RwD header FIFO, where they use up
the credits, so the GOs would never come and the entry would never re-arm.

For example, take ``FLIP_ENTRIES`` = 8 and a host that has read all 64 lines of host-bias page P,
so that each line is dirty when snooped, and that keeps its 8 Req credits unused. Its writes to
another page have filled the write buffer, so it gets no RwD credit until about 77 cycles after
the accelerator's request for P is taken in cycle t. From t+5 RdOwnNoData goes out for lines 0 to
63, one a cycle. For each line the host sends the write-back and then the GO, and it holds the GO
until the write-back has an RwD credit. The write-backs queue under the flip from t+77, with 16
queued the RwD credits stop, the early-cancel flag is set, and at about t+97 the entry cancels
with 48 GOs owed. The queue drains one write every two cycles, and each freed queue entry brings
one RwD credit, one write-back and that line's GO. When the entry has been in TD_CANCEL for 64
cycles, GOs are still owed. It raises no hold, so the remaining write-backs get their credits, the
owed GOs come, and the flip re-arms and is granted (at t+311 in the bench run ``dirty_page``). A
hold at that point would leave 8 write-backs in the RwD header FIFO and 10 without a credit, and
the page would never be granted.

The table gives what each entry does to host requests.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Entry
     - Host requests
   * - In DRAIN for more than 64 cycles
     - Held until the entry frees
   * - In TD_CANCEL and owed a GO
     - Never held by this entry, however long ago it was cancelled. The write-back of an owed
       line is admitted when it reaches the head of the RwD FIFO, as far as other entries allow.
   * - In TD_CANCEL, its last owed GO on the H2D port in cycle g, and in TD_CANCEL for more than
       64 cycles by cycle g+3
     - Held from cycle g+4 until the entry re-arms
   * - In TD_CANCEL, owed no GO, for more than 64 cycles
     - Held until the entry re-arms

The GO is registered at the boundary in cycle g+1, decoded in cycle g+2 and taken on the edge that
ends it, so the entry is owed nothing from cycle g+3 and ``host_hold`` follows a cycle later. The
count does not wait for the last GO, so an entry that has been cancelled for more than 64 cycles
holds host requests as soon as it is owed none. The hold drops in the second cycle after the edge on
which the entry re-arms or frees. The count is still past 64 in the first cycle after that edge, but
the entry is then in TD_ACTIVE or FREE, which raise no hold.

Conflict queue
==============

Each queue entry holds the request fields (tag, LD-ID, address, read or write), the write slot,
the 64-bit byte mask, the flip index, the index of the entry queued before it for the same page,
and the waiting flag. The requests of one page form a chain. Each entry points at its
predecessor and the youngest carries a tail bit, so S2 links a new entry to the tail that matched
in S1, or to the entry enqueued at the last edge. An entry is a chain head once its predecessor
has left. Waiting chains are kept in the arrival order of their first entry, and the oldest gets
the next hand-over.

Only chain heads whose flip entry is in DRAIN or TD_CANCEL leave. The release is picked from
registers a cycle ahead, lowest queue entry first among the ready heads, and it goes only with its
read tag and read credit, or its write credit, reserved. It stops admission for one cycle, so S1
is empty two cycles before the release takes S3, and the queue entry frees on the edge that
schedules it. The next entry of the chain becomes a head on that edge and can be picked only on
the next one, so one chain releases at most one request every two cycles. Heads of other chains
can leave in between, so the whole queue releases up to one request per cycle. A released request
goes through S3 exactly as a passing one.

Device requests
===============

The accelerator hands a page index to the ``dev_`` input register. ``dev_req_ready`` rises after
the sweep and is low from the cycle after a request is taken until the cycle after it leaves. The
request leaves the register when S2 grants it at once or allocates a to-device flip. A dropped
request is presented again from the register, so a device request never waits in S2 and never
blocks host traffic. At most ``FLIP_ENTRIES`` to-device flips run at once, and each ends with one
``dev_grant`` pulse. A grant at once is on the port in the cycle after S2, and a flip's grant in
the cycle after the row write. When both fall in one cycle the flip's grant goes first and the
grant at once follows one cycle later from a spill register. A recall of a page comes at least
one cycle after its grant.

Credits
=======

Every channel uses credits returned by its receiver as one-cycle pulses, at most one per cycle.
An M2S credit counts as pending from the cycle it is given until the end of the cycle after its
request is decided in S2, whether or not the host has used it yet, because the decision is
registered before it reaches the counts. For example, when a stream of writes ends because the
write slots have run out, three writes still count as pending in the cycle after the last credit
is used, so with the host on 8 Req credits and 9 writes queued under a flip, the flip cancels
early.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Channel
     - Receiver
     - Rule
   * - M2S Req
     - bridge
     - At most 8 outstanding. A credit is given only while, after it, the free queue entries
       less one for every pending read number at least the larger of 4 and one more than the
       pending writes.
   * - M2S RwD
     - bridge
     - At most 8 outstanding. A credit is given only while, after it, every pending request
       still has a free queue entry, and while a write-buffer slot is free. The slot is taken
       with the credit.
   * - H2D Rsp
     - bridge
     - 8 credits, given one per cycle once the host channels open. Every response received,
       GO or not, returns one credit.
   * - D2H Req
     - host
     - The bridge sends a RdOwnNoData only while it holds a credit. It counts up to 255.
   * - S2M DRS, NDR
     - host
     - Each credit received is passed on two cycles later as a ``dmem_rdat`` or ``dmem_wrsp``
       credit. The bridge starts with none, so every response from device memory already has
       its host credit and is never held.
   * - ``dmem_rreq``, ``dmem_wreq``
     - fabric
     - Counted up to 255 each. Reserved a cycle ahead when a read or write is admitted to S1 or
       scheduled for release, and given back when S2 queues the request.

The queue's free count is registered and lags the queue by a cycle, which the pools allow for.
Reads use a 64-entry read-tag table (tag ``{2'b00, index}``) holding the host tag and LD-ID. The
table frees a tag at its ``dmem_rdat``, and admission counts it free again when the read's DRS
goes out. Writes use the write-buffer slot as their tag (``{2'b00, slot}``), and the slot frees at
the ``dmem_wrsp``. The bridge opens the host channels when the reset sweep is done and
``dev_clean`` has been high since the reset, and then gives its M2S and H2D credits one per cycle
on each channel. The queue entries that reads leave to writes let writes keep flowing while reads
for a flipping page fill the queue, which is what lets a to-device flip see the host's
write-backs.

Responses
=========

Every host Req gets exactly one DRS (MemData, ``meta_field`` No-Op) with its tag, LD-ID, the
poison bit and the data read. Every RwD gets exactly one NDR (Cmp, ``meta_field`` No-Op), sent
when its ``dmem_wrsp`` returns. A DRS or NDR is on its port two cycles after its device-memory
response. Responses leave in the order that device memory returns them. A response whose tag has
bits [7:6] set or is not outstanding is dropped and counted.

Registers
=========

The register file sits in the ``core_clk`` domain and is reached through the register port on
``cfg_clk``. Bit fields, reset values and access rules are given in the interface specification,
section Registers.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Offset
     - Name
     - Contents
   * - 0x00
     - ID
     - ``32'h48444D42``
   * - 0x04
     - CONFIG
     - ``FLIP_ENTRIES`` and the queue size
   * - 0x08
     - WINDOW_BASE
     - Address bits [51:29] of the window
   * - 0x0C
     - STATUS
     - Sweep done, ``dev_clean`` seen, host open, all-busy seen (B0 only, sticky and cleared by
       writing 1, reads 0 in A0), all-busy, active flips
   * - 0x10
     - MARKED_COUNT
     - Requests found marked in S2
   * - 0x14
     - UNMATCHED_COUNT
     - Responses that matched nothing and were dropped
   * - 0x18
     - FLIP_COUNT
     - Flips completed
   * - 0x1C
     - CANCEL_COUNT
     - To-device flip cancels
   * - 0x20
     - SCRATCH
     - 32-bit scratch

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Frequency
     - Use
   * - ``core_clk``
     - 1.0 GHz
     - Every datapath flop, table, macro and register
   * - ``cfg_clk``
     - 100 MHz
     - The cfg side of the register crossing only. Asynchronous to ``core_clk``.

There are two timing modes. In ``func`` both clocks run at their functional rates with
``scan_en`` and ``test_mode`` at 0. In ``shift`` both clocks run at 100 MHz from their own ports,
``scan_en`` and ``test_mode`` are 1, each reset synchronizer passes its port reset straight through
and every clock gate is open. Setup is signed off at SS 0.63 V 100 C and hold at FF (and at SS),
with 5% OCV, 30 ps setup and 10 ps hold uncertainty. The SRAM views exist only at the typical
corner, so their timing arcs are derated by 10% (late arcs up, early arcs down) at every corner,
which makes the bank clock-to-output 240 ps for setup.

North ports have 350 ps of the cycle outside the block in each direction (abutting neighbour),
``dev_`` ports 500 ps and ``reg_`` ports 4.5 ns of the 10 ns ``cfg_clk`` period. Every north port
is registered inside the block and no path runs from one port to another.

The only crossings between the clocks are the two level synchronizers of the register handshake
and the data that the handshake qualifies. The holding registers and the core's read-data register
are stable for at least two destination cycles before they are sampled, so those paths are held to
one ``core_clk`` period with a datapath-only maximum delay rather than cut. The port resets reach
only the asynchronous pins of the reset synchronizers.

Register crossing
-----------------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The cfg side
starts an access only when it is idle and its synchronized acknowledge is low. It then copies the
access into holding registers, which ``cfg_rst_n`` does not clear, and raises its request level.
The core side synchronizes the level, copies the holding registers, performs the access once,
registers the read data and raises its acknowledge level. The cfg side takes the read data and
raises ``reg_ack`` when the synchronized acknowledge rises. When the master drops ``reg_req`` the
cfg side drops its request, the core drops its acknowledge, and ``reg_ack`` falls once the cfg side
sees that. Each side changes its level only after it has seen the other side's change, so either
reset returns both sides to idle.

At the nominal clocks ``reg_ack`` rises on the third ``cfg_clk`` edge after the edge that samples
``reg_req`` high, and falls on the third edge after the edge that samples it low. An access that
starts within a few ``cfg_clk`` cycles after either reset can take up to two edges more.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and released through a
two-stage ``hdmb_reset_sync`` in their own domain. The synchronizers are the only flops with an
asynchronous reset (DFFASRHQNx1, which has no scan twin). Every other flop resets synchronously
from the synchronizer output, because ASAP7 has no scan flop with a reset pin. A clock gate in
front of flops that reset must be enabled during reset, or those flops would keep their state.
Every valid, ready and credit output is ANDed with its domain's synchronizer output, so no port
offers or accepts a transfer from the moment its reset asserts.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``core_rst_n`` alone
     - ``cfg_rst_n`` alone
   * - Clears
     - Every ``core_clk`` flop: pipeline, header FIFOs, flip table, queue, tags, credits, the core
       side of the crossing and the register file (WINDOW_BASE, SCRATCH and the counters)
     - The cfg side of the crossing: request level, acknowledge, ``reg_ack``
   * - Keeps
     - The cfg side and its holding registers
     - The holding registers, every register and all traffic
   * - Ports
     - North and ``dev_`` valid, ready and credit outputs drop at once and inputs are ignored
     - ``reg_ack`` drops at once
   * - After release
     - The bias sweep writes host bias into all four banks in parallel in 256 cycles, then
       ``dev_req_ready`` may rise. The host channels open when the sweep is done and ``dev_clean``
       has been seen high since the release.
     - Idle. A ``reg_req`` that is high is taken as a new access.
   * - Register access in flight
     - Acknowledged once. A write is undone by the reset if the master dropped ``reg_req`` more
       than one ``cfg_clk`` cycle plus two ``core_clk`` cycles before the core left reset, holds
       if it dropped it four or more ``core_clk`` cycles after, and may do either in between.
     - Performed in the core exactly once or not at all, and never acknowledged

The bias table, the write buffer and the neighbours' state are not cleared by the reset itself.
The sweep rewrites the bias table after release, write-buffer contents are never read before they
are written, and the neighbours reset their own credit and request state with ``core_rst_n``
(integration notes).

Minimum reset lengths
---------------------

A reset must last long enough to clear every flop of its domain and to bring the handshake to idle
from both sides before its domain runs again. The sweep runs after release and adds nothing to the
minimum length.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Reset
     - What it must clear, and the time it needs
     - Minimum
   * - ``core_rst_n``
     - The assertion is asynchronous to ``core_clk``, so the first edge may be marginal and the
       second clears every core flop, including those behind clock gates, and the acknowledge
       level (2 ``core_clk`` cycles). An acknowledge raised just before the reset may still be in
       the cfg synchronizer. The cfg side must have taken the read data on it before the core can
       start an access again and change that data. The last edge at which the first stage can
       catch the acknowledge is at or before its fall, so the second stage has it on the first
       edge after the fall and the cfg side acts on the second (2 ``cfg_clk`` cycles).
     - 2 ``core_clk`` + 2 ``cfg_clk`` cycles, 22 ns
   * - ``cfg_rst_n``
     - Two ``cfg_clk`` edges clear the cfg flops and drop the request level. The core then needs
       two synchronizer stages plus one lost edge to see the drop and one more to drop its
       acknowledge (4 ``core_clk`` cycles, or 5 when a core access starts as the request falls). That must finish before the cfg side samples the
       acknowledge again, which happens no earlier than the second ``cfg_clk`` edge after
       release, so it adds nothing at these clocks.
     - 2 ``cfg_clk`` cycles, 20 ns (and at least 4 ``core_clk`` cycles)
   * - both
     - Each as above. The order of assertion and release is free.
     - each its own

A core reset shorter than this could let a new access change the core's read data while the cfg
side samples it for the old one. A cfg reset shorter than this could let the cfg side start a new
access while the core still holds its acknowledge for the old one, which would then be taken as
the new access's answer. The testbench applies these minimum lengths, alone and together, from
random start states and in every cycle of a register transfer.

After the port release, the core leaves reset on the second ``core_clk`` edge, or the third if the
synchronizer's first stage goes metastable, and its input registers take their first value on the
next edge. A credit pulse sampled at the third edge is therefore counted or lost depending on the
synchronizer, and a neighbour gives no credit before the fourth ``core_clk`` edge after
``core_rst_n`` rises. The host channels open no earlier than 258 cycles after the release.

Floorplan
=========

The outline is a 3:2 rectangle, long side north, sized for 52% starting utilization of the
synthesized cells and macros. The plan estimate is about 205 x 137 um (section Sizes and margins).
The first synthesis replaces that estimate and the outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Macro
     - Count
     - Size (um)
     - Use
   * - fakeram_256x128
     - 4
     - 16.72 x 84.0
     - Bias banks. Bank = page[1:0], row = page[9:2], bit = page[16:10].
   * - fakeregfile_64x64
     - 8
     - 8.36 x 28.0
     - Write buffer. Macro k holds bits 64k to 64k+63 of all 64 slots.

Both macros have their pins on the left edge on M4 and obstructions on M1 to M4 only. On the bias
bank the read-data pins fill the lower 37 um of the pin edge and the clock pin sits at its top.

- The north edge carries every host, CXL.cache and device-memory signal in the transaction layer's
  channel order. M2S Req, the RwD header, S2M NDR, the DRS header, D2H Req, H2D Rsp and the
  device-memory headers take the west 40 um. The four data buses follow, bit-interleaved as RwD,
  DRS, device-memory read and device-memory write, with each byte-enable and mask bit beside its
  byte. Pins go on M5 and M7 alternately, every other track, and tracks under the vertical
  straps are skipped. The pin file is written by a script from this rule.
- A band of boundary registers about 12 um deep runs under the north edge, each register under
  its pin.
- The eight write-buffer macros stand in a row under that band. Macro k is centred under the
  64-bit slice of the data group that it stores, and neighbours are mirrored in pairs so that their
  pin edges face a shared channel. Write data runs down into a macro and back up to the adjacent
  ``dmem_wreq_`` pin within its own slice.
- The four bias banks stand on the south edge of the east half in two pairs whose pin edges face a
  shared channel. They are mirrored north to south so that the read-data pins lie at the north end,
  nearest the S2 logic, and each bank's bit select sits beside those pins. Only one bit per bank
  travels to the decision.
- The request pipeline, match logic, flip table and queue fill the south-west and the centre below
  the buffer row, at about 45% density.
- The ``dev_`` and ``reg_`` pins, clocks, resets and scan ports are on the west edge, with the
  register file and the ``cfg_clk`` logic in the south-west corner. The south and east edges
  have no pins.
- Every macro has a halo, the channels between macros get soft blockages, and rows narrower than
  a tap-cell pitch beside a macro are blocked.

Power grid
==========

Standard cells are fed by M1 and M2 rails. Vertical M5 and horizontal M6 straps carry the supply
over the logic and drop onto the macros' M4 pins. An M8 and M9 mesh carries nothing but power,
and signals route on M2 to M7. The block is fed through its M9 straps, which are its supply pins.
Static drop must stay within 3% of the supply on each rail, with 4 mW for each bias bank and
1.5 mW for each buffer macro added to the Liberty power (section Sizes and margins). Each macro's
clock is gated with its enable, so a macro that is not accessed draws no clock energy.

Clock tree, scan and spare cells
================================

``core_clk`` enters on the west edge and drives one tree. Each macro clock pin (25 fF) gets its own
leaf buffer beside the pin, built by the tree step and kept off the leaves of port registers, so
that it neither loads their leaves nor breaks the 60 ps clock slew. Clock gates are
``hdmb_clock_gate`` instances on the flip entries, queue entries, FIFO entries, boundary data
registers, counters and macros, with their test enable on ``scan_en``. ``cfg_clk`` has a small tree
in the south-west corner.

Every pin of both trees (buffers, gates and clock pins) is held to 60 ps of slew at SS, TT and FF on
the extracted wires. Sign-off asks this only at the register clock pins at TT, but a tree built to
the slow corner keeps its margin there. The tree step therefore upsizes a clock gate whose net is
slow, puts repeaters on clock wires over 60 um, and splits a buffered clock net in two when a load
reads over 45 ps at SS on the placement estimate or a register stands over 25 um from its driver.
Leaves hold at most 10 registers within 20 um. A leaf split adds a buffer stage, but a net with
buffer loads is split by a copy of its driver, so that few registers get more than one added
stage, since port registers must stay within 50 ps of the mean. Buffers on nets still over 45 ps are
upsized.

The placement estimate cannot see a clock net that crosses a macro. Such a net is routed over the
macro on M5 to M7, and on route_skew's layout the router took some of them to twice their pin
spread (107 um of wire for a spread of 56 um), which gave 67.6 ps at SS where the estimate read
45 ps. The wire sets the slew there, so a stronger driver barely helps (BUFx24 for BUFx12 gave
60.5 ps). The ECO stage therefore reads the slew at every clock-net load on the extracted routed
wires, and a net over 50 ps at SS is routed again on M6 and M7 alone, at twice the spacing, with
every other wire held. Those layers have about 60% of the resistance per um of M4 and M5. Wider
wires are not possible, since the kit allows only 0.024 um and then 0.12 um and up on M4 and M5.

The macro clocks are not tapped early. In the first routed layout the paths into the bias banks'
write data were the worst setup paths of the block (+14.9 ps at SS, with the bank clocks 1 to 49 ps
after the mean register arrival), while S2 from the bank clock had +46.6 ps. An early tap would have
traded the first for the second and failed. The buffer macros came out 97 to 122 ps ahead of the
registers at SS. Every path into them had at least 113 ps of setup slack at SS and 16 ps of hold
slack at FF, and every path out of them 97 ps of hold slack at FF, so they stay early rather than
being delayed by some 100 ps of buffers on each of 16 clock pins. The own clock check holds each
macro clock pin, at every corner, to a window around the mean arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro clock pins
     - Earliest
     - Latest
   * - Bias banks (4)
     - -40 ps
     - +80 ps
   * - Buffer macros (16)
     - -200 ps
     - +20 ps

Every flop is a scan flop apart from the reset and level synchronizers, which stay off the chains.
There are 16 chains, with chains 0 to 14 on ``core_clk``, balanced within 5% of each other, and chain 15
on ``cfg_clk``, so no chain mixes clocks and no lockup latch is needed. Chains are stitched by
location after global placement, and within each 20 um of a chain's path the flops behind one
clock gate follow each other, so that few links join two gated branches. The platform lists SDF*
and ICG* as don't-use, so the flow lifts that for the scan flops and the clock-gate cell. In RTL ``scan_out`` is tied to 0 and the chains are
stitched in the netlist.

Spare cells are placed after global placement, at least 1.5% of the standard-cell area in every
20 um square, as NAND, NOR, inverter, AOI and scan-flop cells. Spare flops are connected to
``core_clk`` leaves and stitched into the chains, so that a metal-only change can use them without
touching the tree or the chains.

Sizes and margins
=================

These are plan figures, derived here from the structures above. The synthesis, placement and
sign-off runs replace them, and the run records hold the measured values.

Cells and flops
---------------

Counting the storage that this specification asks for at ``FLIP_ENTRIES`` = 16 gives more flops
than our first estimate, mostly because the header FIFOs, the two 64-entry tag tables and
the write snapshots were not in it.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Part
     - First estimate
     - Counted
     - Basis
   * - North boundary registers
     - 2,650
     - 2,570
     - 1,260 used input bits and 1,300 output bits, constant fields dropped
   * - Header FIFOs
     -
     - 1,690
     - 8 x 66 (Req) + 8 x 136 (RwD) bits, slot list and pointers
   * - Lookup pipeline and match
     - 400
     - 240
     - S2 register with 40 match bits and 16 line bits, ``dev_`` input register
   * - Flip table
     - 1,700
     - 2,650
     - 16 x (state, page, bitmap, issue pointer, 64-bit snapshot, timers)
   * - Conflict queue
     - 4,300
     - 3,700
     - 24 x 146 bits and order
   * - Tag tables
     -
     - 2,820
     - 2 x 64 x (valid, tag, LD-ID) and free lists
   * - Issue, S3, credits
     - 900
     - 250
     -
   * - Write-buffer control
     - 250
     - 200
     - Free list and live bits
   * - Registers and crossing
     - 500
     - 380
     - About 80 of them on ``cfg_clk``
   * - Total
     - 10,700
     - 14,500
     -

The first estimate's 39,000 gates and about 4,000 more for the read multiplexers of the FIFOs and
tag tables make about 43,000 gates. At 0.36 um2 a scan flop (SDFHx1) and 0.08 um2 an average gate,
14,500 flops and 43,000 gates come to about 8,800 um2 and 57,500 cells, against the first estimate
of 7,000 um2 and 50,000 cells. The RTL as written holds about 15,000 flops, close to this count
(the header FIFOs alone are 1,616 and the write snapshots 1,024). If the first synthesis is far
from 50,000 cells we move ``FLIP_ENTRIES`` within 8 to 24 to come nearest (each entry is about 170
flops and 700 cells), and correct the planned size if that is not enough.

The first synthesis of the full RTL at ``FLIP_ENTRIES`` = 16 gave 64,080 standard cells, and at 8
it gave 52,044 (about 1,500 cells an entry, twice the estimate, because each entry also carries
its write snapshot and its share of the match and release logic). We set ``FLIP_ENTRIES`` to 8,
the value within 8 to 24 nearest 50,000 cells, and the planned size becomes about 52,000 cells.
The run records hold the counts by unit.

Outline
-------

The macros take 4 x 16.72 x 84.0 + 8 x 8.36 x 28.0 = 7,490 um2. With the first estimate of
7,000 um2 of cells the core at 52% is 27,900 um2, which as a 3:2 rectangle is 204 x 136 um, the
planned 205 x 137 um. With the counted 8,800 um2 it is 31,300 um2, or about 217 x 145 um. The
north band (12 um), the buffer row (28 um) and the banks (84 um) stack to 124 um, which fits the
height in both cases and leaves a channel of 13 to 21 um between the bank tops and the buffer row in the
east half. That channel holds halos and routing only.

North edge
----------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Group
     - Signals
     - Edge (um)
     - Density (per um)
   * - Headers, credits, control
     - 449
     - 40
     - 11.2
   * - Data, byte enables and mask
     - 2,176
     - 165
     - 13.2
   * - Total
     - 2,625
     - 205
     - 12.8

Every other track of M5 (48 nm pitch) and M7 (64 nm pitch) gives 1/0.096 + 1/0.128 = 18.2 pin
sites per um, 3,737 on 205 um, or about 3,600 after the tracks under the M5 straps. The busiest
stretch, the data group, then uses about three quarters of its sites. Each of the eight data slices spans
about 20.6 um and carries 272 pins, and its buffer macro (8.36 um wide) stands centred under it.

S2 timing (review finding B1)
-----------------------------

S2 runs from the bank's clock pin to the valid bits of the candidate entries. The review counted
eleven logic levels and an ICG capture because S2 also wrote the entry fields. With the fields
written every cycle from S1, the decision reaches only plain flops.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item (SS, plan estimate)
     - ps
   * - Period
     - 1,000
   * - Early bank clock
     - +150
   * - Setup uncertainty
     - -30
   * - Capture setup (SDFHx1 D pin)
     - -35
   * - Time available
     - 1,085
   * - Bank clock-to-output, 218 ps typical + 10%
     - 240
   * - Bit select beside the bank, 128 to 1, four levels
     - 160
   * - Wire from the bank channel to the decision, about 170 um, repeated
     - 85
   * - Decision and valid bits, six levels
     - 250
   * - OCV, 5% of data path and clock paths
     - 55
   * - Path
     - 790
   * - Slack
     - +295

Without the early tap the estimate still has about 145 ps of slack. The plan kept the tap, paid
for by the S1 address path. In the routed layout the bank write-data paths, which the tap also
shortens, were the ones that bound, so the tree clocks the banks with the registers (section Clock
tree, scan and spare cells). S2 then had +46.6 ps at SS.

Power and IR drop (review finding B5)
-------------------------------------

The Liberty of both macros charges 1.345 pJ on each clock edge, 2.69 mW per clock pin running at
1 GHz. The twelve macros have 20 clock pins (one per bank, two per buffer macro).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Load
     - mW
   * - Bias banks, stated 4 x 4.0
     - 16.0
   * - Buffer macros, stated 8 x 1.5
     - 12.0
   * - Macro clocks if free-running, 20 x 2.69
     - 53.8
   * - Macros, worst case
     - 81.8
   * - Standard cells and clock tree (plan allowance)
     - 38
   * - Grid sized for
     - 120

With the macro clocks gated, a bank is clocked only in the cycle of its lookup or bias write, and
the buffer macros only in the cycles of a write-data store or read. One request per cycle therefore
clocks one bank (2.7 mW), and a stream of writes clocks all 16 buffer clock pins almost every cycle
(up to 43 mW). The grid is sized for the ungated worst case so that a write-only stream still fits.
At 0.7 V, 120 mW is 171 mA, and 3% is 21 mV, so the effective resistance from the M9 pins to the
farthest cell must stay below about 0.12 ohm on each rail. Sign-off's ir check runs with the power
of the testbench workload.

Spare cells
-----------

A spare group of one SDFHx1, two NAND2xp5, two NOR2xp33, two INVx1 and one AOI22xp5 is 0.77 um2. A
20 um square of logic at 45% holds about 180 um2 of cells and needs 2.7 um2 of spares, so four
groups. Over the block, 1.5% of 8,800 um2 is about 130 um2, or at least 170 groups. B0 change 1
needs at most 30 gates near the S2 logic and change 2 one flop and a few gates near the registers,
which the local groups cover.

Scan
----

About 14,400 ``core_clk`` flops and 170 spare flops give 15 chains of about 970 flops, and about 80
``cfg_clk`` flops make chain 15. At 100 MHz a pattern shifts in about 10 us.

RTL freeze and sign-off levels
==============================

The RTL is frozen at commit 3b7d155, the RTL of the first full layout. From then on a change to
the RTL needs a reason from a report, a review finding or a failing test, which its commit names.
After the freeze, commit f7011c7 changed the RTL to mend three defects, each with a failing
testbench run as its reason: the RdOwnNoData opcode (now 00101), CANCEL_COUNT adding one when
several entries cancel on one edge, and A0's early cancel taking only marked writes. Commit
a139e40 then made the drain bound hold no host request for a cancelled entry that is owed a GO,
with ``dirty_page`` as its failing run (section Drain bound). Coverage runs in CI on every landing.

The block is one flat level with no hardened partitions, so the flat timing of ``hdmb`` in
sign-off is the block's timing, and no hierarchy needs a separate flat run. The chip times the
block from its hand-off views (``make views``).

Host rules in A0 (review finding L1)
====================================

A0 relies on the host answering every RdOwnNoData without waiting for the NDR of an M2S write to
that line. Such a write enqueues under the to-device flip, marked, and is released only when the
flip ends. A host that holds the GO until the write completes therefore waits for the flip while the
flip waits for its GO. The entry then stays in TD_ACTIVE until the early-cancel flag is set, which
never happens while the host keeps RwD credits idle. Both models show this deadlock
(messages_a0_wait, pipeline_a0_writeback_wait). B0 change 1 removes the rule for marked writes
(section Change 1, marked writes bypass the queue).

The models add four rules for the host and the link, which go to the host vendor's ordering review:

- The host sends the write-back of a dirty line before its GO for that line, and the write-back
  reaches the bridge boundary no later than the GO. If the link can reorder an RwD behind a later
  H2D GO, no bridge-side fix exists for a host that does not wait, and only B0 with a waiting host
  is safe.
- A snoop of a dirty line needs an RwD credit for its write-back, and the host may hold the GO until
  it has one. This wait does not deadlock A0. The early cancel takes any write queued under the
  flip once the host has no RwD credit left and no queue entry can be promised to a new one, and
  the cancelled entry holds no host request while it is owed a GO, so the write-backs get their
  credits as its queue drains (section Drain bound).
- The host answers a RdOwnNoData without waiting for its own outstanding read of the line, and it
  does not install that read's data in its cache. A read that passed S2 before the flip was
  allocated can reach device memory after the grant, and the write snapshot does not wait for reads.
- The host never has a read and a write of one line outstanding together. The bridge does not
  order Req against RwD of one line.

B0 changes
==========

B0 is a metal-only respin of the routed A0 database. Placement, the clock tree and every layer
through M1 stay as they are. Each change is a script on that database using at most 30 spare
gates, proved equivalent to the patched RTL and signed off again with the same targets. The A0
files in ``rtl/``, ``tb/`` and ``model/`` stay as they are, so that make still rebuilds the A0
database, and the RTL, reference model and testbench changes are patches in ``eco/``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Change
     - What changes
     - What A0 already provides
   * - 1, marked writes bypass
     - In S2, a host write that is marked passes to S3 instead of enqueuing under its flip, so
       the host may hold a GO until its write to that line has completed. The write snapshot
       still holds the grant until the bypassing write has its ``dmem_wrsp``, and a write queued
       at commit, which is now always unmarked, still cancels the flip.
     - ``marked``, computed in S2 for every host request with the allocation and re-arm terms
       and counted in MARKED_COUNT, the one-cycle enqueue and pass terms, the early cancel on
       any queued write, and the drain bound that holds no host request for a cancelled flip
       owed a GO
   * - 2, sticky all-busy
     - STATUS[3] is set at the end of every cycle in which the ``dev_`` input register holds a
       request while the registered all-busy signal is high, and is cleared by writing 1 to it.
       A set in the cycle of the clearing write wins.
     - The registered all-busy signal (STATUS[4]), the valid flop of the ``dev_`` input
       register, STATUS[3] reserved and reading 0, and a spare flop on a ``core_clk`` leaf and a
       scan chain

Change 1, marked writes bypass the queue
----------------------------------------

The patch (``eco/b0_change1.patch``) edits only the two S2 terms of ``hdmb_lookup`` that decide
between passing and enqueuing a host request. With ``bypass`` = ``s2_request.write & marked``:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Term
     - A0
     - B0
   * - ``pass``
     - ``s2_host & (~s2_in_window | (~hit & ~bias_bit))``
     - ``s2_host & (~s2_in_window | (~hit & ~bias_bit) | bypass)``
   * - ``enqueue``
     - ``s2_may_enqueue & (hit | bias_bit)``
     - ``s2_may_enqueue & (hit | bias_bit) & ~bypass``

A marked request always hits a flip entry, so the allocation terms need no change, and every other
consumer of the decision (queue valid bits, the live bits, the credit returns, the link to the
previous request of the page) follows ``enqueue`` and ``pass``. ``bypass`` comes from registers
and the live flip valid bits, ahead of the bias bit. The layout ECO should therefore join it on
the early inputs of the two terms, so that the path from the bank (+46.6 ps at SS in the routed
A0 layout) gains no level.

The early cancel exists for a host that holds the GO of a dirty line until it has an RwD credit
for the line's write-back. It takes any write queued under the flip, so the bypass leaves it
working although only unmarked writes are queued. An early cancel on marked writes alone would
deadlock here, as the random run with seed 9 showed: four to-device flips had issued every
RdOwnNoData and each owed one or two GOs, the 24 queue entries held marked reads and unmarked
writes under them, and the host had no RwD credit for the write-backs of the lines still owed.
The cancel is the one of R1 taken sooner, so it can cost a retry but not safety.

A marked write is a write to a line that its page's to-device flip has not yet been given, or any
line in the cycle after the flip was allocated or re-armed. The table gives its order against the
flip and the rest of the bridge.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Against
     - Rule in B0
   * - The grant
     - The write's live bit is set when its data reaches the buffer and stays set until its
       ``dmem_wrsp``, since it is never queued. Its line is still in the bitmap after its S1 edge,
       so the bitmap empties at the earliest in the cycle after its S2, when the write is live and
       is taken into the snapshot. The flip waits in TD_WAITWR until the snapshot is empty, so
       ``dev_grant`` comes after device memory has answered the write. A bypassing write in a
       cancelled flip (TD_CANCEL) is caught in the same way by the snapshot that the re-armed flip
       copies.
   * - The GO of its line
     - Free. The write does not wait for the flip, so a host may hold the GO until the NDR of its
       write. Such a write is always marked, because the line's bit stays set until its GO is
       taken. If the flip is cancelled with that GO owed, the drain bound still admits the write
       (section Drain bound). A0's host rule (section Host rules in A0) remains only for reads.
   * - Cancel
     - A write queued under a to-device flip when it commits still cancels it (R1). In B0 such a
       write is always unmarked, for example a write of a line whose GO the flip already has. The
       flip also cancels at once when any write is queued under it while the early-cancel flag
       is set (R4). A bypassing write never causes a cancel.
   * - Requests of its page
     - The write leaves ahead of the requests of its page that are queued under the flip, such as
       a marked read of another line. It never overtakes a request of its own line. A queued
       write of that line would be unmarked, and the line's bit stays clear until the flip
       re-arms, which it does only with no queue entry pointing at it. A read of the same line is
       excluded by the host rule that a line never has a read and a write outstanding together.
       Writes of one line therefore reach device memory in the order in which they enter S1.
   * - Credits
     - The write is decided in S2 as a pass. Its M2S RwD credit stops counting as pending, it
       keeps the ``dmem_wreq`` credit reserved at its admission and returns nothing to the pool,
       and its write-buffer slot frees at its ``dmem_wrsp``. Write-backs therefore no longer fill
       the queue behind a to-device flip. Unmarked writes still can, and the early cancel on any
       queued write frees the queue for them.
   * - Latency and counters
     - The write reaches device memory 5 cycles after its port when nothing else contends, as a
       passing request does. MARKED_COUNT counts it as in A0.

Change 2, sticky all-busy (STATUS[3])
-------------------------------------

The patch (``eco/b0_change2.patch``) takes the valid flop of the ``dev_`` input register out of
``hdmb_lookup`` as ``dev_waiting`` and adds one flop, ``all_busy_seen``, to ``hdmb_regs``. It is
a plain flop with a synchronous reset, so the spare scan flop (SDFHx1) serves, with its reset and
hold built from spare gates. The bit reads as STATUS[3] at offset 0x0C (interface specification,
section Registers).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Effect on STATUS[3]
   * - Set
     - At the end of every ``core_clk`` cycle in which ``dev_waiting`` and the registered all-busy
       signal are both high. The register holds a device request from the cycle after it is taken
       until S2 grants it or allocates its flip, including its cycles in S1 and S2.
   * - Clear
     - A register write to 0x0C with bit 3 of the data at 1, in the ``core_clk`` cycle in which the
       core performs it. A write with bit 3 at 0 leaves the bit, and the other STATUS bits ignore
       writes.
   * - Set and clear in one cycle
     - The set wins and the bit stays 1. While a device request keeps waiting on a full table the
       bit therefore cannot be cleared.
   * - Read
     - A read returns the bit as it stands in the cycle in which the core performs the access. A
       set in that cycle shows in the next read.
   * - ``core_rst_n``
     - Cleared while the reset is asserted, like every ``core_clk`` flop. It reads 0 in the first
       access after the reset, and stays 0 at least until the sweep ends, since ``dev_req_ready``
       stays low until then. A clearing write in flight across the reset may be performed again
       after it, which clears a bit that is already 0.
   * - ``cfg_rst_n``
     - Kept, since the bit is in the ``core_clk`` domain. A read in the first ``cfg_clk`` cycle
       after the release returns it. A clearing write in flight is performed once or not at all,
       as for every register, so firmware repeats it after the reset.

Size of the changes
-------------------

The layout ECO (``flow/b0_eco.tcl`` with one script per change) finds every net that it taps by
query on the routed A0 database, since synthesis names and merges the logic afresh with each RTL.
Its figures here come from run ``drain_bound`` (A0 at commit a139e40).

Change 1's S2 terms work on P = ``~hit & ~bias_bit``. A0 forms P in one OA21, whose 33 loads each
see P through an OR with another pin. Since ``(P | bypass) | X`` equals ``P | (X | bypass)``, the
bypass joins the OR partner, which is early, and the path from the bias bank gains no level. The
partners are the early term ``~(s2_may_enqueue & ~rst)``, ``~s2_may_enqueue``, ``~s2_in_window`` for
``pass``, and four other pins that synthesis ORs with P in their gates. A gate may also form P
inside itself from ``~bias_bit`` (run ``rtl_mend`` had two such AO211 gates), and its OR partner
takes the bypass in the same way. The script finds ``~bias_bit`` as an OR of the product gate's
other inputs, or as their NOR, comparing inputs above their buffers. The loads fall into two groups
by place, and each group has its own bypass, an AOI21 of the two halves of ``~marked`` (A0 has no
``marked`` net, only those halves at the MARKED_COUNT event gate) and ``~s2_request.write``, next
to that gate. Each partner then takes a NOR2 and an inverter, or a NAND2 where its inverse has a tap
near the pins.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Change
     - Spare cells in the layout
     - Limit
   * - 1
     - 18 gates
     - 18 of 30
   * - 2
     - 16 gates and the spare flop
     - 16 of 30

Flat, the A0 RTL gives 51,480 cells and the RTL with both patches 51,870 cells, change 2's flop
among them. The layout ECO leaves every A0 cell in place and takes spares only.

B0 testbench runs
-----------------

``make b0_rtl`` copies ``rtl/``, ``tb/`` and ``model/hdmb_ref.sv`` to ``build/b0/src``, adds the
B0 runs (``eco/hdmb_tb_b0.svh``) and applies the four patches of ``eco/``, failing on any hunk
that does not apply exactly. ``make b0_bench`` builds the testbench on the patched copy with
Verilator and runs the B0 runs of ``eco/b0_runs.txt`` and the A0 runs of ``eco/b0_a0_runs.txt``.
``make b0_selftest`` runs the B0 runs on the unpatched A0 RTL, where each must fail. A new B0 run
is a task in ``eco/hdmb_tb_b0.svh``, a line in its ``run_b0_test`` and a line in
``eco/b0_runs.txt``.

The model patch lets a write pass older writes of other lines of its page while a to-device flip
claims that page, and never an older write of its own line. With the A0 model, the B0 RTL (S2
edit alone) stopped five A0 runs (``collide``, ``core_reset``, ``writes_inflight``, ``drain`` and
``random``) on such a write. The patch also keeps the GOs that the model has seen for a page when
the accelerator asks again for it while it is still being claimed. The A0 model clears them, and
on the B0 RTL the random run with seed 2 then reported a grant without a GO that the bridge had in
fact taken. The A0 model has the same fault, and the A0 runs miss it only by timing.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Run
     - Checks
     - B0 RTL
     - A0 RTL
   * - ``b0_bypass``
     - A marked write passes a marked read queued under a flip that owes every GO, reaches
       device memory within 5 cycles and gets its NDR before any GO. With device memory slowed to
       300 cycles the grant comes after the write's response, and neither flip is cancelled.
     - pass
     - fails
   * - ``b0_edges``
     - Writes 2 cycles before to 3 cycles after the device request, and 3 cycles before to 2
       cycles after the GO of their line. Marked writes pass without cancelling, unmarked ones
       queue and cancel the flip once at its commit. MARKED_COUNT after each trial.
     - pass
     - fails
   * - ``b0_writeback_wait``
     - A host that holds each GO until the NDR of its write-back, on three pages with 1, 4 and 32
       dirty lines. Every page is granted with no cancel.
     - pass
     - fails
   * - ``b0_sticky``
     - Every flip entry busy without and with a waiting device request, a clearing write while
       the request waits (set and clear in one cycle), a write with bit 3 at 0, and a clearing
       write once the request has an entry.
     - pass
     - fails
   * - ``b0_status_reset``
     - STATUS read in the first ``cfg_clk`` cycle after a cfg reset (bit kept), and a read
       started during a core reset and performed as the core leaves it (reads 0). The bit sets
       again after the core reset.
     - pass
     - fails

On the patched RTL the A0 runs give the results below (testbench of the working tree, seed as in
the run list). Three A0 runs (``full``, ``devflip`` and ``rearm``) check behaviour that B0
changes on purpose, so ``b0_bench`` leaves them out. It runs ``handover`` and ``marked`` without
them, with ``cancel_count``, ``writeback_credit``, ``reserve_cancel`` and ``dirty_page`` after
``handover``, ``queued_reads`` after ``marked``, and ``drain_go_owed`` and ``cancel_hold`` after
``drain``.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - A0 run
     - B0 RTL
     - Notes
   * - ``full +then=handover``
     - fails
     - ``full`` expects STATUS[3] at 0 while device requests wait on a full table, and afterwards.
       ``handover`` passes.
   * - ``devflip +then=cancel_count,writeback_credit,reserve_cancel,dirty_page``
     - fails
     - R1 and R4 expect marked write-backs to cancel their flips, early or at commit. They now
       bypass, so those flips are granted at the first attempt. In the R4 cases the queue holds
       no write under the flip, so the early cancel has nothing to take.
   * - ``marked +then=rearm,queued_reads``
     - fails
     - ``rearm`` expects a marked write at the queue reserve to cancel its flip early. It now
       bypasses, so the flip re-arms once instead of twice. ``marked`` and ``queued_reads`` pass.
   * - ``cancel_count``
     - pass
     - Four to-device flips are cancelled on one edge, first early at the queue reserve (Req
       credits idle, D2H credits for four lines of each claim, writes of lines 0 to 3) and then at
       their commit while a slow write to another page holds all four snapshots, and CANCEL_COUNT
       must read 4 after each.
   * - ``writeback_credit``
     - pass
     - The GO of line 17 is held until its write-back has an RwD credit, while writes of lines
       whose GO has come are queued under the flip and the Req credits are idle, and every write
       must have its NDR within 20,000 cycles, followed by the write-back, the GO, the re-arm and
       the grant.
   * - ``reserve_cancel``
     - pass
     - With D2H issue slowed, writes of lines whose GO has come fill the queue to its reserve
       while the last line is dirty, and the flip must be cancelled before it has claimed every
       line and granted after the re-arm.
   * - ``queued_reads``
     - pass
     - Reads alone in queue entries 16 to 23 never cancel a flip, while an unmarked write at the
       queue reserve cancels it at once with 63 GOs still owed.
   * - ``dirty_page``
     - pass
     - Every line of a page is dirty and the write buffer is full while the page is claimed. The
       write-backs leave with their GOs, so they are unmarked and still queue under the flip,
       which is cancelled early with 48 GOs owed and must be granted after its re-arm.
   * - ``drain +then=drain_go_owed,cancel_hold``
     - pass
     - ``drain_go_owed`` and ``cancel_hold`` hold a dirty line's GO until its write-back has gone,
       as A0 allows, and check that a cancelled flip owed a GO holds no host request.
   * - ``workload``, ``collide``, ``core_reset``, ``cfg_reset``, ``reset_min``,
       ``writes_inflight +then=read_tags``, ``regs``, ``random +seed=5``
     - pass
     -

The random run was also repeated by hand on the patched RTL with seeds 1 to 24, and all 24
passed. These seeds are not in ``b0_bench``.

Protocol model results
======================

The bias protocol is checked by two Murphi models, a message model and a cycle model of S1 and S2.
``make model`` builds every variant with rumur, compiles it with ``-O2 -mcx16`` and runs it on four
threads, outside CI. A passing variant must end with no error, and a failing variant, which puts
one fault back into the design, must stop on its own expected error and on no other. Both models
run at the smallest size at which requests collide: two pages of two lines, two flip entries,
three queue entries and an RwD reserve of one. A run is cut at five minutes and then fails. The
state counts of failing variants vary from run to run, since the search stops at the first error
that a thread finds.

Message model
-------------

The message model has a host with a cache (invalid, clean or dirty per line) and at most one M2S
transaction per line, carried through S2, the queue and issue to device memory and back as a
response. It has the flip states above with the bitmap, the write snapshot with live bits from a
write's arrival, cancel, early cancel with the flag of section Cancel, re-arm, the grant-edge
recall, and waiting entries. A freed entry goes to the oldest waiting page in a step of its own, and
no request is offered a flip entry while a page waits. The queue keeps arrival order. The M2S
credits follow the pools of section Credits, both kinds given on the same counts, and the host holds
them until it uses them. A dirty line that RdOwnNoData claims stays at the host until it has an RwD
credit for the write-back, and its GO waits for that write-back. The accelerator has the ``dev_``
input register, grant, recall and acknowledge, and its own cache of the pages it holds, and it reads
and writes device memory directly. Device memory applies a write some time after it is issued, and
the write response comes later still. Messages carry the CQID, and a GO, grant, recall or
acknowledge that its receiver does not expect fails an assertion. Each copy of a line (memory,
either cache, a write in flight) carries one bit saying whether it holds the latest store.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - How
   * - Ownership
     - A host-cached line never belongs to a page that the accelerator owns. No host request
       passes S2 or is released for a device-owned page, and no host write reaches memory of one.
   * - Data
     - Every cached copy is current, the latest value always exists somewhere, and every host read
       served by memory and every accelerator read returns current data.
   * - Order
     - A release is always the oldest queued request of its page, and a request passes S2 only
       with nothing of its page queued (B0 bypassed writes excepted).
   * - Structure
     - One flip per page, and every queue entry points at a live flip of its own page.
   * - Deadlock
     - Stuck states, and the property that a quiet point (nothing outstanding) is reachable from
       every state.

Each run starts from reset with three host operations (read misses and stores) and three
accelerator operations (page requests and line reads). Evictions, write-backs, GOs, responses and
the bridge's own steps are not counted.

.. list-table::
   :header-rows: 1
   :widths: 26 38 16 20

   * - Variant
     - Setting
     - Result
     - States, time
   * - messages_a0
     - A0, host does not wait
     - pass
     - 1,208,155, 49 s
   * - messages_b0
     - B0 bypass, host does not wait
     - pass
     - 1,138,959, 43 s
   * - messages_b0_wait
     - B0 bypass, host waits for its write
     - pass
     - 901,535, 34 s
   * - messages_one_flip
     - A0, one flip entry
     - pass
     - 280,581, 9 s
   * - messages_late_write_fix
     - A0, GO may overtake its write-back
     - pass
     - 1,326,255, 50 s
   * - messages_a0_wait
     - A0, host waits for its write
     - deadlock, as expected
     - 66,501, under 1 s
   * - messages_race
     - A0, GO may overtake its write-back, live bits only from issue and cancel at commit only on
       a marked write
     - "device read old data", as expected
     - 3,195, under 1 s

The race is the main result. In the last run the host stores to line 1 of page 0 and writes the line
back just after the accelerator's request for page 0 allocates its flip. The RdOwnNoData of line 1
finds the line already gone, and the host's GO overtakes the write-back, which still waits for S1.
The bitmap empties, the issued-bit snapshot misses the write, nothing marked is queued, and the page
is granted. The accelerator then reads the old line from device memory. The write-back arrives
later, unmarked, and the newer device data can be lost when it is applied. B0's bypass does not
help, because the write is not marked. The arrived bits, which the RTL folds into its live bits, and
the cancel on any queued write (section Write snapshot) remove the race, at the cost of a retry when
a host write arrives after the last GO. A GO that overtakes its write-back was checked in A0 only,
not with the bypass.

The host that waits for its write (messages_a0_wait) deadlocks exactly as the host rules say. Its
marked write-back is queued under the flip, and the host keeps two RwD credits idle in its hand,
so the early-cancel flag is never set and nothing breaks the loop.

In messages_a0 a cover on the early-cancel flag was never hit. At this size the host does not use
up its RwD credits while the queue is low, so the early cancel of the message model never fires.
We removed the cover, and early cancel is checked by the pipeline model. A trial that gave Req and
RwD credits in separate steps did set the flag, but its state space grew past 10 million states
and the liveness check was cut at five minutes.

Pipeline model
--------------

One rule firing is one ``core_clk`` edge. On each edge the environment picks one host or device
input (a read offered to S1, a write sent on RwD, a device request for the ``dev_`` register), one
response (GO, write response or recall acknowledge), and whether a waiting bias write takes the
bank. S1 and S2 work as in section Request pipeline, with the registered match vectors and their
correction, the bitmap bit after this edge's GO, the candidates, the flip override and ``marked``.
Both pages sit in one bank, one row each, and the queue keeps an age matrix. Each run has three host
requests and two device requests from reset.

The model follows the RTL at the points below, each of which an earlier version had simplified.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - As modelled
   * - Credits
     - The M2S Req and RwD pools of section Credits, with the registered free count, the pending
       counts, the held counts and the RTL's give conditions. A host request needs a credit in
       hand, and the bridge gives credits whether or not the host will use them.
   * - Early cancel
     - The registered early-cancel flag of section Cancel, from TD_ACTIVE and TD_WAITWR, and the
       cancel at commit on any queued write.
   * - Flip transitions
     - Taken on the registers before the edge, so an entry leaves TD_ACTIVE on the edge after its
       last GO and re-arms on the edge after its last owed GO. The grant is on the edge of the row
       write, and a hold comes only from the queue or a host request in S2.
   * - Hand-over
     - A registered request that stops admission, and the hand-over itself only on an edge with
       S1 and S2 empty, to the lowest free entry.
   * - Drain bound
     - A counter per entry in DRAIN or TD_CANCEL and the registered ``host_hold``, which stops host
       admission only. The limit is 1 cycle at this size instead of 64. An entry in TD_CANCEL
       raises the hold only while no GO is owed, as in the RTL.
   * - Releases
     - Picked from registers a cycle ahead, lowest ready chain head, with one chain releasing at
       most every other cycle. The released request reaches S3 two edges after its queue entry
       frees.
   * - Live bits
     - A write is live from its arrival until S2 queues it, and again from its release until its
       write response. The snapshot is taken from them.

The checks are these.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - How
   * - L2
     - Every queued request points at a live flip of its own page.
   * - O3
     - In S2 the bank output is valid and belongs to the request's own row.
   * - O2
     - ``marked`` equals the line's bit in the flip table at the start of the S2 cycle.
   * - Credits
     - Every enqueue finds the queue entry that its credit reserved.
   * - Ownership
     - No request passes or is released to a device-owned page, a grant is given only when asked
       for, and ownership agrees with bias and flips.
   * - Order
     - Each release is the oldest of its page, a pass finds nothing of its page queued, a B0
       bypassing write finds no queued write of its own line, and S3 never gets a release and a
       passing request together.
   * - Structure
     - One flip per page, a waiting page has no flip, allocation only into free entries, under
       the B0 bypass no marked write is ever queued, and a drain count is left only in DRAIN,
       TD_CANCEL, or FREE or TD_ACTIVE for one edge after them.
   * - Progress
     - In a state that is not quiet, an edge that changes nothing whatever the inputs is a deadlock.
   * - Reach
     - Every cover (early cancel with GOs owed, the early-cancel flag, a hand-over held for the
       pipeline, ``host_hold``, a cancelled entry past the drain bound with a GO owed, a
       waited-on snapshot, a bypassing write and others) must be hit, or the run fails.

The write-back variants add a host cache in its simplest form. When RdOwnNoData claims a line, the
environment may decide that the host holds it dirty. The host then sends a write-back of the line
on RwD, which needs an RwD credit, and sends the GO only after that (A0 rule), or only after the
write-back's response (a host that waits). These variants keep the RwD header FIFO, so a write
sent by the host is live and holds its credit until admission takes it. They run one device
request and four host requests, the smallest budget at which a write-back can find no RwD credit.

.. list-table::
   :header-rows: 1
   :widths: 34 36 12 18

   * - Variant
     - Setting
     - Result
     - States, time
   * - pipeline_a0
     - A0
     - pass
     - 5,678,136, 209 s
   * - pipeline_b0
     - B0 bypass
     - pass
     - 5,626,356, 213 s
   * - pipeline_grant_delay
     - grant one edge after the row write
     - pass
     - 6,149,308, 225 s
   * - pipeline_free_unchecked
     - grant delay, free ignores the S2 match (L2)
     - "queue entry points at a free flip"
     - 1,338,936, 40 s
   * - pipeline_old_bitmap
     - bit selected before this edge's GO (O2)
     - "marked differs from the line's ownership"
     - 10,309, 1 s
   * - pipeline_rearm_unmarked
     - re-arm not taken as an allocation (M2)
     - "marked differs from the line's ownership"
     - 817,167, 21 s
   * - pipeline_steal_unscheduled
     - bias write not scheduled ahead (O3)
     - "bit select used another request's row"
     - 1,045,021, 29 s
   * - pipeline_reassign_unchecked
     - hand-over without waiting for S1 and S2 to empty (M3)
     - "waiting page has no flip"
     - 2,834,838, 96 s
   * - pipeline_cancel_off
     - write-backs, no early cancel (R4)
     - deadlock
     - 703,773, 44 s
   * - pipeline_a0_writeback
     - A0, write-backs
     - pass
     - 2,821,910, 195 s
   * - pipeline_a0_writeback_wait
     - A0, write-backs, host waits for its write
     - deadlock, as the host rules say
     - 69,900, 3 s
   * - pipeline_cancel_marked_only_writeback
     - A0 with the early cancel on a queued marked write only, write-backs
     - deadlock (M4)
     - 839,764, 51 s
   * - pipeline_bypass_marked_only_writeback
     - B0 bypass with the early cancel on a queued marked write only, write-backs
     - deadlock (M5)
     - 748,962, 49 s
   * - pipeline_bypass_marked_only_writeback_wait
     - B0 bypass with the early cancel on a queued marked write only, write-backs, host waits
       for its write
     - deadlock (M5)
     - 576,373, 36 s
   * - pipeline_b0_writeback
     - B0 bypass, write-backs
     - pass
     - 2,416,638, 173 s
   * - pipeline_bypass_hold_while_owed_writeback_wait
     - B0 bypass with a drain bound that also holds while a GO is owed, write-backs, host waits
       for its write
     - deadlock (M6)
     - 424,560, 27 s
   * - pipeline_b0_writeback_wait
     - B0 bypass, write-backs, host waits for its write
     - pass
     - 1,740,878, 127 s

Every variant ran alone on four threads on the final source and ended within the five-minute
limit, and every failing variant stopped on its own error. ``make model THREADS=4`` ran all 24
variants in 32 minutes. For the deadlocks we read the last state of each trace.
pipeline_cancel_off ends with an unmarked write queued under a flip in TD_ACTIVE, the flag set, two
read credits held idle and the GO of a dirty line waiting for an RwD credit, and
pipeline_a0_writeback_wait with a marked write queued, its GO held and two RwD credits idle. The
other deadlocks end in the states described below. The model's A0 setting takes the early cancel
on any queued write and the drain bound of the RTL. The B0 setting adds the bypass alone
(``BYPASS``). pipeline_bypass_hold_while_owed_writeback_wait sets
``HOLD_WHILE_OWED``, under which an entry past the bound holds host requests whatever it is owed,
to show M6.

The earlier findings stand. A re-armed entry counts as allocated for ``marked`` (M2), S1 skips
the candidates held by S2, and the hand-over waits for an empty S1 and S2 (M3). With the RTL's
release timing, admission stops only on the release edge, so a request of the page can still be in
S2 when a draining entry's queue empties. The S2 term in the free condition therefore decides
something at the present timing too.

Write-backs and early cancel (M4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the early cancel on a queued marked write only, pipeline_cancel_marked_only_writeback deadlocks
with a host that keeps every A0 rule. The counterexample ends as follows. The host has answered the
RdOwnNoData of line 0 of the claimed page with a GO and then written line 0 (an ordinary MemWr, not
a write-back). That write is unmarked, since its bit is clear, and enqueues under the flip. The host
holds its two Req credits idle, so the two free queue entries are promised to them and no RwD credit
can be given. Line 1 is dirty at the host, which needs an RwD credit for its write-back and holds
the GO until it has one. The early-cancel flag is set, but the entry cancels early only on a queued
marked write, and none is queued. The entry stays in TD_ACTIVE for ever.

At full size the same case needs the host to hold its 8 Req credits idle and to write 16 lines of
the page after their GOs. The 16 unmarked writes fill the entries that the read credits leave, and
the next dirty line's write-back gets no credit. pipeline_a0_writeback passes with the early
cancel taken on any queued write, which is the rule of the RTL (section Cancel). The cancel
releases the writes, the credits return and the write-back goes out.

The B0 bypass and review finding L1 (M5, M6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deadlock that review finding L1 names for the bypass, a marked write that never reaches S2,
cannot occur as stated, because S2 never holds and the credits keep entries for writes. The model
shows a credit form of it instead. With the bypass, a marked write-back passes S2 and needs no queue
entry, but it still needs an RwD credit. pipeline_bypass_marked_only_writeback and
pipeline_bypass_marked_only_writeback_wait stop in the M4 case above, and with the early cancel on a
queued marked write only nothing breaks it, since no marked write is ever queued. The bypass does
not change the outcome for a host that waits and for one that does not.

The early cancel on any queued write is not enough on its own. With a drain bound that also holds
host requests for a cancelled entry owed a GO, the host that waits for its write deadlocks in a
second way (M6, pipeline_bypass_hold_while_owed_writeback_wait). The entry cancels early with the
GO of a dirty line still owed. It stays in TD_CANCEL past the drain bound, so ``host_hold`` rises
and admission stops taking host requests, including the write that the host waits for. The write
stays in the RwD header FIFO, the GO never comes, the entry cannot re-arm and the hold never drops.
The variant runs with the bypass, since without it the marked-write deadlock of section Host rules
in A0 is found first.

With the drain bound of the RTL, under which a cancelled entry raises ``host_hold`` only once no
GO is owed, pipeline_a0_writeback, pipeline_b0_writeback and pipeline_b0_writeback_wait pass. B0
is free of these deadlocks at this size under three rules together:

- The write snapshot holds the grant until every write that reached the bridge before the last GO
  has its write response, and a write still queued at commit cancels, so a bypassing write is in
  device memory before any grant.
- A to-device flip cancels early when the early-cancel flag is set and any write, marked or not, is
  queued under it.
- The early-cancel flag keeps its credit terms (every RwD credit used, and at most the reserve of
  queue entries promised to no credit), and a cancelled entry that still waits for a GO does not
  hold host requests at the drain bound.

The flip engine makes the second rule in its cancel terms and the third in its drain-bound term,
in A0 as in B0, in the form that the model checks (section Drain bound). The model has not been
run with a waiting host whose write-backs outnumber the queue entries, nor with more than one
flipping page in the write-back variants.

Decisions and omissions
-----------------------

Writing the models fixed the host rules above, and these further points. The accelerator takes a
grant before a recall of the same page, and a grant and a recall in one cycle count in that order. A
device request that hits a flip or queue entry stays in the ``dev_`` register, and the all-busy
check is made in S2. The accelerator's cache holds only lines of pages that it owns, and it writes
them back and drops them at a recall. In the pipeline model, RdOwnNoData goes out lowest entry first
rather than round robin, the 16-cycle bank wait is a free choice of when the steal starts, a device
request enters S1 only in a cycle without a host request, and the host has at most one write of a
line outstanding. A credit can be used one edge after the bridge gives it, earlier than the
boundary register and FIFO allow, and the runs without write-backs let a write enter S1 on the edge
it is sent. Both only add behaviour.

Neither model covers the core reset with ``dev_clean``, read tags, D2H and S2M credits, the
device-memory credits of releases or write-buffer slot limits, and the pipeline model carries no
data. The drain bound is modelled with a limit of one cycle, and its purpose, ending starvation
under steady traffic, is not checked, since every run has a finite budget. The pipeline model does
not reproduce the hang of section Drain bound, a page of 64 dirty lines whose host holds each GO
until the line's write-back has an RwD credit, because its write-back variants run only one device
request and four host requests. In the message model the bridge gives both kinds of M2S credit on
the same counts, a sent write counts as held for the early-cancel flag until S2 decides it, since
the model has no S1, and the hand-over has no pipeline to wait for. Its early cancel never fires at
its size (section Message model). It starts no second burst after the first, because a refill at
every quiet point took the state space past 70 million states in ten minutes. These are covered by
the testbench runs named in the design review.

Open points
===========

The RTL settles the points below as described in this specification, but each is open against the
requirements or the models.

- Poison on writes. ``m2s_rwd_poison`` is not carried, because the device-memory write channel has
  no poison field. A poisoned host write is stored as good data, and a later read of the line
  returns it without poison. Closing this needs a poison bit on ``dmem_wreq`` from the fabric, or a
  decision to drop or flag such writes.
- Ignored fields. The snoop type and meta fields of M2S Req and RwD, and RspData and PRE of H2D
  Rsp, are not used, and every DRS and NDR carries ``meta_field`` No-Op. A host that keeps meta
  state in device memory gets none back.
- Early cancel and the drain bound. Both models now run with the RTL's early-cancel flag,
  hand-over and live bits (section Protocol model results). They show that an early cancel on
  marked writes alone deadlocks when only unmarked writes are queued under a flip whose host waits
  for an RwD credit (design review M4), so the RTL and the A0 setting of both models cancel early
  on any queued write. The drain bound holds no host request for a cancelled entry that is owed
  a GO (M6), in A0 as in B0. The message model never sets the early-cancel flag at its size, so
  early cancel is checked in the pipeline model only.
- Release order and rate. The release pick takes the lowest ready queue entry rather than going
  round robin between flip entries, and one chain releases at most every other cycle. Under steady
  traffic to two draining pages with low-numbered entries, a third flip's queue can wait until
  ``host_hold`` stops that traffic, so its wait is bounded only by the drain bound.
