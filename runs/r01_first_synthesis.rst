R01: first synthesis and the multiplier count
=============================================

The full RTL was synthesized by the flow (Yosys with ABC_AREA = 1, units kept
as modules, ABC buffers left out of the count) at both settings of
``crimper_pkg::MULTIPLIERS``. The 6-multiplier count came from a copy of
``rtl/`` with only the package changed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - 12 multipliers
     - 6 multipliers
   * - interpolator
     - 7,000
     - 22,205
     - 22,205
   * - combiner
     - 9,000
     - 18,959
     - 11,205
   * - pilot_unit
     - 4,000
     - 9,931
     - 10,057
   * - phase_tracker
     - 4,500
     - 7,775
     - 7,775
   * - carrier_in with pilot_map
     - 1,500
     - 2,426
     - 2,481
   * - axil_chain and csr
     - 2,500
     - 868
     - 868
   * - mbist
     - 1,200
     - 494
     - 494
   * - top, wrappers and stages
     - 800
     - 712
     - 712
   * - total
     - 30,500
     - 63,370
     - 55,797

Both counts are far above the planned 31,000. The datapath units are two to
three times their estimates, because the multipliers map to many small cells
on this kit and every pipeline register of the 16-bit paths is a flop with a
reset pin. Six multipliers come nearest the plan, so the package was set to 6.
A cell then leaves every second cycle and the bench's 6,728-cell pass takes
13,463 cycles, so throughput scales with the multiplier count as required
(ratio 1.0006).

Not run yet at the time of this record: Booth multiplier mapping, which a unit
trial showed 25% smaller for the interpolator.
