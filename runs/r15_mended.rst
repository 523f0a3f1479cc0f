R15: release 2.0 from the mended sources
========================================

Release 2.0 was laid out again after five faults were mended, three in the
RTL at the ports and two in the constraints. Each mend came with a check
that fails on the sources before it. This record gives the bench and the
checks on the sources, then the layout runs, which needed three more fixes
of the clock tree stage and one of the scan chain order.

The faults
----------

1. The carrier port took a beat at the pass start while a held start beat
   still waited for its history clear. ``s_carrier_tready`` opened for one
   cycle on ``interp_done`` whatever the head of the input queue held, and
   ``start_block`` was dropped when a held start beat was taken in in the
   cycle in which the next one was accepted. Case B of the fault gave cells
   that differ from the model from l = 7 on.
2. ``PHASE`` showed the next symbol's Φ and θcp from its interpolation
   start, while ``STATUS[24:16]`` changed at the pass start.
3. A write of 1 to ``EVENTS[1]`` whose last handshake was in the cycle of
   the beat that sets the event cleared it, since the long-symbol event was
   raised one cycle earlier after its beat than the short one.
4. Scan enable and test mode were constant in both sign-off modes, and the
   row check excused their links (``HELD_IN_FUNC``).
5. The paths between ``core_clk`` and ``axil_clk`` were signed off with
   both clock pins at one arrival.

The mends
---------

- ``rtl/carrier_in.sv``: the port stays shut at the pass start while the
  queue's head is a start beat that needs a clear (``pass_open``), and the
  block survives a start beat accepted in the cycle in which the held one
  is taken in. With both, a second start beat enters the queue only in the
  cycle in which the first is taken in, so the first is decoded with its own
  configuration. The short and long events are found at the port when
  their beat is accepted and raised three cycles later, the same delay as a
  write's clear after its data handshake.
- ``rtl/crimper_sfc.sv``: ``pass_phi`` and ``pass_theta_cp`` load beside
  ``pass_index`` at ``interp_done`` and feed ``PHASE``.
- ``constraints/shift.sdc`` leaves the scan enable and test mode registers
  free, and the flow and the views leave them free in ``func``. Both SDCs
  put 0.3 ns between the two clock pins (``set_clock_uncertainty -from/-to``,
  0.64 ns setup and 0.35 ns hold), the flow repairs for it, the hand-off
  SDCs carry it, and ``scripts/clock_crossing_margin.py`` checks it on the
  routed layout (``runs/r14_release2.rst`` gives the figures on the trial
  build of ``4b32d4e``).

The bench before and after
--------------------------

The new bench checks are the carrier monitor (``tb/carrier_monitor.sv``, in
every run), a ``PHASE`` read against ``STATUS`` and the model after every
pass, the cases ``short_clear``, ``double_clear`` and ``chained_clear`` from
``model/gen_cases.py``, and the EVENTS race ``event_clear``. They were run
with ``signoff run signoff/ci.toml --only lock,design,bench`` on four
states of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - RTL
     - bench
     - First failure
   * - before the mends (``4b32d4e``)
     - 0 of 12 runs
     - every run on the ``PHASE`` read, e.g. ``workload: PHASE reads
       005e005e with STATUS l = 2 after pass 0, expected 00000000``
   * - ``PHASE`` mended (``fb2b89a``)
     - 12 of 16 items
     - ``short_clear``, ``double_clear``, ``chained_clear`` on the carrier
       monitor, and ``event_clear``
   * - port mended too (``9a82906``)
     - 15 of 16 items
     - ``EVENTS[1] cleared by a write whose last handshake was in cycle
       258686, while the beat that sets it was accepted in cycle 258686``
   * - every mend (``59f4edb``, with the checker below)
     - 16 of 16 items
     - none

With the port mended, the cell checker failed ``short_clear`` and
``double_clear`` because it required a visible pass start for every pass,
which the interface does not give when the held start beat starts a clear.
The carrier monitor now flags such a pass and the checker leaves it
untimed (``d675177``). The lines of the four failing runs::

    BENCH FAIL carrier monitor (cycle 120763): start beat of l = 3 accepted in cycle 120024 needs a history clear: s_carrier_tready rose in cycle 120763, after 738 cycles low, before the clear can have ended
    BENCH FAIL carrier monitor (cycle 126962): start beat of l = 5 accepted in cycle 114446 needs a history clear: s_carrier_tready rose in cycle 126954, less than 1024 cycles after the pass start of the held symbol (cycle 126953 or later)
    BENCH FAIL carrier monitor (cycle 82401): s_carrier_tready low for 1024 cycles from cycle 81378 after carrier 1 of l = 4, which neither ends a symbol nor starts a clear
    BENCH FAIL symbols,event_clear (cycle 258715): EVENTS[1] cleared by a write whose last handshake was in cycle 258686, while the beat that sets it was accepted in cycle 258686

On the mended RTL the bench passed 16 of 16 items in 28 s, coverage read
99.73% of lines and 98.96% of branches, and the mutant draw gave 29 of 30
and 17 of 20 (``runs/mutants.rst``).

Layout runs
-----------

Every run below used seven threads (``FLOW_CORES=7``). R14g is the clean
flow of ``4b32d4e``, the sources before the mends, built at the same time
as the mends were written so that the constraints and checks could be
tried on a routed layout.

.. list-table::
   :header-rows: 1
   :widths: 10 16 24 50

   * - Run
     - Commit
     - Stage reached
     - Result
   * - R14g
     - ``4b32d4e``
     - GDS, clean build
     - ``signoff --only clocks,slack,electrical``: clocks passed (the
       repeater of ``6827d59`` held every clock pin under 150 ps), setup
       +0.582 ns, hold +0.021 ns, electrical failed on one spare flop's
       output (308.6 fF against 300 fF)
   * - R15a
     - ``2bed9da``
     - clock tree, clean build, stopped
     - the balancing diverged: latest core_clk sink 2.433 ns in round 0,
       3.036 ns after round 9, against the 2.7 ns insertion bound
   * - R15b
     - ``4dcafc7``
     - clock tree, clean build
     - ``FLW-0981 post_cts: no skew buffer found``, then continued with the
       name fix as trial d5
   * - d5
     - ``4dcafc7`` with ``95b5223``
     - GDS, on R15b's placement
     - clocks, slack (+0.775, +0.072 ns), electrical and antenna passed;
       ``clock_tree.py`` failed on core_clk skew, 0.712 ns
   * - R15c
     - ``a8bdf98``
     - GDS, clean build
     - clocks, slack (+0.753, +0.066 ns), electrical and antenna passed;
       ``clock_tree.py`` failed on core_clk skew, 0.673 ns
   * - R15d
     - ``3e77e38``
     - GDS, on R15c's synthesis, floorplan and placement
     - see below

R15a. The clock tree stage delays early leaves in rounds and takes a step
back when its loads pass the latest sink. A leaf net that also drove tree
buffers or inverters got its buffer in front of every load, so the subtree
below it was delayed too, and the take-back check reads only the buffer's
own loads::

    post_cts: core_clk round 0, latest sink 2.433 ns, 547 early leaves delayed, 0 steps taken back
    post_cts: core_clk round 2, latest sink 2.516 ns, 514 early leaves delayed, 0 steps taken back
    post_cts: core_clk round 9, latest sink 2.992 ns, 582 early leaves delayed, 0 steps taken back
    post_cts: core_clk sequential sinks 2.675 to 3.036 ns

On R15a's clock tree database the latest flops hung below a chain of four
to eight skew buffers above their own leaf buffer. ``ecc8a17`` moves only
the register and SRAM clock pins behind the buffer (``insert_buffer
-load_pins``), and the take-back reads the sinks' arrivals from the timer's
own pins. R15b stopped on the new buffer's name, which ``-load_pins`` puts
in the loads' hierarchy (``u_carrier_in/core_clk_skew_buffer10036``),
fixed in ``95b5223``. On the same placement the stage then converged in
five rounds, core_clk 2.123 to 2.433 ns.

R14g's electrical miss was a scan link: the chain reorder grouped flops by
clock net, and the spares on one sibling's net, in clusters far apart,
went in as one group, so ``spare_06_10``'s Q ran 1,248 um to the next flop.
``a8bdf98`` orders each spare flop alone; d5, which lacks it, happened to
pass electrical, and R15c passed with it.

d5 and R15c. Both failed the project's clock tree check on the SRAMs' BIST
clock pins::

    clock_tree: FAIL core_clk: skew 0.673 ns over 0.6 ns, u_channel_bank0.u_macro/A_BIST_CLK to u_symbol_bank1.rdata\[24\]$_DFF_P_/CLK

An SRAM's ``A_CLK`` and ``A_BIST_CLK`` share one net, and the balancing
named SRAM pins as ``*/u_macro/A_CLK``, which matches no flat instance
name. The timer lists ``A_CLK`` among the register clock pins and not
``A_BIST_CLK``, so after ``ecc8a17`` the skew buffer took ``A_CLK`` alone
and left ``A_BIST_CLK`` 0.5 ns early. ``3a92354`` and ``3e77e38`` name both
pins by their flat names in the clock tree and route stages; on R15d's
clock tree database each SRAM's two pins then arrive within 1 ps of each
other (2.485 to 2.649 ns on the placement estimate).

R15d
----

R15d is ``make signoff FLOW_CORES=7 SIGNOFF_CORES=14`` in a clean checkout
of ``ccf2a37``. Its build began with R15c's synthesis, floorplan and
placement, copied with their stage keys, which equal R15d's since no input
of those stages changed after ``a8bdf98``; the clock tree, route and final
stages ran anew (16:58 to 17:38). Its figures were first written to
``runs/signoff.csv`` by ``signoff run --only
bench,placement,constrained,exceptions,sdc,slack,power,size,routing,goals
--record``, committed as ``ccf2a37``, and the release run then compared
with them.

The clock tree stage converged in five rounds, and each SRAM's ``A_CLK``
and ``A_BIST_CLK`` arrived together::

    post_cts: core_clk round 4, latest sink 2.433 ns, 3 early leaves delayed, 0 steps taken back
    post_cts: core_clk sequential sinks 2.123 to 2.433 ns
    skew_global_route: core_clk sequential sinks 2.297 to 2.594 ns (0.297 ns) after balancing

``signoff run signoff/crimper_sfc.toml --release -j 14`` ended at 18:04::

    SIGNOFF PASS crimper_sfc: 31 passed; not applicable: frozen, rebuilt, levels

.. list-table:: R15d against R15c
   :header-rows: 1

   * - Figure
     - R15c
     - R15d
   * - Setup, slow (func)
     - +0.753 ns
     - +0.759 ns
   * - Hold, fast
     - +0.066 ns
     - +0.069 ns
   * - core_clk skew over every sink, slow (``clock_tree.py``)
     - 0.673 ns, from an SRAM's ``A_BIST_CLK``
     - 0.456 ns
   * - core_clk latest sink, slow
     - 2.666 ns
     - 2.671 ns (bound 2.7)
   * - axil_clk skew, slow
     - 0.317 ns
     - 0.313 ns
   * - Worst capacitance, slow
     - passed
     - ``spare_06_10_sdfrbpx1_0/Q`` 298 fF (limit 300)

Other figures of the release run: IR drop 0.090% (1.085 mV on VSS),
clock-pin slew at most 76.7 ps, gatesim 24 of 24, antenna none, DRC main
rules (590) and LVS clean, equivalence and the register comparison passed,
mutants 29 of 30 and 17 of 20, coverage 99.73% and 98.96%, power 28.98 mW
on the workload (clock 14.70 mW), 49,476 synthesized and 61,158 placed
cells, 57.1% utilization.

The project steps on R15d's views:

- ``check_liberty``: 661 arcs within 3%, worst 2.09% at slow
  (``m_cell_tdata[22]``), ``max_capacitance`` on all 172 outputs.
- ``abutment``: row contract held at every corner (largest input
  ``axil_clk`` 11.9 fF at fast, worst output load ``m_axil_wdata[30]``
  6.8 fF at slow); every crossing of four instances met, 384 links, setup
  +6.375 ns (``e_scan_en``) and hold +0.331 ns (``e_scan_out[1]``); the
  scan controls at setup +6.375 ns and hold +0.594 ns.
- ``clock_crossing_margin``: every path between the clocks met with 0.3 ns
  between the pins, worst setup +1.001 ns (slow, core to axil) and hold
  +0.109 ns (fast, ``u_csr/constellation[1]`` to
  ``u_carrier_in/in_settings[4]``)::

      clock_crossing: fast hold  axil_clk to core_clk: 38 endpoints, worst slack 0.109 ns with the margin, u_csr/constellation[1]$_SDFFE_PN0P_/Q to u_carrier_in/in_settings[4]$_DFF_P_/D

- ``clock_tree``: core_clk 0.456 ns and axil_clk 0.313 ns, insertion within
  2.7 ns.
- Twins (128 pairs), outline (57.1%), TopMetal2, pin order and pin shapes,
  the row of four (384 twins, no offending shape), seam DRC, SRAM cells,
  revision ties: each passed.
- ``check_spares``: 80 clusters, farthest logic cell 143.9 um, 2.24% of the
  logic area. Chains of 589, six of 590 and 204 scan flops.
- ``SCAN PASS`` and ``FOURSTATE PASS``.
- ``make check-faults``: every check failed on its bad input, among them
  the two planted faults of the crossing check::

      check-faults: clock_crossing_margin failed on its bad input, as it must
      check-faults: clock_crossing_margin failed on an SDC without the margin, as it must

- ``make handoff-bad-inputs``: ``bad_inputs: 5 of 5 checks failed on their
  bad input``.

The make ended at 18:33 with ``signoff: verdict PASS`` and ``signoff:
signed off``.

Not run on R15d: the kit's extra DRC rules over the whole GDS (about
6 hours on their own, in ``signoff/pending``). The seam DRC ran the main
and extra rules on the seam strips of the row of four only. The scan
enable and test mode endpoints were timed within ``shift`` and not
reported apart from its other endpoints; their own figures are those of
the trial build of ``4b32d4e`` in ``r14_release2.rst``.
