==========================================
Protocol model: GO overtaking a write-back
==========================================

The message model (``make -C model messages_race``) stopped in under a second with "device
read old data" after 124,258 states. The host had line 1 of page 1 dirty, the accelerator asked
for the page, and the host sent its write-back on M2S RwD and then its GO, as the A0 rule asks.
The GO cleared the bitmap bit one cycle after its boundary register, while the write-back still
waited in the RwD header FIFO. The bitmap emptied, the write snapshot missed the write because it
had not yet been issued, and the flip granted the page with the old line in device memory. The
late write then queued unmarked and overwrote the accelerator's data after the recall.

The fix gives every write-buffer slot a live bit from arrival until its write response (cleared
while the write waits in the queue), makes the snapshot of a to-device flip copy those bits, and
cancels the flip at commit if any write is queued under it, marked or not. The specification
adds the host and link rule that a write-back reaches the bridge no later than its GO.

.. list-table::
   :header-rows: 1

   * - Variant
     - Before
     - After
   * - ``messages_race`` (no fix)
     - data error, 124,258 states
     - kept as an expected failure
   * - ``messages_late_write_fix``
     -
     - pass, 2,643,047 states, 85 s

The model checked the fix with A0 only, and with the first early-cancel rule. The RTL's later
early-cancel and hand-over rules went into the model afterwards, and messages_late_write_fix still
passes with them (run record Protocol models on the RTL rules).
