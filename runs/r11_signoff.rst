R11: the electrical limits closed at their cause, and a clean make signoff
=========================================================================

R10 missed only the electrical limits: 17 pins over the 300 fF capacitance
limit and 4 over the 2.507 ns slew limit at the slow corner. This record
gives the four trials that found and fixed the cause, and the clean run R11
that signs off their result.

Each trial restarted from R10's clock-tree database (``4_cts.odb``), which a
clean run rebuilds with the same checksum (``r10_signoff.rst``), so only the
route stage and the finish ran again. Every trial ran the flow on 8 threads.

Trial e2: routed repair with incremental routing
------------------------------------------------

``flow/eco_incremental.tcl`` ran as the fill-cell step's hook on R10's
``5_2_route.odb``. It extracted the routed wires with the kit's rules and
repaired the nets over the limits::

    [INFO RSZ-0036] Found 49 capacitance violations.
    [INFO RSZ-0038] Inserted 44 buffers in 61 nets.

It then cleared the wires of the 88 nets whose pins had changed and called
the detailed router. The router stopped reading the database::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(38.275, 637.91) end=(37.92, 637.98), layer Metal2 on net net6525

on 45 nets that the repair had not touched, at SRAM and port pins. Each of
them has a path with an extended point (a ``POINT_EXT`` in the database's
wire encoding); 1,800 nets have one. With those wires cleared as well, the
router assigned tracks to every net from its guides and routed them over the
standing wires::

    [INFO DRT-0184] Done with 139712 vertical wires in 10 frboxes and 222516 horizontal wires in 5 frboxes.
    [INFO DRT-0199]   Number of violations = 366178.

(R10's first routing began at 13,375.) The trial was stopped. Given the
guides of every net, which the global router keeps, the detailed router
routed the whole design again rather than the changed nets; clearing the
other nets' guides was not tried. A repair after routing so stays a second
full routing, which broke the routing and DRC checks on R09.

The cause: Metal5's estimate
----------------------------

``scripts/cap_correlation.py`` fits sign-off's extracted capacitance at the
typical corner (R10's ``typ_1p20V_25C.spef``) against the routed length per
layer (R10's ``final.def``), over the 7,960 nets with at least 100 µm of
routing::

    Metal2     0.105 fF/um
    Metal3     0.158 fF/um
    Metal4     0.115 fF/um
    Metal5     0.170 fF/um

The platform's estimate gives Metal2 to Metal4 0.169, 0.183 and 0.166 fF/µm,
above the fit, and Metal5 0.086 fF/µm, half of it. Nets routed over 95% on
Metal5 beside other long runs across the central band read 0.18 to
0.26 fF/µm. ``scripts/grt_estimate.tcl`` routed R10's ``5_1_grt.odb``
globally again and wrote each long net's estimate; against the extraction::

    platform's Metal5 (0.086 fF/um)
      extracted 200-250 fF: 223 nets, extracted/estimate median 1.845, 99th percentile 2.849, max 2.860
      extracted 250-1000 fF: 135 nets, extracted/estimate median 1.989, 99th percentile 2.971, max 2.979
    Metal5 at 0.26 fF/um
      extracted 200-250 fF: 223 nets, extracted/estimate median 0.814, 99th percentile 1.369, max 1.376
      extracted 250-1000 fF: 135 nets, extracted/estimate median 0.769, 99th percentile 1.041, max 1.069

So the repair after global routing saw R10's longest nets at half their load
and left them unbuffered. From the route stage on, the estimate takes
Metal5 at 0.26 fF/µm (``flow/pre_global_route.tcl``).

Trial m1: Metal5 at 0.26 fF/µm
------------------------------

The repair after global routing found 157 capacitance and 70 slew misses on
the new estimate and inserted 183 buffers. Sign-off (``--release``):

- electrical: every limit met at every corner; worst capacitance
  ``output4971/X`` 293.4 fF of 300 at slow, worst slew an SRAM BIST input at
  0.512 ns of 0.595.
- slack: setup +0.798 ns, but hold missed at three SRAM data inputs::

      fail hold/func/fast_1p32V_m40C: -0.054813 ns (at least 0), u_carrier_in/sym_wr_data[17]$_DFF_P_/Q to u_symbol_bank1.u_macro/A_DIN[17]; 3 of 9140 endpoints miss, by 0.1137 ns in all

The failing path runs through ``wire8139`` (sg13g2_buf_8), a buffer of the
new electrical repair. On the upper-end estimate the path's wires read slow,
so hold was not repaired there. ``scripts/sram_hold.tcl`` wrote the hold
slack of all 836 SRAM inputs at global route and at sign-off, and
``scripts/hold_correlation.py`` compared them::

    Metal5 at 0.17 fF/um, other layers the platform's:
      836 pins, estimate minus extraction median 0.136 ns, 99th percentile 0.328 ns, max 0.330 ns
    every layer at the fit:
      836 pins, estimate minus extraction median 0.057 ns, 99th percentile 0.159 ns, max 0.178 ns

The platform's lower-layer values overestimate the short data nets as much
as Metal5's underestimated the long ones: on the fit, the estimate is
closest.

Trials m2 and m3: hold on the fitted estimate
---------------------------------------------

``flow/post_global_route.tcl`` runs after the global-route step's own
repair. It sets every signal layer to the fit and repairs hold alone, so that
no buffer of the electrical repair is removed and setup stays as repaired on
the upper-end estimate.

- m2: hold margin 0.20 ns at every endpoint. 2,170 endpoints were under it,
  and 2,004 hold buffers went in (60,487 placed cells). Sign-off: setup
  +0.758 ns, hold +0.076 ns, every electrical limit met (worst capacitance
  299.8 fF of 300).
- m3: 0.15 ns at every endpoint, the flow's margin, and 0.20 ns at the SRAM
  inputs, by 0.05 ns more hold uncertainty on the 10 SRAM clock pins during
  that repair only. 146 endpoints were under, and 121 hold buffers went in
  (58,571 placed cells). Sign-off: setup +0.819 ns, hold +0.068 ns, every
  electrical limit met (worst capacitance ``output4971/X`` 293.4 fF of 300).

Both passed every check of the sign-off command at the release bars except
the pending row that no longer failed and the record file, which still held
R10's setup slack. m3 is kept. Its 17 main figures went into
``runs/signoff.csv`` and the electrical row left ``signoff/pending``.

On m3 the project's scripts (``make views signoff-scripts``) passed: clock
tree at slow ``core_clk`` skew 0.563 ns and insertion up to 2.367 ns,
``axil_clk`` 0.314 and 2.315 ns; Liberty arcs within 1.99% (slow); abutment
worst setup +5.663 ns and hold +0.293 ns; twins, outline and TopMetal2.

.. list-table:: Trials against R10, sign-off at the release bars
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Electrical misses, slow
     - Worst capacitance
     - Placed cells
     - Cell area
   * - R10
     - +0.525
     - +0.003
     - 17 capacitance, 4 slew
     - 356.2 fF
     - 58,184
     - 810,850 µm²
   * - m1
     - +0.798
     - −0.055
     - 0
     - 293.4 fF
     - 58,455
     - 816,859 µm²
   * - m2
     - +0.758
     - +0.076
     - 0
     - 299.8 fF
     - 60,487
     - 849,736 µm²
   * - m3
     - +0.819
     - +0.068
     - 0
     - 293.4 fF
     - 58,571
     - 818,808 µm²

The worst capacitance stays within 2.2% of its limit on m3, and m2 came
within 0.1%: the margin on the fitted estimate is thin for the longest
nets, and it is a weakness. m3's layout is R11's (below).

R11: clean make signoff
-----------------------

R11 is one ``make signoff`` from a clean checkout of commit ``a959401`` with
an empty ``build/``, on 8 flow threads and 12 sign-off jobs. It started at
19:50, reached GDS at 20:34, and the sign-off command's release run ended at
20:56. The views and the project's scripts followed, and ``make signoff``
ended at 21:28 (1 h 38 min) with::

    SIGNOFF PASS crimper_sfc: 31 passed; not applicable: frozen, rebuilt, levels
    signoff: verdict PASS
    signoff: signed off

The databases of synthesis, placement and the tree have the same checksums
as R10's, and global and detailed routing made the same repairs and
violation counts as m3 in every iteration. R11's ``6_final.odb`` has the
same SHA-256 as m3's (``a047c915...``), and ``scripts/gds_same.py`` found the
two streams equal apart from their dates (9,646,754 records). Every sign-off
figure equals m3's except the simulation's run time.

.. image:: images/r11_final.png
   :alt: Routed layout of run R11

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first failure
   * - slack
     - PASS, 30 of 30
     - setup +0.819 ns (slow, ``u_combiner/chan_rd_en[0]`` to
       ``u_carrier_in/head_data[17]``), hold +0.068 ns (fast, into the scan
       end stage), both modes
   * - electrical
     - PASS, 19 of 19
     - no pin over; worst capacitance ``output4971/X`` 293.4 fF of 300 at
       slow, worst slew 0.524 ns of 0.595 on an SRAM BIST input
   * - clocks
     - PASS, 16 of 16
     - clock-pin slew at typical at most 61.7 ps
   * - routing, antenna, placement, macros, grid, power, ir
     - PASS
     - 24.17 mW on the workload, IR drop 0.036% (0.43 mV)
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
     - PASS, 19 of 19
     - m3's figures in ``runs/signoff.csv``

Clock trees
~~~~~~~~~~~

``scripts/clock_tree.py`` in ``make signoff``, with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion
     - core_clk skew
     - axil_clk insertion
     - axil_clk skew
   * - slow
     - 0.928 to 2.367 ns
     - 0.563 ns
     - 1.492 to 2.315 ns
     - 0.314 ns
   * - typical
     - 0.606 to 1.524 ns
     - 0.349 ns
     - 0.952 to 1.482 ns
     - 0.200 ns
   * - fast
     - 0.427 to 1.047 ns
     - 0.232 ns
     - 0.661 to 1.031 ns
     - 0.148 ns

The tree is R10's; its skew fell from 0.597 to 0.563 ns with the new
routing. The SRAM clock pins lie between 1.909 and 2.158 ns at slow.

The project's scripts
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Script
     - Result on R11
   * - ``check_twins.py``
     - PASS, 128 pairs in the abstract and the database
   * - ``check_liberty.py``
     - PASS, 656 arcs at each corner, worst 1.99% (slow), 1.24% (typical),
       0.81% (fast), all clock to output of ``m_cell_tdata[22]``
   * - ``abutment.py``
     - PASS, 378 crossings timed, worst setup +5.663 ns, worst hold
       +0.293 ns (``e_scan_out[3]``)
   * - ``check_outline.py``
     - PASS, 2.0000 to 1, 56.0% (58,571 cells, 0.819 mm²)
   * - ``check_topmetal2.py``
     - PASS
   * - ``clock_tree.py``
     - PASS, as above
   * - ``pin_order.py --check``
     - PASS
   * - ``check_row.py``
     - PASS, in the abstracts and the streams
   * - ``seam_drc.py``
     - PASS, no marker within 30 µm of any of the 3 seams, about 13 minutes a
       seam
   * - ``check_sram_cells.py``
     - PASS, both SRAMs match the kit cell by cell
   * - ``tests/scan/run_scan.py``
     - PASS, 4,115 scan flops on 8 chains, two abutted instances shift and
       capture
   * - ``tests/fourstate/run_fourstate.py``
     - PASS
   * - ``make check-faults``
     - each of twins, outline, TopMetal2, abutment, clock tree and the
       Liberty bound failed on its bad input
   * - ``make handoff-bad-inputs``
     - 4 of 4 hand-off checks failed on their bad input

``scripts/gds_same.py``, added after R11, was seen to fail on a bad input:
trial m2's stream against m3's gave ``gds_same: FAIL, the layouts differ``
(9,691,953 against 9,646,754 records).

As in R10, the views were written twice, because the scan and four-state
targets rerun the flow's stage check, which marks the database newer.

DRC with the kit's extra rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release leaves the kit's extra rules out for a design of over 10,000
cells. They were started at 20:01 on trial m3's GDS, the same layout as
R11's, in a run of their own (``signoff run signoff/crimper_sfc.toml --only
drc``, output ``drc_extra`` of m3). By 21:30 the front-end, back-end and
well groups and ``extra1``, ``extra2``, ``extra3`` and ``extra5`` had ended
with no marker (9 to 17 minutes each), and ``extra0`` ended at 22:29 with
no marker after 2 h 28 min. ``extra4`` ended after 4 h 48 min, and the
run ended at 00:50::

    PASS  drc          3 of 3 items passed, 17955 s

So the kit's extra rules pass on R11's layout.

The same run on R10's GDS (release 1.0), started at 17:22 with ``-j 4``,
ended at 22:08::

    PASS  drc          3 of 3 items passed, 17372 s

with no marker in any group. ``extra0`` took 2 h 6 min and ``extra4`` (the
latch-up rules ``LU.c`` and ``LU.c1``) 4 h 41 min, each on one thread.
