R10: clean make signoff of the release
======================================

R10 is one ``make signoff`` from a clean checkout of commit ``abba49c`` with
an empty ``build/``, on 8 flow threads and 12 sign-off jobs. It started at
14:44, reached GDS at 15:31 without the routed repair, and the sign-off
command's release run ended at 15:55. The views and the project's scripts
followed.

Every flow stage reproduced R09 up to its first routing: the databases of
synthesis, floorplan, placement and the tree have the same checksums, and
global and detailed routing made the same repairs and the same violation
counts in every iteration. Its sign-off figures equal those of variant
``n1`` (R09 finished from its first routing) in all 11 figures that
``runs/signoff.csv`` held.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first failure
   * - slack
     - PASS, 30 of 30
     - setup +0.525 ns, hold +0.003 ns (fast), both modes
   * - clocks
     - PASS, 16 of 16
     - clock-pin slew at typical within 150 ps
   * - electrical
     - FAIL, 13 of 19, open in ``signoff/pending``
     - 17 pins over 300 fF and 4 over 2.507 ns at slow, 8 over 300 fF at typical
   * - routing, antenna, placement, macros, grid, power, ir
     - PASS
     - 24.14 mW on the workload, IR drop 0.036% (0.43 mV)
   * - drc, main rules
     - PASS, 3 of 3
     - no marker; extra rules left out of the release, density not checked
   * - lvs
     - PASS, 11 of 11
     -
   * - rtl, equiv, structure, crossings, size
     - PASS
     - 7 of 7 items of the register comparison
   * - lock, design, bench, coverage, mutants, gatesim, goals, faults
     - PASS
     - 99.7% of lines, 98.9% of branches, mutants 29 of 30 and 18 of 20
   * - record
     - FAIL, 12 of 13
     - the 11 recorded figures within 2%; 6 figures missing from the file

Lines from the report::

    fail capacitance/func/slow_1p08V_125C: 17 pins over; worst u_combiner/m_cell_tdata[30]$_DFF_P_/Q 356.2 fF (at most 300), u_symbol_bank1.rdata[22]$_DFF_P_/Q 346.7 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_mbist/_650_/B 3.094 ns (at most 2.507), u_mbist/_639_/Y 3.093 ns (at most 2.507)
    fail listed: 6 figures are not in runs/signoff.csv (--record writes them): bench_cell_latency, bench_combine_cells, bench_combine_cycles, bench_multipliers, combine_throughput_ratio and 1 more
    SIGNOFF FAIL crimper_sfc (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels

The record file had been written from n1's timing and layout groups, which
give no bench or synthesis figures. It now holds all 17 figures of R10.

The capacitance misses are register outputs that drive across the central
band (the cell port's output registers, the read-data registers of symbol
bank 1) and a few repair buffers. The flow's repair keeps a 20% margin on its
global-route estimate, and these routed wires came out longer. The slew
misses are two nets in ``mbist``. Three attempts stand behind this figure:
the 20% margins in the flow (R07 had 118 and 65 misses), the routed repair
of R08, which cleared the capacitance misses of its extraction but left five
at sign-off, and the routed repair of R09, whose second routing broke the
routing and DRC checks.

Clock trees
-----------

``scripts/clock_tree.py`` in ``make signoff``, with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion
     - core_clk skew
     - axil_clk insertion
     - axil_clk skew
   * - slow
     - 0.924 to 2.395 ns
     - 0.597 ns
     - 1.492 to 2.311 ns
     - 0.310 ns
   * - typical
     - 0.603 to 1.532 ns
     - 0.362 ns
     - 0.951 to 1.479 ns
     - 0.198 ns
   * - fast
     - 0.425 to 1.048 ns
     - 0.233 ns
     - 0.661 to 1.029 ns
     - 0.147 ns

The skew target of 0.6 ns is met with 3 ps to spare on ``core_clk``.

The project's scripts
---------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result on R10
   * - ``check_twins.py``
     - PASS, 128 pairs in the abstract and the database
   * - ``check_liberty.py``
     - PASS, 656 arcs at each corner, worst 2.51% (slow), 1.53% (typical),
       0.95% (fast), all clock to output of ``m_cell_tdata[30]``
   * - ``abutment.py``
     - PASS, 378 crossings timed, worst setup +5.692 ns, worst hold
       +0.292 ns (``e_scan_out[3]``)
   * - ``check_outline.py``
     - PASS, 2.0000 to 1, 55.9%
   * - ``check_topmetal2.py``
     - PASS
   * - ``clock_tree.py``
     - PASS, as above
   * - ``pin_order.py --check``
     - PASS
   * - ``check_row.py``
     - PASS, 384 twins met in the abstracts and the streams
   * - ``seam_drc.py``
     - PASS, no marker within 30 µm of any of the 3 seams, main and extra
       rules without density, about 12 minutes a seam
   * - ``check_sram_cells.py``
     - PASS, both SRAMs match the kit cell by cell
   * - ``tests/scan/run_scan.py``
     - PASS, all 8 chains of two abutted instances shift and capture
   * - ``tests/fourstate/run_fourstate.py``
     - PASS, no control output unknown for 1,200 cycles after reset
   * - ``make check-faults``
     - each of twins, outline, TopMetal2, abutment, clock tree and the
       Liberty bound failed on its bad input
   * - ``make handoff-bad-inputs``
     - 4 of 4 hand-off checks failed on their bad input

``make signoff`` ended with ``signoff: verdict FAIL`` and exit status 2, since
the verdict was not SIGNOFF PASS. Every other step passed. The views were
written twice, because the scan and four-state targets rerun the flow's
stage check, which marks the database newer. The views' manifest
(``views/manifest.py``) was added after R10 and written for R10's views from
its checkout.

Sign-off again with the complete record
---------------------------------------

With all 17 figures in ``runs/signoff.csv`` (commit ``0cb4434``), the
sign-off command ran once more, with ``--release``, on R10's databases
(output ``crimper_sfc_recheck``). Only the command ran, not the flow::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL crimper_sfc (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, levels

So ``electrical`` is the one check of the command that R10 misses.

DRC with the kit's extra rules
------------------------------

The release leaves the kit's extra rules out for a design of over 10,000
cells. They were started on R10's GDS at 15:31 in a run of their own
(``signoff run signoff/crimper_sfc.toml --only drc``, output ``drc_extra``).
By 16:58 the front-end, back-end and well groups and four of the six extra
rule groups (``extra1``, ``extra2``, ``extra3`` and ``extra5``, 7 to 15
minutes each) had ended with no marker. ``extra0`` and ``extra4`` had run
for 76 minutes without a result, so the extra rules are not yet run to
completion.
