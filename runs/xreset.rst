==============================
Reset check from random starts
==============================

The own reset check (``scripts/check_xreset.sh``, run by ``make check-xreset`` and by
``make signoff``) holds both resets for their minimum lengths with every input at 0, once more with
``dev_clean`` high, and requires that none of the 30 control outputs (valid, ready, credit,
``reg_ack`` and ``scan_out``) is unknown in the 600 ``core_clk`` cycles after the release.

Cause
=====

The check ran Icarus 13 on a copy of the RTL that ``tests/xreset/icarus.sed`` had rewritten, so it
simulated a text that is not the RTL. Icarus still cannot read the frozen RTL as written. It
rejects an enum assigned from a conditional without a cast and aborts on a field of an element of
an unpacked array::

    rtl/hdmb_flip_engine.sv:193: error: This assignment requires an explicit cast.
    rtl/hdmb_flip_engine.sv:222: error: This assignment requires an explicit cast.

Fix
===

The check now builds the unchanged RTL with Verilator, the simulator of the bench. Verilator keeps
two states, so an unknown is found as a value that depends on the start state. With
``--x-initial unique`` every flop, latch and memory bit starts from its own value, and the check
runs 18 starts (all zeros, all ones and 16 random draws) for each of the two input settings. The
control outputs of every start must equal those of the all-zeros start in every cycle. A
difference is reported in the old form, for example ``FAIL dev_req_ready is x``, with the cycle
and the two starts.

The resets now fall at 0.1 ns instead of being low from time 0. The synchronizers clear on the
falling edge of their reset, and a reset that is low from the start gives no edge, so the first
random start stopped on the RTL's protocol assertions in the write buffer and the response unit
at 1 ns. The release times and the minimum lengths are unchanged (cfg_rst_n sees two ``cfg_clk``
edges and core_rst_n 22 ``core_clk`` edges).

The check also fails when the build fails, when a start does not run to its end, and when the 16
random starts all leave the same value in the response payload registers, which are not reset and
show that the starts really differ.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Input
     - Before (Icarus on the rewritten copy)
     - After (Verilator on the RTL, 18 starts)
   * - RTL of 3b7d155
     - ``PASS no control output X or Z in 600 core_clk cycles after reset``
     - ``PASS no control output depends on the start state in 600 core_clk cycles after reset``
   * - ``tests/cases/xreset/sweep_unreset.patch``
     - ``FAIL dev_req_ready is x at 25.0 ns, 2.7 ns after core_rst_n rose``
     - ``FAIL dev_req_ready is x at 2.7 ns after core_rst_n rose: 1 from the zeros start, 0 from
       the random13 start``, and the credits 5.7 ns after the release with ``dev_clean`` high
   * - Run time, build included
     - 0.7 s
     - 9 s

The self-test expectation of the case file (its first line) matches the new output unchanged. The
xreset part of ``scripts/checks_selftest.sh`` was run on its own with that expectation and passed.
The other checks of the self-test (scan, spares, Vt and clocks) need a placed database and were not
run.

What it leaves out
==================

Two states have no Z, so an output that nothing drives reads 0 in every start and passes. The
build log would show it as an UNDRIVEN warning, which the check does not read. A one-bit flop that
misses its reset is seen only by a start that gives it the value that matters. In the case file 7
of the 16 random draws started the sweep flag so that the sweep outlasted the reset, and three
draws would miss such a flop about one time in eight, hence 16. The check still looks at the
control outputs only. Data and payload registers are not reset by design, so a check of every
flop would need a list of them. It was not run on a gate netlist.
