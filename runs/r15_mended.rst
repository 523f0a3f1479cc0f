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
