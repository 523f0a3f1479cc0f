R13: release 1.2's Liberty views without the driver's delay
===========================================================

The Liberty views of releases 1.0 to 1.2 were written with the functional
SDC's ``set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]`` in
force. ``write_timing_model`` then counts that driver's delay into every
arc of its port, and a chip's timer adds its own driver at the same port,
so the delay was counted twice. ``views/write_views.tcl`` now measures the
slew that the driver gives at each input, per edge and corner (session
``drive``), and writes the model from the SDC without the driver and with
those slews. ``scripts/check_liberty.py`` now times each view behind the
SDC's drivers, as a chip would time it, so that a driver's delay counted
into a view shows as a difference. Release 1.2's database and layout are
unchanged; only its views and the project's checks on them differ.

The probes ran on R12's release 1.2 database (``6_final.odb``,
``8d9dee35…``) with sign-off's parasitics of R12, and R13 then rebuilt
everything from a clean checkout.

Probe p0: the driver in the model
---------------------------------

Two models written at the fast corner from the same session, with and
without the ``set_driving_cell`` line (``write_timing_model``, nominal
delays):

.. list-table::
   :header-rows: 1

   * - Arcs
     - Count
     - With the driver, less without it
   * - clock tree (insertion)
     - 8
     - +6.9 to +12.5 ps
   * - clock to output
     - 680 table rows
     - 0 to +12.6 ps
   * - setup
     - 316
     - −4.9 ps to +0.104 ns
   * - hold
     - 316
     - −0.104 ns to +4.9 ps

The largest is on ``s_axil_wvalid``, whose net from the pin to its input
buffer holds 0.31 pF at the fast corner. The driver's own delay into it is
0.212 ns there (``report_checks -from [get_ports s_axil_wvalid]``).

Probe p1: the checks on the old and the new views
-------------------------------------------------

``scripts/check_liberty.py`` with the drivers in the model's session, on
R12's views as R12 wrote them and on views written from the same database
with the new ``views/write_views.tcl`` (commit ``6dddace``). The figure is
the largest setup or hold deviation from the layout, as a share of the
clock period; the bar is 3%.

.. list-table::
   :header-rows: 1

   * - Corner
     - R12's views
     - New views
   * - slow
     - 2.81% (``w_scan_in[0]`` setup, +0.321 ns); ``m_cell_tready`` hold −0.297 ns
     - 1.08% (``m_cell_tready`` hold, −0.124 ns)
   * - typical
     - 1.60% (``w_scan_in[0]`` setup, +0.183 ns)
     - 0.63% (``m_cell_tready`` hold, −0.072 ns)
   * - fast
     - 0.92% (``w_scan_in[0]`` setup, +0.105 ns)
     - 0.39% (``m_cell_tready`` hold, −0.045 ns)

R12's views passed the old check (worst 2.00%, a clock-to-output arc),
because that check timed the view without a driver: the double count then
stood in for the missing driver. The old views stay under the 3% bar in the
new check too, so the new check does not fail on them; the fault planted by
``make check-faults`` (an AXI4-Lite setup arc moved by 5% of its period)
remains the check's bad input. The clock-to-output deviations are unchanged
(−0.227 ns at slow on ``m_cell_tdata[22]``): they are the 5% derate that a
reader adds to those arcs.

The four-instance timing (``scripts/abutment.py``) on the new views moved
from a worst setup slack of +5.743 to +5.933 ns and a worst hold slack of
+0.295 to +0.290 ns (``link0_e_scan_out[3]``).

Probe p2: the input slew alone
------------------------------

A slow-corner view written with every input at an ideal slew, against the
new view with the driver's slew: setup arcs move by up to 0.122 ns
(``w_scan_in[0]``) and hold arcs by up to 0.106 ns. The driver's slew at
``s_axil_wvalid`` is 0.61 ns rising at the slow corner. ``doc/integration.rst``
gives these figures to the chip.

R13: one clean make signoff
---------------------------

R13 was one ``make signoff`` from a clean checkout of commit ``6dddace``
with an empty ``build/``, from 09:47 to 12:19 (2 h 32 min) on 15 cores,
with ``RELEASE_SIGNOFF_CORES=4`` because the extra DRC rules of release 1.2
ran beside it on 4 cores. It ended with exit 0 and "signoff: signed off".

- Release 1.1: the flow rebuilt ``6_final.odb`` with R11's checksum
  (``a047c915…``), and ``signoff/crimper_sfc.toml --release`` gave SIGNOFF
  PASS, 31 passed.
- Release 1.2: the ECO rebuilt ``6_final.odb`` with R12's checksum
  (``8d9dee35…``), and ``signoff/crimper_sfc_eco.toml --release`` gave
  SIGNOFF PASS, 32 passed. Every figure of both reports equals R12's except
  the RTL simulation time. The GDS holds the same records as R12's apart
  from the dates (``scripts/gds_same.py``: 9,709,387 records).
- Each view was written once: three ``drive`` and three ``liberty``
  sessions. The three Liberty views are byte for byte those of probe p1.
- Every project script passed on release 1.2's views:

.. list-table::
   :header-rows: 1

   * - Script
     - R13
     - R12
   * - Liberty bound (``check_liberty.py``)
     - 656 arcs within 3% at each corner; worst 1.99% slow, 1.23% typical,
       0.80% fast (``m_cell_tdata[22]`` clock to output); largest setup or
       hold deviation 1.08%, 0.63%, 0.39% (``m_cell_tready`` hold)
     - worst 2.00%, 1.24%, 0.81%, with the model timed without a driver
   * - Four instances (``abutment.py``)
     - worst setup +5.933 ns (``link0_e_bist_en``), hold +0.290 ns
       (``link0_e_scan_out[3]``)
     - +5.743 and +0.295 ns
   * - Clock tree
     - core_clk skew 0.563 ns, insertion 0.928 to 2.367 ns; axil_clk skew
       0.302 ns, insertion 1.497 to 2.316 ns
     - the same
   * - Twins, outline, TopMetal2, pin order
     - 128 pairs; PASS; no shape; ``doc/pin_order.rst`` matches
     - the same
   * - Row, seams, SRAM cells
     - PASS; no marker at the seams; both SRAMs match the kit
     - the same
   * - Scan shift and capture, four-state
     - SCAN PASS, 8 chains of 574 (six), 573 and 201 scan flops per
       instance; FOURSTATE PASS
     - the same
   * - Bad inputs (``check-faults``, ``handoff-bad-inputs``)
     - every check failed on its bad input; the Liberty check rejected the
       moved arc of ``s_axil_araddr[11]`` only
     - the same

The Liberty and four-instance checks now write their tables under
``build/eco/checks`` for release 1.2, where R12 wrote them under
``build/checks``.

The layout is R12's, with the same database checksum, so the picture of
``runs/r12_eco.rst`` (``runs/images/r12_final.png``) stands for it.

The kit's extra DRC rules
-------------------------

``signoff run signoff/crimper_sfc_eco.toml --only drc -j 4 --out
build/signoff/eco_drc_extra`` started at 09:22 on R12's GDS, from a checkout
of ``aad6803``, whose DRC inputs equal ``6dddace``'s. That GDS holds the same
records as R13's apart from the dates. Each group's report was read for
markers:

.. list-table::
   :header-rows: 1

   * - Group
     - Ended
     - Markers
   * - extra2, extra1, extra5, extra3
     - 09:56, 10:00, 10:11, 10:14
     - none
   * - wells, front, back
     - 10:21, 10:24, 10:33
     - none
   * - extra0
     - 12:54 (11,877 s; "Number of DRC errors for maximum rule set: 0")
     - none
   * - extra4 (latch-up)
     - 15:23 (20,877 s; "Number of DRC errors for maximum rule set: 0")
     - none

The run ended at 15:23 with ``drc`` PASS, 3 of 3 items: no database shape
missing from the GDS, no cell differing, and 862 KLayout rules run, with
``drc_violations`` 0, after 21,681 s (6 h 1 min). Its notes: the two SRAMs
are the kit's black boxes, and density was not checked. The verdict line is
SIGNOFF PARTIAL, as for any ``--only`` run. On release 1.1, extra4 took
4 h 48 min on its own; here it shared the machine with R13 for its first
three hours.
