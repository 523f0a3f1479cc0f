Runs
====

Every run of the flow that decided something has a record in this folder.
Timing is the func mode at the slow corner with the sign-off SDC (5% derate,
340 ps setup uncertainty) unless a record says otherwise. Placement figures
use placement parasitics, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 10 10 10 10 8 18

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - R01
     - 12 and 6 multipliers
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 63,370 cells (12), 55,797 cells (6)
   * - R02
     - 12 multipliers
     - detailed placement
     - -0.835
     - -30.10
     - not repaired
     - not routed
     - not routed
     - 54.3% of the core
   * - R03
     - 12 multipliers
     - detailed placement
     - -0.068
     - -0.26
     - not repaired
     - not routed
     - not routed
     - 54.6% of the core
   * - R04
     - 12 multipliers
     - clock tree
     - +0.043
     - 0
     - +0.080 (fast)
     - not routed
     - not routed
     - 741 hold buffers added
   * - R05
     - 6 multipliers, registered outputs
     - detailed placement (CI, 4 threads)
     - -0.064
     - -0.20
     - not repaired
     - not routed
     - not routed
     - 55,157 cells, 54.3% of the core
   * - R06
     - 6 multipliers, Booth
     - GDS (variant run3)
     - +0.368
     - 0
     - -0.123 (fast)
     - 0
     - 0
     - 57,469 cells, 55.7% of the core
   * - R07
     - 6 multipliers, Booth
     - GDS (base)
     - +0.199
     - 0
     - +0.062 (fast)
     - 0
     - 0
     - 60,965 cells, 56.8% of the core
   * - R08
     - 6 multipliers, split read gates
     - GDS (variant c1)
     - +0.302
     - 0
     - +0.021 (fast)
     - 0
     - not run
     - 58,395 cells, 55.9% of the core
   * - c2
     - as R08
     - clock tree, trunk buffers 600 µm apart
     - n/a
     - n/a
     - not repaired
     - not routed
     - not routed
     - register skew 0.567 ns by the placement estimate (R08 0.433)
   * - c3
     - as R09
     - detailed routing, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tree window 0.22 ns on a Metal3 clock estimate: the latest sink grew from 2.54 to 3.28 ns over six rounds
   * - R09
     - as R08, interpolator recoded
     - GDS, clean make signoff with the routed repair
     - -0.369
     - -1.509
     - +0.063 (fast)
     - 0
     - 19,558 routing, 12 DRC
     - 24.14 mW, 55.9% of the core
   * - n1
     - as R09
     - GDS, R09 finished from its first routing
     - +0.525
     - 0
     - +0.003 (fast)
     - 0
     - routing check passes, DRC not run
     - 810,850 µm² of cells
   * - R10
     - as R09
     - GDS, clean make signoff of the release
     - +0.525
     - 0
     - +0.003 (fast)
     - 0
     - 0 (main rules)
     - 58,184 cells, 55.9% of the core
   * - e2
     - as R09
     - R10's routing repaired, stopped in detailed routing
     - n/a
     - n/a
     - n/a
     - 0
     - 366,178 router violations after the first pass
     - 44 buffers added
   * - m1
     - as R09
     - GDS, route stage from R10's tree, Metal5 estimated at 0.26 fF/µm
     - +0.798
     - 0
     - −0.055 (fast)
     - 0
     - 0 (main rules)
     - 58,455 cells, 816,859 µm² of cells
   * - m2
     - as R09
     - GDS, as m1 with hold repaired to 0.20 ns on the fitted estimate
     - +0.758
     - 0
     - +0.076 (fast)
     - 0
     - 0 (main rules)
     - 60,487 cells, 849,736 µm² of cells
   * - m3
     - as R09
     - GDS, as m1 with hold repaired to 0.15 ns, SRAM inputs 0.20 ns
     - +0.819
     - 0
     - +0.068 (fast)
     - 0
     - 0 (main rules)
     - 58,571 cells, 818,808 µm² of cells
   * - R11
     - as R09
     - GDS, clean make signoff of release 1.1
     - +0.819
     - 0
     - +0.068 (fast)
     - 0
     - 0 (main rules)
     - 58,571 cells, 56.0% of the core
   * - t1
     - release 1.2 patch
     - ECO detailed routing of R11, changed nets only; stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 589 router markers after 9 iterations
     - 461 cells added
   * - t2
     - release 1.2 patch
     - as t1, new cells a site clear, trunk rules off; stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 473 router markers after 8 iterations
     - 461 cells added
   * - t3
     - release 1.2 patch
     - GDS, as t2 with the 406 nets over new cells routed again
     - met (sign-off s1, figure not kept)
     - 0
     - met (s1)
     - 0
     - 0 router markers; 2 nets open
     - 7 DDWEIGHT bits wrong (equiv)
   * - t4
     - release 1.2 patch
     - GDS, merged registers on their clock, open nets routed again
     - +0.814
     - 0
     - +0.066 (fast)
     - 0
     - 0 router markers, 0 antenna
     - 529 cells added, 102 removed, 0 moved, 1,400 nets routed again
   * - R12
     - release 1.2 patch
     - GDS, clean make signoff of release 1.2 (commit aad6803)
     - +0.814
     - 0
     - +0.066 (fast)
     - 0
     - 0 (main rules)
     - 59,018 cells, 56.2% of the core; 529 added, 0 moved, 1,400 nets routed again
   * - R13
     - release 1.2 patch
     - GDS, clean make signoff of release 1.2 (commit 6dddace), views without the driver's delay
     - +0.814
     - 0
     - +0.066 (fast)
     - 0
     - 0 (main rules)
     - R12's databases, the same checksums
   * - R07 row
     - 6 multipliers, Booth
     - four-instance row from the R07 views
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 at 3 seams (30 µm strips)
     - 4 × 3333.96 × 1666.98 µm, 384 twins met
   * - R14a
     - release 2.0
     - GDS, clean make signoff of 17bf373 with 3202c27; SIGNOFF FAIL (equiv, rtl, gatesim, structure on the e_test_mode loop; record)
     - +0.681
     - 0
     - +0.032 (fast)
     - 0
     - 0 (main rules)
     - 60,421 cells, 56.7% of the core; 78 spare clusters, 2.24%
   * - R14b
     - release 2.0
     - clock tree of a clean make signoff of ec7b4fb, stopped by DPL-0036
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - n/a
   * - R14c
     - release 2.0
     - GDS, clean make flow-final of 21ab473; slack and project scripts only (core_clk skew 0.563 ns)
     - +0.563
     - 0
     - +0.066 (fast)
     - not run
     - not run
     - 82 spare clusters, 2.34%
   * - d1
     - release 2.0
     - GDS, development build of db1a05f (the tree balanced on the global routes); make signoff: SIGNOFF FAIL (antenna 2 nets, gatesim BIST enable in the scan shift), 29 passed; core_clk skew 0.384 ns
     - +0.474
     - 0
     - +0.077 (fast)
     - 0
     - 0 (main rules)
     - 60,809 cells, 56.8% of the core; 82 spare clusters, 2.33%
   * - R14d, R14e
     - release 2.0
     - clean runs of d042cb2 and 61d3fdf, stopped for d1's misses
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - n/a
   * - R14f
     - release 2.0
     - clock tree of a clean make flow-final of 05bfe4b, stopped: the balancing chased a late spare to 3.326 ns
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - n/a
   * - d2
     - release 2.0
     - GDS, development build of 8a4fd1e (05bfe4b's placement); signoff run --release: SIGNOFF FAIL (clocks: one spare clock pin 167.56 ps at typical), 30 passed; core_clk skew 0.485 ns
     - +0.540
     - 0
     - +0.027 (fast)
     - 0
     - 0 (main rules)
     - 61,518 cells, 57.1% of the core; 82 spare clusters
   * - R14g
     - release 2.0 before the port mends
     - GDS, clean make flow-final of 4b32d4e; signoff --only clocks,slack,electrical: electrical failed (a spare flop's scan link 308.6 fF)
     - +0.582
     - 0
     - +0.021 (fast)
     - 0
     - not run
     - n/a
   * - R15a
     - release 2.0, mended
     - clock tree of a clean make flow-final of 2bed9da, stopped: the balancing rose to 3.036 ns
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - n/a
   * - R15b, d5
     - release 2.0, mended
     - clean build of 4dcafc7, stopped at the clock tree (FLW-0981); continued with 95b5223 to GDS as d5: clocks, slack, electrical, antenna passed; core_clk skew 0.712 ns
     - +0.775
     - 0
     - +0.072 (fast)
     - 0
     - not run
     - n/a
   * - R15c
     - release 2.0, mended
     - GDS, clean make flow-final of a8bdf98: clocks, slack, electrical, antenna passed; core_clk skew 0.673 ns
     - +0.753
     - 0
     - +0.066 (fast)
     - 0
     - not run
     - n/a
   * - R15d
     - release 2.0, mended
     - GDS, make signoff of ccf2a37 (flow inputs of 3e77e38) on R15c's placement; signoff run --release: SIGNOFF PASS, 31 passed; core_clk skew 0.456 ns
     - +0.759
     - 0
     - +0.069 (fast)
     - 0
     - 0 (main rules)
     - 61,158 cells, 57.1% of the core

R06 and R07 figures are from the routed database, extracted with the kit's
rules and scaled to the corners as sign-off does; the sign-off run on R07 is
in ``r07_signoff.rst``.

R14a to R14g are release 2.0's runs before the port mends, d1 and d2 its
development builds taken through sign-off; ``r14_release2.rst`` gives them
with the trials between them and the fixes after them. R15a to R15d are the
runs of the mended sources (``r15_mended.rst``), and R15d signs release 2.0
off, the kit's extra DRC rules aside.

Bench-only sign-off runs reach no flow stage and have no row in the table.
Their record is ``mutants.rst``, where run ``mutants_bist`` catches the BIST
read mutant with a stuck SRAM bit (29 of 30 and 17 of 20). Its release 2.0
section gives the runs on the release 2.0 sources, from ``function`` to
``mutants_default_final``.

Records: ``r01_first_synthesis.rst``, ``r02_r03_read_registers.rst``,
``r04_clock_tree.rst``, ``r05_six_multipliers.rst``, ``r06_r07_routing.rst``,
``r07_signoff.rst``, ``r07_handoff.rst``, ``r07_sram_stream.rst``,
``r08_closure.rst``, ``r09_signoff.rst``, ``r10_signoff.rst``,
``r11_signoff.rst``, ``r12_eco.rst``, ``r13_views.rst``, ``r14_release2.rst``,
``r15_mended.rst``, ``mutants.rst``.
