R12: release 1.2, the DDWEIGHT threshold as an ECO on release 1.1's routed database
====================================================================================

Release 1.2 adds the ``DDWEIGHT`` register and the slicer's weight threshold
(``doc/plan.rst``, "Release 1.2"). The RTL, model and bench changes are
patches in ``eco/``, applied to a copy under ``build/eco/src``. The layout
change is a script on release 1.1's ``6_final.odb`` as ``make`` rebuilds it
from main, with the same checksum as R11 (``a047c915…``), and nothing of
release 1.1's flow changed. Every trial below ran on 8 threads from that
database.

The ECO, step by step
---------------------

``make eco-final`` runs five steps, each again only when its inputs' content
changes (``flow/eco.mk``):

1. ``eco-synth`` synthesizes the patched copy with the flow's own settings.
2. ``flow/eco_patch.py`` simulates the routed database and the patched
   netlist on the same random register and port values (32,768 patterns),
   matched by name, and takes every net of the new netlist whose values no
   net of the database carries as new logic. Registers that no live logic
   reads are left out, as the flow's floorplan removes them, and a register
   that the database lacks is taken as a merged one only where it loads the
   same value from the same clock gate. It writes the cells and connections
   as plain odb commands.
3. ``flow/eco_functional.tcl`` applies them, removes the logic that the
   changed inputs no longer read, places each new cell at the centre of the
   cells it joins and legalizes it a site clear of its neighbours with every
   start cell locked, makes each new register a scan flop on its nearest
   neighbour's registered scan enable, stitches it ahead of the nearest flop
   of its chain, and hangs it on the nearest clock leaf of its own gate or
   port that has room under the fanout limit of 8.
4. ``flow/eco_route.tcl`` repairs the touched nets alone on the fitted
   global-route estimate, with every other net held.
5. ``flow/eco_detail.tcl`` routes the nets whose pins changed and the nets
   whose Metal1 or Metal2 wires lie over a new cell (``flow/eco_clear.py``),
   repairs antennas with every cell locked, fills the rows and writes
   ``6_1_fill.odb``. The flow's own final step extracts it and writes the
   GDS.

The patch
---------

::

    eco_patch: u_phase_tracker/u_slicer.term_im\[0\]$_DFF_P_ is u_phase_tracker/u_slicer.term_re\[0\]$_DFF_P_ of the database
    eco_patch: 62 registers of the patched netlist drive nothing live and are left out
    eco_patch: 103 new registers, 17 changed inputs, 373 new logic cells

The 103 registers are the 16 of ``DDWEIGHT``, five copies of the 16-bit
threshold along the symbol's configuration (``in_settings``,
``symbol_start_info``, ``symbol_end_info``, ``pending_info``,
``interp_info``; synthesis merges ``proc_settings`` into
``symbol_start_info``), and bits 9 to 15 of the AXI write-data register,
which release 1.1 did not read. The 17 changed inputs are ``s_axil_rdata``
bits 0 to 15 (the new read word and the version) and the slicer's
``step_valid``. The 373 new cells are 103 tie cells, one for each new
register's reset pin as the flow gives every tied pin, and 270 logic cells.
The 102 cells of the old read path that nothing reads any more are removed.

The router: why it took every net, and the fixes
------------------------------------------------

Trial e2 of R11 had routed every net again. Its own lines give the cause::

    [INFO DRT-0184] Done with 139712 vertical wires in 10 frboxes and 222516 horizontal wires in 5 frboxes.

Track assignment runs on every net that has a guide, and the global router
keeps the guides of every net in the database, so the router laid tracks for
all 58,487 nets over their standing wires. The ECO clears the guides of every
net that is not to be routed. On trial t1 the same line read::

    [INFO DRT-0184] Done with 3684 vertical wires in 10 frboxes and 5156 horizontal wires in 5 frboxes.

The DRT-1010 stop of e2 did not recur. The router's reader ends a path at a
turn only when the next point carries no extension, so a turn into an
extended point gives a diagonal segment. A model of that reader, run on R11's
``6_final.odb`` and ``5_2_route.odb`` outside the flow, found no such
segment, and the changed nets' wires are destroyed before routing.

Trial t1 then did not converge::

    [INFO DRT-0199]   Number of violations = 2109.
    [INFO DRT-0199]   Number of violations = 834.
    ...
    [INFO DRT-0199]   Number of violations = 589.

after nine iterations. Two causes were found in its report and in two runs on
the untouched release 1.1 database, each routing one net:

- 186 Metal1 spacing markers between the supply rails and clock trunks with
  the tree's non-default rule, on R11's own wires. With the rules kept the
  router reported 186, with them taken off 0. The router routed those trunks
  clean in R11, and sign-off's routing and DRC checks pass them, so the
  markers come from reading the wires back. The ECO takes the rules off the
  nets that it does not route and sets them back afterwards.
- 550 shorts, 517 of them on Metal2, most between new and standing nets. The
  new cells sit where fill was, under standing Metal2 wires, so their pins
  had no free track above them.

Trial t2 legalized the new cells a site clear of their neighbours, with the
rules off: 628 violations after the first iteration and 473 after eight.
Trial t3 also routed again the 406 nets whose Metal1 or Metal2 wires lie over
a new cell, from their own guides::

    [INFO DRT-0199]   Number of violations = 1961.
    [INFO DRT-0199]   Number of violations = 200.
    [INFO DRT-0199]   Number of violations = 133.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off on t3 (run s1)
-----------------------

The full ECO configuration ran on t3's GDS. It failed four checks, each
with a cause in the ECO:

- ``equiv``: 7 of 4,225 registers' next states differ, ``DDWEIGHT`` bits 9
  to 15. ``gatesim`` failed the four runs that read them. The patch had
  taken the new write-data bits 9 to 15 as the east port's write-data
  register, which loads the same value but behind the forwarding clock gate.
  A merged register must now share its clock source.
- ``routing``, ``parasitics`` and ``lvs``: 2 nets open (``_187_``,
  ``net4717``). The antenna repair had moved a start cell to make room for a
  diode and so taken the wires off its nets, whose guides were cleared. The
  repair now runs with every cell locked, and any net left without wires is
  guided again by the global router and routed again.
- ``frozen``: the 102 removed cells, which the configuration now lists
  with their reason, and an exception for fill that matched nothing.

The other checks passed, among them ``slack`` (30 of 30), ``electrical``
(19 of 19), ``clocks``, ``antenna``, ``ir``, ``crossings`` and ``structure``.

Trial t4 and R12
----------------

Trial t4 made merged registers share their clock source, which gave 103
new registers, and handled what the routing opens. Its detailed routing
(``flow/eco_detail.tcl``, log ``6_0_detail.log``)::

    eco_route: 807 nets with changed pins, 387 more over the new cells, 0 without guides kept
    eco_route: 1194 nets to route, guides cleared on 57720 others
    eco_route: non-default rules taken off 159 nets that are not routed again
    [INFO DRT-0199]   Number of violations = 2130.
    [INFO DRT-0199]   Number of violations = 190.
    [INFO DRT-0199]   Number of violations = 134.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 10 net violations.
    eco_route: 19 diodes, 959 nets beside them guided for routing
    ...
    [INFO ANT-0002] Found 1 net violations.
    eco_route: 1 diodes, 73 nets beside them guided for routing
    ...
    [INFO ANT-0002] Found 0 net violations.
    eco_route: 1839 nets routed again

The router was given 1,839 nets over the three passes. Sign-off counts the
nets whose wires changed, 1,400 of 58,914. The repair of the touched nets
(``6_0_route.log``) added 33 buffers on 17 nets over the fanout limit and
17 hold buffers, and resized no start cell::

    [INFO RSZ-0035] Found 17 fanout violations.
    [INFO RSZ-0038] Inserted 33 buffers in 17 nets.
    [INFO RSZ-0046] Found 20 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 17 hold buffers.

Sign-off run s2 (``signoff run signoff/crimper_sfc_eco.toml --release`` on
t4's GDS) gave SIGNOFF PASS, 32 passed (N/A rebuilt, levels). Among its
items: ``equiv`` 4,232 of 4,232 registers proved equal to the patched
synthesis, ``rtl`` 7 of 7 with 405 of 14,461 compare points on random runs,
``gatesim`` 24 of 24, ``frozen`` 5 of 5 with ``cells_added`` 529,
``cells_removed`` 102, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 1,400, and ``faults`` 4 of 4. Beside it,
``flow/eco_patch.py`` run with the final database as its start found no
register that differs from the patched synthesis.

Flip-flops: the patched synthesis holds 4,294, of which 62 drive nothing
live, and t4's final database holds 4,232 (4,121 ``sg13g2_sdfrbpq_1``,
97 ``sg13g2_sdfrbpq_2`` and the 14 plain flops of the feedthrough stages),
103 more than release 1.1's 4,129. The chains hold 4,218 scan flops, 103
more than release 1.1's 4,115.

.. list-table:: Release 1.1 (R11) against release 1.2 (t4, sign-off s2)
   :header-rows: 1

   * - Figure
     - R11
     - t4
   * - Setup, worst slack
     - +0.819 ns
     - +0.814 ns
   * - Hold, worst slack (fast)
     - +0.068 ns
     - +0.066 ns
   * - Electrical
     - 0 pins over, 293.4 fF of 300
     - 0 pins over, 293.4 fF of 300
   * - Clock-pin slew, typical
     - 61.7 ps
     - 83.0 ps, on a new write-data register
   * - IR drop
     - 0.036% (0.43 mV)
     - 0.036% (0.429 mV)
   * - Power, workload
     - 24.17 mW
     - 24.48 mW
   * - DRC, main rules
     - no marker
     - no marker
   * - LVS
     - 11 of 11
     - 11 of 11
   * - Synthesized cells, as sign-off counts them
     - 49,537
     - 49,761

The skew and insertion delay over every sink come from
``scripts/clock_tree.py`` on the views, which ``make signoff`` runs; they
are given under R12 below.

Review findings
---------------

The covering runs of ``doc/design_review.rst``, DR-E1 to DR-E5:

.. list-table::
   :header-rows: 1

   * - Finding
     - Run
     - Result
   * - DR-E1
     - flip-flop count of t4 (above); ``make scan-test`` on release 1.2's
       database in R12
     - 103 new flops, every one a scan flop in a chain, the ``DDWEIGHT``
       and write-data flops in the ``axil_clk`` chain; scan test under R12
   * - DR-E2
     - bench ``test=dd_threshold_write`` (s2 ``bench`` and ``gatesim``)
     - passed; in the raced write the RTL took the old value, and the rest
       was checked against that model run
   * - DR-E3
     - bench ``test=axil`` (s2 ``bench`` and ``gatesim``)
     - passed: ID 0x5CF0_0200, 0x024 reads back 0x0000_FFFF, the probe at
       0x028 reads 0
   * - DR-E4
     - s2 ``faults``
     - 4 of 4 caught: compare inverted (workload and 8 other runs), bit 12
       stuck (``dd_threshold``), threshold not carried
       (``dd_threshold_write``), latency bound
   * - DR-E5
     - bench ``test=dd_threshold`` and ``test=dd_threshold_max``
     - passed; 0xFFFF slices only the saturated cells, 0x1800 skips about
       44% of the faded channel's cells
   * - Skew risk
     - s2 ``clocks``; ``scripts/clock_tree.py`` on R12's views
     - ``clocks`` 16 of 16; the skew over every sink under R12

The ECO goes beyond the request's text in two places, both physical. Bits 9
to 15 of the AXI write-data register, which release 1.1's synthesis removed
as unread, come back as 7 ``axil_clk`` flops, because ``DDWEIGHT`` reads
them. Three clock leaves are added, each a twin of a full leaf's driver on
the same parent net, so that their registers keep the depth of their
neighbours rather than taking an added level. ``doc/design_review.rst``
lists both.

Layout
------

.. image:: images/r12_final.png

.. image:: images/r12_closeup.png

The second picture is the window 1930 to 2130 µm by 700 to 1100 µm, where
most added cells (orange) sit, between the register bank and the AXI chain.

R12: the clean make signoff
---------------------------

R12 is one ``make signoff`` of commit ``aad6803`` from a clean checkout with
an empty ``build/``, started at 06:54 on 15 cores, the flow on 8 threads.

- The flow rebuilt release 1.1 with R11's ``6_final.odb`` checksum
  (``a047c915…``) in 42 minutes. Release 1.1's sign-off ran beside the ECO on
  7 threads and gave SIGNOFF PASS, 31 passed.
- The ECO's steps ran from the patched copy's synthesis to the GDS in
  about 20 minutes. Its ``6_1_fill.odb`` has the same checksum as trial
  t4's (``8d9dee35…``).
- ``signoff run signoff/crimper_sfc_eco.toml --release`` gave SIGNOFF PASS,
  32 passed (N/A rebuilt, levels), with the figures of run s2: setup
  +0.814 ns, hold +0.066 ns, ``equiv`` 4,232 of 4,232 registers, ``rtl`` 7
  of 7, ``gatesim`` 24 of 24, ``frozen`` 5 of 5 (``cells_added`` 529,
  ``cells_moved`` 0, ``nets_rerouted`` 1,400), ``record`` 19 of 19.
- Release 1.2's views were written once, between 08:17 and 08:20, and every
  project script passed on them:

.. list-table::
   :header-rows: 1

   * - Script
     - Result on release 1.2's views
   * - ``clock_tree.py``
     - core_clk insertion 0.928 to 2.367 ns, skew 0.563 ns; axil_clk 1.497
       to 2.316 ns, skew 0.302 ns (slow, every register and SRAM pin)
   * - ``check_liberty.py``
     - 656 arcs within 3% of the period at each corner, worst 2.00% (slow)
   * - ``abutment.py``
     - every crossing met, worst setup +5.743 ns, worst hold +0.295 ns
   * - ``check_twins.py``, ``check_outline.py``, ``check_topmetal2.py``
     - 128 pairs; 2.0000:1 at 56.2% (59,018 cells); no shape
   * - ``pin_order.py``
     - the LEF matches ``doc/pin_order.rst`` of release 1.1
   * - ``check_row.py``, ``seam_drc.py``, ``check_sram_cells.py``
     - 384 twins met; no marker within 30 µm of the 3 seams; both SRAMs
       match the kit
   * - ``run_scan.py``
     - 8 chains, 4,218 scan flops, every captured bit unloaded in order
   * - ``run_fourstate.py``
     - no control output unknown after reset
   * - bad inputs
     - every check failed on its bad input, as it must

The core_clk skew stays at R11's 0.563 ns: its extremes are R11's own
registers (``u_pilot_unit/corr_re[13]`` at 1.804 ns and
``u_channel_bank0.rdata[1]`` at 2.367 ns), and no new register lies
outside them.

``make signoff`` ended at 08:50 with exit 0 (1 h 56 min) and printed::

    signoff: crimper_sfc verdict PASS
    signoff: crimper_sfc_eco verdict PASS
    signoff: signed off

Not run or left open
--------------------

- The kit's extra DRC rules on release 1.2's GDS. On release 1.1 they took
  4 h 59 min in a run of their own. The same run on release 1.2 has not been
  started.
- No ECO round was tried that keeps the standing nets over the new cells,
  with new cells placed only where Metal2 is free.
