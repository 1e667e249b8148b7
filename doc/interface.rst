===================
HDMB interface
===================

The bridge talks to four neighbours. The CXL 2.0 transaction layer and the device-memory fabric
abut its north edge, where every channel is on ``core_clk``. The accelerator uses the device
request port and the firmware host uses the register port, both on the west edge. This document
gives what is seen at those ports and in the registers, and what happens wherever two requests
meet on one address or resource. How the block works inside is in the specification.

Every north input and output is registered inside the block. A ``_valid`` is a one-cycle pulse
that carries one transfer. A ``_credit`` is a one-cycle pulse that returns one credit to the
sender, at most one per cycle, and a sender may assert ``_valid`` only while it holds a credit.
No north channel has a ready signal. In the tables, "in" and "out" are seen from the bridge.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz. Every port except ``reg_`` is on it.
   * - ``cfg_clk``
     - in
     - 1
     -
     - 100 MHz, asynchronous to ``core_clk``. Clocks the register port.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Active low. Resets the bridge's ``core_clk`` logic and is the reset of every north channel.
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Active low. Resets the cfg side of the register port.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in test, where the reset synchronizers pass the port resets through. 0 in functional
       mode.
   * - ``scan_in[15:0]``
     - in
     - 16
     -
     - Chain heads. Chains 0 to 14 are on ``core_clk``, chain 15 on ``cfg_clk``.
   * - ``scan_out[15:0]``
     - out
     - 16
     -
     - Chain tails. Tied to 0 in RTL, connected when the chains are stitched.

M2S Req (host to bridge)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``m2s_req_valid``
     - in
     - 1
     - One request
   * - ``m2s_req_opcode``
     - in
     - 4
     - MemRd 0001, MemRdData 0010. Every Req is carried as a read.
   * - ``m2s_req_snp_type``
     - in
     - 3
     - Not interpreted
   * - ``m2s_req_meta_field``, ``m2s_req_meta_value``
     - in
     - 2, 2
     - Not interpreted
   * - ``m2s_req_tag``
     - in
     - 16
     - Returned in the DRS
   * - ``m2s_req_addr``
     - in
     - 46
     - Address bits [51:6]
   * - ``m2s_req_ld_id``
     - in
     - 4
     - Returned in the DRS
   * - ``m2s_req_credit``
     - out
     - 1
     - Returns one Req credit

M2S RwD (host to bridge)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``m2s_rwd_valid``
     - in
     - 1
     - One write with its data
   * - ``m2s_rwd_opcode``
     - in
     - 4
     - MemWrPtl 0010 writes the bytes whose ``byte_en`` bit is 1. Every other opcode (MemWr is
       0001) writes the whole line.
   * - ``m2s_rwd_snp_type``, ``meta_field``, ``meta_value``
     - in
     - 3, 2, 2
     - Not interpreted
   * - ``m2s_rwd_tag``
     - in
     - 16
     - Returned in the NDR
   * - ``m2s_rwd_addr``
     - in
     - 46
     - Address bits [51:6]
   * - ``m2s_rwd_ld_id``
     - in
     - 4
     - Returned in the NDR
   * - ``m2s_rwd_poison``
     - in
     - 1
     - Not carried, since the device-memory write port has no poison bit (specification,
       section Open points)
   * - ``m2s_rwd_byte_en``
     - in
     - 64
     - Byte enables, bit k for byte k
   * - ``m2s_rwd_data``
     - in
     - 512
     - Line data, byte k in bits 8k+7 to 8k
   * - ``m2s_rwd_credit``
     - out
     - 1
     - Returns one RwD credit

S2M NDR and DRS (bridge to host)
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``s2m_ndr_valid``
     - out
     - 1
     - One completion, exactly one per RwD
   * - ``s2m_ndr_opcode``
     - out
     - 3
     - Cmp, 000
   * - ``s2m_ndr_meta_field``, ``s2m_ndr_meta_value``
     - out
     - 2, 2
     - 11 (No-Op), 00
   * - ``s2m_ndr_tag``, ``s2m_ndr_ld_id``
     - out
     - 16, 4
     - Tag and LD-ID of the RwD
   * - ``s2m_ndr_credit``
     - in
     - 1
     - Host returns one NDR credit
   * - ``s2m_drs_valid``
     - out
     - 1
     - One data response, exactly one per Req
   * - ``s2m_drs_opcode``
     - out
     - 3
     - MemData, 000
   * - ``s2m_drs_meta_field``, ``s2m_drs_meta_value``
     - out
     - 2, 2
     - 11 (No-Op), 00
   * - ``s2m_drs_tag``, ``s2m_drs_ld_id``
     - out
     - 16, 4
     - Tag and LD-ID of the Req
   * - ``s2m_drs_poison``
     - out
     - 1
     - ``dmem_rdat_poison`` of the read
   * - ``s2m_drs_data``
     - out
     - 512
     - The line read from device memory
   * - ``s2m_drs_credit``
     - in
     - 1
     - Host returns one DRS credit

D2H Req and H2D Rsp (CXL.cache)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``d2h_req_valid``
     - out
     - 1
     - One RdOwnNoData
   * - ``d2h_req_opcode``
     - out
     - 5
     - RdOwnNoData, 00101
   * - ``d2h_req_cqid``
     - out
     - 12
     - ``{1'b0, flip entry[4:0], line[5:0]}``
   * - ``d2h_req_nt``
     - out
     - 1
     - 0
   * - ``d2h_req_addr``
     - out
     - 46
     - Address bits [51:6] of the line
   * - ``d2h_req_credit``
     - in
     - 1
     - Host returns one D2H Req credit
   * - ``h2d_rsp_valid``
     - in
     - 1
     - One response
   * - ``h2d_rsp_opcode``
     - in
     - 4
     - GO, 0100. Any other opcode, or a CQID with bit 11 set, is dropped and counted.
   * - ``h2d_rsp_data``
     - in
     - 12
     - RspData, ignored
   * - ``h2d_rsp_pre``
     - in
     - 2
     - Ignored
   * - ``h2d_rsp_cqid``
     - in
     - 12
     - CQID of the RdOwnNoData that the GO answers
   * - ``h2d_rsp_credit``
     - out
     - 1
     - Returns one H2D Rsp credit

Device memory (bridge to fabric)
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``dmem_rreq_valid``
     - out
     - 1
     - One line read
   * - ``dmem_rreq_addr``
     - out
     - 46
     - Address bits [51:6]
   * - ``dmem_rreq_tag``
     - out
     - 8
     - Read tag ``{2'b00, index}``, index 0 to 63
   * - ``dmem_rreq_credit``
     - in
     - 1
     - Fabric returns one read-request credit
   * - ``dmem_rdat_valid``
     - in
     - 1
     - Read data for one outstanding read
   * - ``dmem_rdat_tag``
     - in
     - 8
     - Tag of the read
   * - ``dmem_rdat_poison``
     - in
     - 1
     - Passed to ``s2m_drs_poison``
   * - ``dmem_rdat_data``
     - in
     - 512
     - Line data
   * - ``dmem_rdat_credit``
     - out
     - 1
     - Returns one read-data credit
   * - ``dmem_wreq_valid``
     - out
     - 1
     - One line write
   * - ``dmem_wreq_addr``
     - out
     - 46
     - Address bits [51:6]
   * - ``dmem_wreq_tag``
     - out
     - 8
     - ``{2'b00, write-buffer slot}``
   * - ``dmem_wreq_mask``
     - out
     - 64
     - Byte mask, all ones for a full write, ``byte_en`` for MemWrPtl
   * - ``dmem_wreq_data``
     - out
     - 512
     - Line data
   * - ``dmem_wreq_credit``
     - in
     - 1
     - Fabric returns one write-request credit
   * - ``dmem_wrsp_valid``
     - in
     - 1
     - The write with this tag is done in device memory
   * - ``dmem_wrsp_tag``
     - in
     - 8
     - Tag of the write
   * - ``dmem_wrsp_credit``
     - out
     - 1
     - Returns one write-response credit

Device request port (accelerator, west, ``core_clk``)
-----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``dev_req_valid``
     - in
     - 1
     - The accelerator asks for a page. Taken in a cycle where ``dev_req_ready`` is also high.
   * - ``dev_req_page``
     - in
     - 17
     - Page index within the window
   * - ``dev_req_ready``
     - out
     - 1
     - The input register is empty. Low in reset, during the sweep and while a request waits.
   * - ``dev_grant_valid``
     - out
     - 1
     - Pulse: the page is now device bias and the accelerator owns it
   * - ``dev_grant_page``
     - out
     - 17
     - Page granted
   * - ``dev_recall_valid``
     - out
     - 1
     - Pulse: write back the page and give it up
   * - ``dev_recall_page``
     - out
     - 17
     - Page recalled
   * - ``dev_recall_id``
     - out
     - 5
     - Flip entry, echoed in the acknowledge
   * - ``dev_recall_ack_valid``
     - in
     - 1
     - Pulse: the page's dirty lines are in device memory and the accelerator holds none of them
   * - ``dev_recall_ack_id``
     - in
     - 5
     - ``dev_recall_id`` of the recall answered
   * - ``dev_clean``
     - in
     - 1
     - Level: the accelerator holds no page of the window. Looked at only after a core reset.

Register port (firmware host, west, ``cfg_clk``)
------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - Four-phase request level
   * - ``reg_we``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - Byte address. Bits [1:0] are ignored.
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - Four-phase acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high. Not defined for a write.

Credits
=======

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Channel
     - Credits from
     - Rule
   * - M2S Req
     - bridge
     - Up to 8 outstanding. A credit is given only while the conflict queue can take every
       request that holds a credit or has not been decided, and still keeps the larger of 4 and
       one more than the pending writes for RwD (specification, section Credits).
   * - M2S RwD
     - bridge
     - Up to 8 outstanding, each with a write-buffer slot reserved, and only while the queue can
       take every pending request
   * - H2D Rsp
     - bridge
     - 8 credits. Every H2D response returns one, GO or not, at the earliest three cycles
       after it is on its port.
   * - D2H Req
     - host
     - Up to 255 outstanding. The bridge sends only while it holds one.
   * - S2M NDR, DRS
     - host
     - Any number. The bridge passes each one on as one ``dmem_wrsp`` or ``dmem_rdat`` credit
       two cycles later, so it never holds a response.
   * - ``dmem_rreq``, ``dmem_wreq``
     - fabric
     - Up to 255 outstanding on each. The bridge sends only while it holds one.
   * - ``dmem_rdat``, ``dmem_wrsp``
     - bridge
     - Exactly the S2M credits received, passed through from reset release

After ``core_rst_n`` every credit count on both sides starts at zero. The bridge gives its M2S and
H2D credits one per cycle on each channel once the host channels open, that is once the 256-cycle
bias sweep is done and ``dev_clean`` has been seen high since the release. STATUS[2] shows it.
The neighbours give their credits whenever they are ready, but none before the fourth
``core_clk`` edge after ``core_rst_n`` rises. A pulse sampled at the third edge may be counted or
lost, so a neighbour that gave it again could leave the bridge one credit more than it can take.
A credit given after the last one the receiver expects is an error of the sender, and the bridge
does not check for it.

Responses and ordering
======================

Every Req gets exactly one DRS with its tag and LD-ID, and every RwD gets exactly one NDR. A DRS or
NDR is on its port two cycles after its ``dmem_rdat`` or ``dmem_wrsp``. Between transfers the
payload of each response port holds its value, except two cycles after a device-memory response,
when the output register loads whether or not a transfer leaves. Responses leave in the
order in which device memory answers, not in request order. A request for a host-bias page with no
flip reaches device memory 5 cycles after it is sampled on its M2S port when nothing contends (the
specification, section Latency). Requests for one page reach device memory in the order in which
they enter S1. Reads and writes leave on different device-memory channels, and their order inside
device memory is the fabric's. A host that reads a line it has written must wait for the NDR.

The accelerator asks for one page at a time through the input register and may have up to
``FLIP_ENTRIES`` flips in progress. Each accepted device request gets exactly one ``dev_grant`` for
its page, possibly after host requests for that page have been served first. At most one grant and
one recall are sent per cycle, and grants for different pages come in any order. A grant at once
(the page is already device bias) comes at the earliest four cycles after the request is taken.
When it falls in the same cycle as the grant that ends a flip, it follows one cycle later. A recall
of a page comes at least one cycle after its grant. After a grant the accelerator owns the page
until it answers a recall for it. It answers each recall with one acknowledge carrying the recall's
id, after its dirty lines of the page are in device memory and it holds no line of the page.

Registers
=========

The registers are 32 bits wide and sit in the ``core_clk`` domain, so ``core_rst_n`` resets them
and ``cfg_rst_n`` does not. Offsets not listed read 0 and ignore writes. Every access is
acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 62

   * - Offset
     - Name
     - Access
     - Bits (reset value 0 unless given)
   * - 0x00
     - ID
     - RO
     - ``32'h48444D42`` ("HDMB")
   * - 0x04
     - CONFIG
     - RO
     - [4:0] ``FLIP_ENTRIES``, [12:8] queue entries (24). ``32'h00001810`` at 16 flip entries.
   * - 0x08
     - WINDOW_BASE
     - RW
     - [22:0] address bits [51:29] of the window. [31:23] read 0.
   * - 0x0C
     - STATUS
     - RO, [3] W1C in B0
     - [0] sweep done, [1] ``dev_clean`` seen since the core reset, [2] host channels open,
       [3] B0 only: a device request has found every flip entry busy since the bit was last
       cleared (sticky, section B0), reads 0 in A0, [4] every flip entry busy (live, registered),
       [12:8] number of flip entries not FREE. In A0 writes are ignored. In B0 a write with bit 3
       at 1 clears bit 3, and the other bits ignore writes.
   * - 0x10
     - MARKED_COUNT
     - RO, write clears
     - Host requests found marked in S2
   * - 0x14
     - UNMATCHED_COUNT
     - RO, write clears
     - Dropped inputs: a GO with no outstanding line, an H2D response that is not GO or has
       CQID bit 11 set, ``dmem_rdat`` or ``dmem_wrsp`` with a tag not outstanding or with bits
       [7:6] set, and a recall acknowledge whose id is not waiting for one
   * - 0x18
     - FLIP_COUNT
     - RO, write clears
     - Finished flips: each grant that ends a to-device flip and each to-host flip whose host bias
       is written
   * - 0x1C
     - CANCEL_COUNT
     - RO, write clears
     - To-device flip cancels, one for each cancel
   * - 0x20
     - SCRATCH
     - RW
     - [31:0], no effect on the bridge

The four counters saturate at ``32'hFFFFFFFF``. A write of any value clears a counter, and an event
in the same cycle as the clearing write is counted after the clear, so a single event leaves the
counter at 1. UNMATCHED_COUNT counts at most one a cycle from each of three sources: H2D responses,
device-memory responses (a dropped read data and a dropped write response in the same cycle count
one), and recall acknowledges. An event reaches its counter a few cycles after it is on its port,
which the register port cannot resolve.

An access runs as a four-phase handshake. The master raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable and holds them until ``reg_ack`` rises. It then drops
``reg_req`` and waits for ``reg_ack`` to fall before it starts the next access. At the nominal
clocks ``reg_ack`` rises on the third ``cfg_clk`` edge after the edge that samples ``reg_req``
high, and falls on the third edge after the edge that samples it low. An access that starts within
a few ``cfg_clk`` cycles after either reset can take up to two edges more. A read returns the
value of the register in the ``core_clk`` cycle in which the access is performed. The register
master must be reset with ``cfg_rst_n`` and hold ``reg_req`` low while it is asserted, since a
request still high after the reset is taken as a new access.

Where requests meet
===================

Each case below gives the outcome when two requests or events meet on one address or resource, or
says that the order is free. The cases R1 to R6 are the six cases of the protocol's second review.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two requests for one page in consecutive cycles
     - The second sees what the first decided in S2. If the first passed, so does the second. If
       the first allocated a flip or enqueued, the second enqueues behind it. Both reach device
       memory in arrival order. For example, a read of device-bias page P in cycle 10 allocates a
       to-host flip and a write to P in cycle 11 queues behind the read.
   * - Req and RwD for one line
     - The host must not have a read and a write of one line outstanding together. The bridge
       does not order the two channels against each other.
   * - Host and device on one page
     - A device request for a page with a flip or queued host requests is retried until the page
       has neither, and host requests never wait for it. A host request for a page in a
       to-device flip enqueues, the page is granted and then recalled, and the request reaches
       device memory after the recall acknowledge, so a read returns what the accelerator wrote
       back. A device request for a page that the accelerator already owns is granted at once.
   * - A GO against a request for its line
     - A GO and a request for its line on their ports in the same cycle leave the request
       unmarked, when the request's header does not wait in the FIFO. A GO one cycle later leaves
       it marked. A host request in S2 one cycle after a to-device flip for its page was allocated
       or re-armed is marked whatever its line.
   * - A GO against a queue release
     - Only a cancelled flip has both. The GO clears its line and the release goes on, and
       neither waits for the other. The entry re-arms only after its last outstanding GO, and
       then sends RdOwnNoData again from line 0.
   * - A bias write against a lookup
     - A lookup never reads a row while its bias write is in progress, because the write takes
       two cycles in which S1 is empty. Until the write is done the page matches its flip entry,
       and a request for the page enqueues under it. Other pages in the same row keep
       their bits.
   * - A release against a new request for S3
     - The release takes S3 in a slot that S1 left empty for it, so they never meet. Requests for
       other pages may reach device memory before or after queued ones, and that order is free. A
       new request for a page with queued requests enqueues behind them. The requests queued
       for one page leave at most one every two cycles, and the heads of different pages leave
       lowest queue entry first, up to one a cycle.
   * - Full flip table
     - A host request for a device-bias page that finds no flip candidate waits in the queue, and
       a free entry goes to the oldest waiting page. This can happen with one entry still free,
       when that entry is the candidate of the request ahead. While a page waits and an entry is
       free, no new request enters S1 until S1 and S2 are empty and the entry is handed over.
       Device requests are not taken into S1 while every entry is busy (STATUS[4]), and one that
       finds no candidate is retried.
   * - Full queue
     - The bridge gives no more M2S credits, so the host waits. Read credits leave at least 4
       entries, and one more than the pending writes, for RwD, so writes go on while reads fill
       the queue.
   * - R1, a to-device flip ends with a write queued under it
     - No grant. The flip is cancelled, its queue goes to device memory in order, the page stays
       host bias, and the flip is re-armed with every line claimed again from line 0.
       CANCEL_COUNT counts the cancel. This
       holds for any queued write, marked or not. The accelerator's request stays open until an
       attempt ends with no write queued.
   * - R2, a request meets a to-device flip at its grant edge
     - The request enqueues. The grant is sent, the entry becomes a to-host flip and the recall
       is sent at least one cycle after the grant. The request reaches device memory after
       the recall acknowledge.
   * - R3, host writes still in flight when the last GO arrives
     - ``dev_grant`` comes after the ``dmem_wrsp`` of every write that had passed to device
       memory or had reached the bridge when the flip's bitmap emptied. A write among them that
       is queued instead cancels the flip as in R1.
   * - A write-back and the GO of its line in the same cycle
     - The write-back reaches the bridge before the bitmap empties, so the flip waits for it. It
       either passes and the grant waits for its ``dmem_wrsp``, or it queues and the flip is
       cancelled. The host must send the write-back no later than the GO, and the link must not
       reorder them.
   * - A host read in flight when a to-device flip of its page is granted
     - The read may reach device memory after the grant. The host must not install its data in
       its cache if it has answered a RdOwnNoData for the line meanwhile.
   * - R4, more than 24 dirty lines in a page being claimed
     - When any write is queued under the flip, every RwD credit given has been used, and
       the free queue entries less one for every pending M2S credit are 4 or fewer, the flip is
       cancelled at once and its queued writes go to device memory. It re-arms as in R1. Pending
       credits include those the host keeps idle, so a host that sits on its 8 Req credits
       still reaches the cancel.
   * - R5, a core reset while the accelerator holds pages
     - The host channels stay closed after the reset until the sweep is done and ``dev_clean``
       has been high. The accelerator must by then have written back and given up every page,
       since the bias table now says host bias for all of them.
   * - R6, steady traffic to a page that drains
     - After an entry has been in DRAIN for more than 64 cycles, no host request enters S1 until
       it frees. Releases and device requests go on, so its queue empties. A cancelled flip
       (TD_CANCEL) counts from the cancel in the same way, but holds host requests only once it
       is owed no GO, and then until it re-arms. While any of its GOs is owed it holds none,
       however long ago it was cancelled, so the write-back of a line whose GO the host holds is
       admitted. If the flip has been cancelled for more than 64 cycles when its last owed GO is
       taken, host requests are held from the fourth cycle after that GO is on the H2D port.
   * - The host holds a GO for its own queued write
     - Not allowed in A0. The host must answer every RdOwnNoData without waiting for the NDR of
       an M2S write to that line, or for its own outstanding read of the line. Otherwise the flip
       waits for the GO and the write waits for the flip, and the early cancel of R4 never comes
       while the host keeps an RwD credit. It may hold the GO until it has the RwD credit for the
       line's write-back, and R4 and R6 keep that wait from deadlocking.
   * - Responses after a core reset
     - A GO, ``dmem_rdat``, ``dmem_wrsp`` or recall acknowledge that matches nothing outstanding
       is dropped and counted. The neighbours must not deliver a response to a request sent before
       the reset.
   * - Credits across a core reset
     - Every credit count on both sides is zero after the reset and builds up again from the
       pulses given after it. A pulse sent while ``core_rst_n`` is low or sampled before the third
       edge after it rises is lost, and one sampled at the third edge may be counted or lost, so
       the neighbours give no credit before the fourth edge.
   * - A register access against ``cfg_rst_n``
     - ``reg_ack`` falls at once and the access is never acknowledged. It is performed in the
       core exactly once if the cfg side had started it, and not at all otherwise. The master
       cannot tell which, so it repeats a write after the reset.
   * - A register access against ``core_rst_n``
     - The access is acknowledged once. A write is undone by the reset if the master dropped
       ``reg_req`` more than one ``cfg_clk`` cycle plus two ``core_clk`` cycles before the core
       left reset, holds if it dropped it four or more ``core_clk`` cycles after, and may do
       either in between. A read returns the value from before or after the reset. An access
       started while the core is in reset is performed when it leaves.
   * - A register access in the first cycle after a reset
     - Taken normally. After a core reset the registers read their reset values, and STATUS
       shows the sweep and the opening as they happen.
   * - A counter event against a clearing write
     - The counter is cleared and the event counted, so it reads 1. Several events in that cycle,
       such as cancels of two flip entries, leave their number.
   * - WINDOW_BASE written while traffic runs
     - The new base applies from the next request to enter S1. Flip and queue entries are not
       changed and the bias table is not cleared, so firmware sets WINDOW_BASE before the
       accelerator asks for pages and changes it only while STATUS[12:8] is 0 and no page is
       device bias.
   * - A request outside the window whose page bits equal a flipping page
     - It passes to device memory and is not queued, and it never holds, delays or recalls a
       flip.

B0
==

In the B0 stepping a marked host write no longer waits for its page's to-device flip, and STATUS[3]
records that a device request found every flip entry busy. Everything else in this document holds
for B0 as written, R6 included. The rows below replace or extend the rows of section Where
requests meet that they name.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case in B0
     - Outcome
   * - A host write to a page that a to-device flip is claiming, before the GO of its line
     - The write is marked and goes to device memory at once, 5 cycles after its port when
       nothing else contends, ahead of any request of its page queued under the flip.
       ``dev_grant`` for the page comes only after device memory has answered the write, and the
       flip is not cancelled for it. MARKED_COUNT counts it. This replaces the first outcome of
       the case of a write-back and the GO of its line in the same cycle.
   * - A host write of a line whose GO the flip already has
     - Unchanged from A0. The write is unmarked, queues under the flip and cancels it at its
       commit (R1). A write that reaches S2 after the flip has committed meets the grant as in R2.
       The page is granted and then recalled, and the write reaches device memory after the
       recall acknowledge.
   * - R4 in B0
     - As in A0. Marked write-backs bypass the queue, so the writes queued under the flip that
       can cancel it early are unmarked ones.
   * - Two requests for one page in consecutive cycles
     - As in A0, except that a marked write does not queue behind the first request. Writes of
       one line still reach device memory in the order in which they arrive.
   * - The host holds a GO for its own write
     - Allowed. The host may hold the GO of a line until the NDR of its write to that line. It
       must still answer without waiting for its own outstanding read of the line.
   * - A device request waiting on a full flip table
     - As in A0, and STATUS[3] is set at the end of every cycle in which the request waits while
       STATUS[4] is 1.
   * - A set of STATUS[3] against a clearing write
     - The set wins and the bit reads 1. While a device request keeps waiting on a full table,
       a clearing write leaves the bit at 1.
   * - STATUS[3] across ``core_rst_n``
     - Cleared. A read in the first cycle after the reset returns 0, and the bit stays 0 at
       least until the sweep ends.
   * - STATUS[3] across ``cfg_rst_n``
     - Kept. A read in the first cycle after the reset returns the value from before it. A
       clearing write cut by the reset is performed once or not at all, so firmware repeats it.

Resets at the ports
===================

From the moment ``core_rst_n`` is asserted no north or ``dev_`` port offers or accepts a transfer
(valid, ready and credit outputs are low), and from the moment ``cfg_rst_n`` is asserted
``reg_ack`` is low. ``core_rst_n`` must be low for at least 22 ns (2 ``core_clk`` + 2 ``cfg_clk``
cycles) and ``cfg_rst_n`` for at least 20 ns (2 ``cfg_clk`` cycles). Either may be asserted alone
or both together, in any order. The derivation is in the specification, section Minimum reset
lengths.
