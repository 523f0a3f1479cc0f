R04: first clock tree
=====================

The R03 placement went through the stock tree builder (cluster size 8,
diameter 60 um, buffer distance 100 um) and the post-tree hook, which reads
the SDC again with the tree built and repairs setup and hold. A first attempt
stopped with EST-0104, because ``global_connect`` ran after the parasitics
estimate; the hook now connects first.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - TNS
     - Hold WNS
   * - func, slow
     - +0.043 ns
     - 0
     - +0.089 ns
   * - func, fast
     - +1.833 ns
     - 0
     - +0.080 ns
   * - shift, slow
     - +0.065 ns
     - 0
     - +0.089 ns

Hold repair added 741 buffers. The tree misses its targets on core_clk:
insertion 2.50 to 3.14 ns on the rising edge (3.29 ns falling, at the clock pin
of ``u_channel_bank1``) and 0.65 ns of skew, against 2.7 ns and 0.6 ns. The
axil_clk tree has 1.40 to 1.95 ns and 0.55 ns. The next run builds a trunk
from the south-edge clock pins and balances the SRAM clock pins with the
register tree.

In shift mode the reset pins reached the AXI outputs through gates (-40.9 ns)
until ``constraints/shift.sdc`` held them at 1, which the tester does during
shift. The RTL change that drives every output from a register removes those
paths.
