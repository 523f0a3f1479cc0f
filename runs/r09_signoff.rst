R09: the first clean make signoff, and the routed repair taken out
===================================================================

R09 is one ``make signoff`` from a clean checkout of commit ``fe9146f`` with
an empty ``build/``, started at 13:06 and through the flow, the repair of the
routed database and the final stage at 14:16 on 8 threads. It carries the
fixes of R08: tie cells beside their pins, 35% margins in the routed repair,
the recoded interpolator registers and ``-nofsm -nordff``.

Sign-off
--------

The release run gave SIGNOFF FAIL. 26 checks passed, among them ``rtl`` for
the first time (7 of 7), ``clocks``, ``lvs``, ``gatesim``, ``equiv``,
``mutants``, ``coverage``, ``ir`` and ``goals``. Five failed::

    fail rules/Min_Area/Metal2: 16747 in .../routing/violations.txt: _010_ at 2054.400 863.100 um, ...
    fail rule/M2.a: 5 of '5.17. M2.a: Min. Metal2 width: 0.2 μm.' at (656.94, 1028.99) in crimper_sfc, ...
    fail setup/func/slow_1p08V_125C: -0.36894 ns (at least 0), u_phase_tracker/phase_sin[0]$_SDFFE_PN0P_/Q to u_interpolator/rotate_qs[30]$_DFF_P_/D; 9 of 9140 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst load_slew10611/X 332.5 fF (at most 300)
    fail setup_slack_ns: -0.36894, recorded as 0.24189 (within 0.229)

All but the last come from the routed repair. Its second routing wrote no
minimum-area patches: net ``_010_`` has patch rectangles in the first routing
and none after the repair, although the router reported no violation. Its
re-placement moved 1,795 cells by up to 271 µm, because the tie cells were
placed into the macro pins again and legalized out, and the setup path above
crossed the moved area. Its electrical repair judged every net that it added
by wire-load models (EST-0027), so the new buffers came out up to 332 fF. The
record check compared R09 with the figures of R07.

The database before the repair
------------------------------

The same run finished from its first routing (variant ``n1``, the ORFS final
stage on R09's ``5_3_fillcell.odb``) was signed off in the timing, placement,
routing, antenna, power and IR checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - R09, after the routed repair
     - n1, first routing
   * - Worst setup slack
     - −0.369 ns
     - +0.525 ns
   * - Worst hold slack
     - +0.063 ns
     - +0.003 ns
   * - Routing check
     - 19,558 misses
     - pass
   * - Capacitance misses at slow
     - 4
     - 17 (worst 356 fF)
   * - Slew misses at slow
     - 0
     - 4 (worst 3.09 ns in ``mbist``)
   * - Power
     - 24.14 mW
     - 24.14 mW

So ``make signoff`` now finishes from the first routing, the routed repair
stays as the trial target ``make flow-eco``, and ``runs/signoff.csv`` holds
n1's figures. The next clean run reproduces n1, since every flow input up to
the first routing is unchanged and the thread count is the same.

Clock trees and hold
--------------------

``scripts/clock_tree.py`` as of commit ``48144d2`` on R09, with sign-off's
parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion
     - core_clk skew
     - axil_clk insertion
     - axil_clk skew
   * - slow
     - 0.924 to 2.380 ns
     - 0.584 ns
     - 1.496 to 2.312 ns
     - 0.307 ns
   * - typical
     - 0.603 to 1.528 ns
     - 0.360 ns
     - 0.954 to 1.480 ns
     - 0.196 ns
   * - fast
     - 0.424 to 1.050 ns
     - 0.238 ns
     - 0.662 to 1.029 ns
     - 0.146 ns

Skew is over registers and SRAM clock pins. The lowest insertion is a clock
gate's input. The tree took 626 hold buffers and global routing 47 more,
against 3,813 after the tree on R07.

The project's scripts
---------------------

``make signoff`` ran the scripts of commit ``fe9146f``. The Liberty views and
the clock report failed there, because the SPEF names about 1,000 clock
buffers without the escape that the database keeps (STA-1648), which those
versions did not handle. Commit ``48144d2`` reads such names, and the clock
report above is from it. The twins, outline, TopMetal2, pin order and row
checks passed.

Not run on R09: the kit's DRC extra rules (left out of a release of over
10,000 cells), density.
