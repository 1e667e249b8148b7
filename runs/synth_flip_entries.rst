==============================
First synthesis and flip count
==============================

The first synthesis of the complete RTL ran with ``FLIP_ENTRIES`` = 16 (``make synth``, flat,
mapped for delay at 1 ns). It gave 64,080 standard cells and 12 macros, against the planned
50,000::

    64092  1.64E+04 cells
    Chip area for module '\hdmb': 16449.660440

The plan moves ``FLIP_ENTRIES`` within 8 to 24 to come nearest 50,000. A scratch synthesis at 8
entries gave 52,044 standard cells, so each entry costs about 1,500 cells, twice the plan's
estimate, because it also carries a 64-bit write snapshot and its share of the match, release and
hand-over logic. We set the default to 8 (commit 3b7d155). The testbench reads the entry count
from the CONFIG register and passed all twelve runs at 8.

The flat synthesis of the design as committed gives 52,304 standard cells and 13,619 flops. A
hierarchical run (``make synth_units``, which counts 55,649 because nothing is shared across
units) splits them as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``hdmb_response``
     - 14,953
     - 3,856
   * - ``hdmb_conflict_queue``
     - 12,357
     - 3,951
   * - ``hdmb_flip_engine``
     - 8,997
     - 1,552
   * - ``hdmb_host_rx``
     - 8,158
     - 2,427
   * - ``hdmb_lookup``
     - 3,008
     - 442
   * - ``hdmb_issue``
     - 2,803
     - 911
   * - ``hdmb_bias_table`` (with 4 macros)
     - 2,593
     - 25
   * - ``hdmb_regs``
     - 1,301
     - 220
   * - ``hdmb_reg_cdc``
     - 699
     - 152
   * - ``hdmb_write_buffer`` (with 8 macros)
     - 635
     - 71

The response unit is the largest because its two 64-entry tag tables are held in flops with
their read multiplexers. The planned size is corrected to about 52,000 cells.
