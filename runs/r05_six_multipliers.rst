R05: placement at 6 multipliers with registered outputs
=======================================================

This is the CI flow through placement (``make ci`` with 4 flow threads) in a
fresh clone, on the RTL with ``MULTIPLIERS = 6`` and every output port driven
by a register. Booth mapping was not yet enabled.

.. list-table::
   :header-rows: 1

   * - Figure
     - R03 (12 multipliers)
     - R05 (6 multipliers)
   * - cells after synthesis
     - 63,370
     - 55,157
   * - combiner cells
     - 18,959
     - 11,062
   * - die
     - 3439.80 x 1719.90 um
     - 3386.88 x 1693.44 um
   * - utilization
     - 54.6%
     - 54.3%
   * - WNS, func, slow
     - -0.068 ns
     - -0.064 ns
   * - TNS
     - -0.26 ns
     - -0.20 ns

Worst endpoints (func, slow, placement parasitics)::

    u_interpolator/rotate_qs[30]     10.54   10.61   -0.06
    u_pilot_unit/product_ii[29]      10.64   10.70   -0.06
    u_pilot_unit/product_iq[29]      10.53   10.56   -0.03

With the combiner at half rate, the worst paths are the 16x16 multiplies of
the interpolator's derotation and of the pilot unit's correlation, each fed
from the pilot-history read register. They are within the placement target
of -0.57 ns, so the RTL was left as it is. ``check_floorplan.py`` passed
(combiner 100% in the band, band density 30.9%), as did the early sign-off
run (18,716 timed endpoints, 5 exceptions).

The whole CI run took 10 minutes 12 seconds on 4 threads.
