Mutant survivors
================

The mutants check of sign-off draws 30 mutants over all modules and 20 from
control logic, and runs every bench run against each. A mutant is caught
when a run fails or hangs, and the bars are 26 of 30 and 14 of 20.

Release 2.0
-----------

The release 2.0 sources are release 1.1's RTL with the ``DDWEIGHT``
threshold of release 1.2 and the revision ties folded in, and a bench of
twelve runs in ``design.json``. Every run below used ``signoff run
signoff/crimper_sfc.toml`` with ``-j 3`` and its own output folder
(``--out build/sources/NAME``). The default draw keeps the bars, and the draws
with ``--seed 2`` and ``--seed 3`` left survivors that needed better tests.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Run
     - Options
     - Result
   * - ``function``
     - ``--only lock,design,bench,coverage,faults``
     - bench 16 of 16 items, lines 99.73 %, branches 98.955 %, faults 4 of 4
   * - ``mutants_default``
     - ``--only mutants``
     - 29 of 30 and 18 of 20, survivors 25, 103 and 107
   * - ``mutants_seed2``
     - ``--only mutants --seed 2``
     - 29 of 30 and 19 of 20, survivors 12 and 106
   * - ``mutants_seed3``
     - ``--only mutants --seed 3``
     - FAIL, 25 of 30 and 17 of 20, eight survivors
   * - ``mutants_seed2_after``
     - ``--only mutants --seed 2``, with the new checks
     - 30 of 30 and 19 of 20, survivor 106
   * - ``mutants_seed3_after``
     - ``--only mutants --seed 3``, with the new checks
     - 27 of 30 and 17 of 20, survivors 6, 7, 25, 91, 94 and 100
   * - ``function_final``
     - ``--only lock,design,bench,coverage,faults``, with the new checks
     - bench 16 of 16 items, lines 99.73 %, branches 98.955 %, faults 4 of 4
   * - ``mutants_default_final``
     - ``--only mutants``, with the new checks
     - 29 of 30 and 18 of 20, survivors 25, 103 and 107

The default draw gave the survivors of release 1.1 (see the section on
release 1.1 below), and its proof of number 109 finished this time::

    PASS  mutants      2 of 2 items passed, 384 s
        note: all: set aside by rule, without proof, and redrawn: 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        note: survivor 25 (all): rtl/slicer.sv:110: bit 0 of a constant inverted in '{4'd0, magnitude_i} >= {grid_step, 3'd0}', ...
        note: survivor 103 (control): rtl/pilot_unit.sv:430: u_carrier_in.u_pilot_map.rst_n stuck at 1 in '!rst_n', ...
        note: survivor 107 (control): rtl/pilot_unit.sv:346: the value after 'end else if (clearing) begin' stuck at 1, ...

The mended port RTL (the carrier port held shut behind a start beat that
waits for a history clear, ``PHASE`` loaded at the pass start, the events
raised a fixed three cycles after their beat) was drawn again with the bench
that checks those faults, in two runs of ``signoff run signoff/ci.toml
--only lock,design,bench,coverage,mutants`` (``-j 8`` and ``-j 4``, one
before and one after the check on a data symbol's end below). Both gave the
same result: 29 of 30 and 17 of 20, lines 99.73 % and branches 98.96 %, with
survivors 26, 103, 107 and 109::

    PASS  mutants      2 of 2 items passed, 183 s
        note: survivor 109 (control): rtl/carrier_in.sv:602: u_carrier_in.u_pilot_map.at_end stuck at 0 as the condition of 'if (at_end) begin', in the logic of u_carrier_in.proc_open

Survivor 26 is survivor 25 of the earlier draws under a new number.
Number 109 now survives where its proof finished before. It sticks
``at_end`` only where it clears ``proc_open``, and the same branch still
moves the state to ``FINISH``, which clears ``proc_open`` in its first
cycle. The flag is therefore one cycle late in a cycle where every reader
of it is masked by the state or by ``pop``. A copy of the mutant, built by
hand with a trace probe, gave identical carrier and cell handshakes and
cell data in all 12 runs. This is evidence from simulation, not a proof.
The check added for it in ``test=patterns,phase`` stops the source after
carrier Kmax of the first data symbol of each pattern case until that
symbol's first cell appears, within 5,000 cycles (measured 3,674 to 4,372).
It fails on the stronger mutant that keeps the whole ``if (at_end)`` branch
from running::

    BENCH FAIL patterns,phase (cycle 12970): pp2_extended: no cell of the pass within 5000 cycles of carrier Kmax (cycle 7970), with the source idle since then

Seed 3 missed the bar for all modules::

    FAIL  mutants      1 of 2 items passed, 500 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...

In ``function`` each planted fault was caught by the bench::

    latency_bound: caught by bench:run/test=workload: %Error: combiner.sv:563: Assertion failed in crimper_sfc_tb.dut.u_combiner: combiner: cell left 8 advancing cycles after its read address
    threshold_compare_inverted: caught by bench:run/test=workload: BENCH FAIL workload (cycle 90777): register 0x014 reads 00000000, expected 0000fffe under mask ffffffff
    threshold_bit_stuck: caught by bench:run/test=dd_threshold: BENCH FAIL dd_threshold (cycle 41881): DDPHASE reads 0000000a after pass 1 of dd_threshold, expected 0006
    threshold_not_copied: caught by bench:run/test=dd_threshold_write: BENCH FAIL dd_threshold_write (cycle 41881): DDPHASE reads 0000000a after pass 1 of dd_threshold_write, expected 000c

The ``axil`` run reads ``ID`` as 0x5CF0_0210 plus ``inst_id`` for straps 0, 1
and 3.


Survivors of seeds 2 and 3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every survivor lies in logic of release 1.1. Three got a check that kills
them, and each of those checks failed on its mutant before the draw was
repeated. The other six change nothing that the specification defines at
the ports, for the reasons given below.

.. list-table::
   :header-rows: 1
   :widths: 9 16 35 40

   * - Seed, number
     - Place
     - Mutation
     - Outcome
   * - 2, 12 (all)
     - ``rtl/sram_1024x64.sv:29``
     - the BIST clock of the pilot history is inverted
     - Caught by the new fault pass of ``test=bist``
   * - 2, 106 (control)
     - ``rtl/carrier_in.sv:370``
     - ``pilot_free`` is ``pilot_ready`` alone
     - Stands, because the pilot queue never fills
   * - 3, 2 (all)
     - ``rtl/slicer.sv:236``
     - bit 3 of the Q value is lost in the 8-times term of Q times its
       decision
     - Caught by the new case ``small_grid`` in ``test=patterns,phase``
   * - 3, 6 (all)
     - ``rtl/feedthrough_stage.sv:11``
     - ``e_scan_out[3]`` is stuck at 0 at the RTL's chain end
     - Stands, because the RTL has no chains
   * - 3, 7 (all)
     - ``rtl/clock_gate.sv:10``
     - the test enable of the pilot unit's pattern gate is stuck at 0
     - Stands, because the pattern register is written before every read
   * - 3, 14 (all)
     - ``rtl/cordic.sv:188``
     - the sign of ``x_shifted`` is lost in ``y - x_shifted``
     - Caught by ``pp4_normal_step`` with its step now at -130 degrees
   * - 3, 25 (all)
     - ``rtl/carrier_in.sv:370``
     - ``pilot_free`` is always 1
     - Stands, because the pilot queue never fills
   * - 3, 91 (control)
     - ``rtl/combiner.sv:146``
     - ``pass_sin`` loads in every cycle, not only at the pass start
     - Stands, because ``phase_sin`` never changes during a pass
   * - 3, 94 (control)
     - ``rtl/pilot_unit.sv:308``
     - a queue entry with a grid write and no slot write leaves the queue
       a cycle after the write instead of with it
     - Stands, because only the drain time at a symbol end changes
   * - 3, 100 (control)
     - ``rtl/phase_tracker.sv:190``
     - ``phase_cos`` loads in every cycle except the one in which the
       rotation is done
     - Stands, because ``phase_cos`` is final before its first use

Seed 2, number 12
^^^^^^^^^^^^^^^^^

With ``A_BIST_CLK`` inverted, the history macro takes each BIST access at the
falling edge half a cycle after it is issued, and the word that BIST
compares two cycles after the address is the one read by the next access.
In the elements that read and then write each word, the next access is a
write, which leaves the output alone, so the compare still sees its own
word. Only the last element (r0, up) reads back to back, and there every
compare sees the next word, which holds the same background. Word 0 of that
element is then never compared, and no stuck bit that the earlier elements
also see can tell the mutant apart.

``test=bist`` now has a fourth March run. Bit 50 of history word 0 is stuck
at 1 from about cycle 16,000 of the run, in the fifth element (r1 w0,
down), which reads it as 1. The run must end with ``w_bist_fail`` high and
``BIST_FAIL`` reading 0x10. The mutant stops it with::

    BENCH FAIL bist (cycle 206371): w_bist_fail is low with history word 0 stuck in the last element

Seed 3, number 2
^^^^^^^^^^^^^^^^

The mutant changes the product of a Q value and its decision by 64 when the
decision is 9 or more in magnitude (256-QAM) and bit 3 of the value is set.
It lowers the product for a positive value and raises it for a negative one,
so over a symbol the changes nearly cancel. At the grid steps of the other
256-QAM cases (tens of LSB) they move the error angle by far less than one
LSB. The new case ``small_grid`` (PP2 normal, 256-QAM, channel gains at 1/10
of the other cases, noise 0.5) gives a median grid step of 1 LSB and more
than 1,000 outer decisions on Q. A copy of the reference model with the
mutant's arithmetic, which was run outside the repository, changed
``theta_dd`` of three of its five passes and 411 cells. On the RTL the
mutant stops the ``phase`` part of ``test=patterns,phase``::

    BENCH FAIL cell checker (small_grid, cycle 650802): cell 12432 is user 0 last 0 W 0058 Q 002 I 001, expected user 0 last 0 W 0056 Q 002 I 001

Seed 3, number 14
^^^^^^^^^^^^^^^^^

``x`` is negative only while the CORDIC rotates to an angle in the left
half-plane, which it folds by starting from -9949. No case reached a phase
beyond 90 degrees (the largest Φ was 0x2AA6), so no rotation started there.
``pp4_normal_step`` now steps the phase by -130 degrees at l = 3, so that Φ
is 0xA38E to 0xA394 from that symbol on, and the model test
``test_step_case_rotates_in_the_left_half_plane`` holds it there. The mutant
stops the run at the first cell of l = 3::

    BENCH FAIL cell checker (pp4_normal_step, cycle 499648): cell 6498 is user 1 last 0 W 773c Q 23f I 571, expected user 1 last 0 W 2249 Q 053 I 107

Pilot queue (seed 2, number 106, and seed 3, number 25)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``pilot_free = ~pilot_valid | pilot_ready`` differs from either mutant
(``pilot_ready`` alone, or always 1) only while ``pilot_ready`` is low.
``pilot_ready`` is low during a history clear and during the BIST hold,
when ``carrier_in`` is not in ``RUN`` or is flushed and pops nothing, and
when the pilot queue holds four entries. The queue never holds four. A
carrier leaves the input queue at most once a cycle, its pilot reaches the
head of the queue four cycles later, and no entry needs more than three
cycles of the history port. The model test ``test_pilot_queue_never_fills``
applies that timing to every pattern, carrier mode, l modulo Dy and
frame-closing symbol at full input rate, and gives at most 2 of 4 entries. A
probe bound into ``pilot_unit`` and ``carrier_in`` of the bench, which was
built outside the repository, gave the same in all twelve runs. The
workload run printed::

    PROBE pop_differs 0
    PROBE most 2 full 0 idle_not_ready 1024

``most`` is the largest occupancy, ``full`` the cycles with four entries,
and ``pop_differs`` the cycles in which a carrier with a pilot waited in
``RUN`` with ``pilot_valid`` and ``pilot_ready`` both low. The other runs
differ only in ``idle_not_ready``, which counts the cycles of history
clears and BIST holds.

Seed 3, number 6
^^^^^^^^^^^^^^^^

In the RTL, ``u_scan_end_stage`` passes ``w_scan_in[6:0]`` to
``e_scan_out[6:0]`` one clock later. Scan insertion puts the chains in front
of it in the netlist, so in the RTL this stage stands for the chain end only.
The specification gives ``e_scan_out`` no meaning in functional mode, and in
scan mode its content depends on the inserted chains, which the RTL does not
have. The bench therefore does not read ``e_scan_out``, and it also runs on
the final netlist, where the chains lie between the two ports. The scan
shift simulation (``make scan-test``) checks that each chain ends in its
``u_scan_end`` flop and drives ``e_scan_out`` from it, through every chain of
two abutted instances.

Seed 3, number 7
^^^^^^^^^^^^^^^^

The test enable matters only while ``scan_en`` is high, which the bench
drives only in its scan shift with both resets held. The normal design then
loads ``pattern`` from ``symbol_start_info`` on every shift clock, and the
mutant keeps the old value. ``pattern`` is read only through
``pattern_now``, for the gain of a pilot taken in a cycle without
``symbol_start``. Pilots come only from combined symbols, the pilot of
carrier 0 is taken in the cycle of that symbol's ``symbol_start``, and
``symbol_start`` loads ``pattern``. So ``pattern`` is written again before
any read after the shift.

Seed 3, number 91
^^^^^^^^^^^^^^^^^

``phase_cos``, ``phase_sin`` and ``interp_info`` change only when a rotation
is done in ``phase_tracker``. The next rotation waits in ``WAIT`` for
``ready_to_start``, which needs ``pass_active`` and ``pass_done`` low, and the
pass starts with ``interp_done`` at the end of the interpolation that the
rotation began. So ``phase_sin`` holds through every cycle of a pass, and
loading it in each cycle gives the value that the pass start loads. After a
core reset the combiner emits nothing until the next pass start.

Seed 3, number 94
^^^^^^^^^^^^^^^^^

The mutant adds one idle cycle of the history port after each grid write
that has no continual-pilot slot write behind it. The order of the slot
read, grid write and slot write is unchanged, so the history and the
correlation sums are the same. The queue still drains faster than pilots
arrive, and the only change is that the pilot unit can report drained a
cycle later at a symbol end. The specification leaves the stall from a
symbol end to its pass start open ("the wait for the previous pass, plus the
interpolation"). A copy of the RTL with the mutation applied by hand was
built outside the repository with the probe described above. In all twelve
runs it kept at most 2 of 4 entries in the queue, and each line that the
bench printed with a cycle number was the same as without the mutation.

Seed 3, number 100
^^^^^^^^^^^^^^^^^^

The mutation sits in the logic of ``phase_cos`` alone. The register then
follows ``result_cos`` of the CORDIC, except in the cycle after the rotation
is done, when it keeps the value from before the last iteration. The last
iteration shifts by 15 bits and so changes ``x`` by at most one LSB, and the
register holds the final value one cycle later than in the design. The
interpolator multiplies by ``phase_cos`` only when ``pending_valid[1]`` is
set, several cycles after ``interp_start``, and the combiner takes
``phase_cos`` at the pass start. Later CORDIC work (the decision-directed
angle after a pass and the continual-pilot angle of the next symbol)
changes the register while neither unit reads it. Two case changes were
first tried on a mutant bench built outside the repository, on the reading
that the whole always block (``interp_info`` and the slicer settings with
it) was mutated: a short symbol with other slicer settings that ends during
the pass of the symbol before it, in ``config_change`` and in
``short_long``. The mutant passed both, and both changes were dropped.

Counts after the new checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
   * - default
     - 29 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20
   * - ``--seed 2``
     - 29 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20
   * - ``--seed 3``
     - 25 of 30
     - 27 of 30
     - 17 of 20
     - 17 of 20

The bars are 26 of 30 and 14 of 20, and every draw now passes them. The
repeated draws reported::

    mutants_seed2_after
    PASS  mutants      2 of 2 items passed, 383 s
        note: survivor 106 (control): rtl/carrier_in.sv:370: '~pilot_valid' stuck at 0, in the logic of u_carrier_in.pilot_free

    mutants_seed3_after
    PASS  mutants      2 of 2 items passed, 475 s
        note: survivor 6 (all): rtl/feedthrough_stage.sv:11: u_scan_end_stage.q[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 7)
        note: survivor 7 (all): rtl/clock_gate.sv:10: u_scan_enable_stage.q stuck at 0 at pin SCE of u_pilot_unit.u_gate_pattern.u_cell
        note: survivor 25 (all): rtl/carrier_in.sv:370: '~pilot_valid' stuck at 1, in the logic of u_carrier_in.pilot_free
        note: survivor 91 (control): rtl/combiner.sv:146: u_combiner.pass_start stuck at 1 as the condition of 'if (pass_start) begin', ...
        note: survivor 94 (control): rtl/pilot_unit.sv:308: '~head.cp' stuck at 0, in the logic of u_pilot_unit.pop
        note: survivor 100 (control): rtl/phase_tracker.sv:190: 'state == ROTATE && cordic_done && !bist_hold' inverted as the condition of ..., in the logic of u_phase_tracker.phase_cos

In ``function_final`` every bench run passed with the new checks, coverage
and the four faults gave the same figures as in ``function``, and
``rtl_simulation_s`` was 17.97 s (19.35 s in ``function``). ``make
model-test`` passed its 56 tests, with two new ones
(``test_step_case_rotates_in_the_left_half_plane`` and
``test_small_grid_reaches_the_outer_decisions``).

What was not run or checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Gate-level simulation was not run. The flow was running in
  ``build/flow`` at the time, so its netlists could not be taken as those
  of this RTL.
* Draws with seeds other than 2 and 3 were not run.
* The new BIST pass models a bit that fails during a run, which the SRAM
  models' stuck bit can do because the bench sets it at any time. A
  transition fault (a write that cannot clear a bit) is seen by the
  elements that read and write, where the mutant compares correctly, and
  was not modelled.
* The reasons given for the six survivors that stand come from reading the
  RTL, and for 25, 94 and 106 also from the probe. None of them is a formal
  proof, and the check's own proofs did not decide them.
* Number 94 is a change of timing only, and no check measures the time
  from a symbol end to its pass start against a bound, because the
  specification gives none.
* The probe and the mutated model that this section quotes are not kept.


Release 1.1
-----------

The mutants check of sign-off runs the eleven testbench runs against 30
mutants drawn over all modules and 20 drawn from control logic. A mutant is
caught when a run fails or hangs. The runs below used
``signoff run signoff/crimper_sfc.toml`` with ``-j 8``, and each has its own
output folder under ``build/signoff/``. ``mutants_head``, ``function_tb``
and ``mutants_bist`` ran on the RTL of commit 57b3c88, which is unchanged
since. ``mutants_head`` and ``function_tb`` used the kit's SRAM models and
the bench without a stuck bit. ``mutants_bist`` used the SRAM models of
``tb/sram_models.sv`` and the bench whose BIST run ends with a stuck bit.

Run ``mutants_head`` (``--only lock,design,bench,mutants``) reported five
survivors::

    PASS  mutants      2 of 2 items passed, 184 s
        note: survivor 9 (all): rtl/mbist.sv:109: '~write_phase' stuck at 0 in 'issue & element_reads & ~write_phase', in the logic of u_mbist.issue_read
        note: survivor 25 (all): rtl/slicer.sv:108: bit 0 of a constant inverted in '{4'd0, magnitude_i} >= {grid_step, 3'd0}', in the logic of u_phase_tracker.u_slicer.divide_over_i (Yosys's $ge, pin B, bit 0 of 15)
        note: survivor 103 (control): rtl/pilot_unit.sv:430: u_carrier_in.u_pilot_map.rst_n stuck at 1 in '!rst_n', in the logic of u_pilot_unit.correlate_valid
        note: survivor 107 (control): rtl/pilot_unit.sv:346: the value after 'end else if (clearing) begin' stuck at 1, in the logic of u_pilot_unit.hist_ren
        note: survivor 109 (control): rtl/carrier_in.sv:571: u_carrier_in.u_pilot_map.at_end stuck at 0 as the condition of 'if (at_end) begin', in the logic of u_carrier_in.proc_open

Run ``function_tb`` drew the same mutants and reported the same survivors.
An earlier run, ``mutants_tb``, started before the SRAM wrappers of commit
015b62c (one read-data clock gate for each half word) were in the working
tree. It reported the first four and proved number 109 equivalent, so whether
the proof of 109 finishes within the check's time limit depends on the
run.

Run ``mutants_bist`` (``--only lock,design,bench,coverage,mutants``) drew the
same mutants. The BIST run caught number 9, and the other four survived::

    PASS  bench        15 of 15 items passed, 16 s
    PASS  coverage     3 of 3 items passed, 19 s
    PASS  mutants      2 of 2 items passed, 156 s
        note: survivor 25 (all): rtl/slicer.sv:108: ...
        note: survivor 103 (control): rtl/pilot_unit.sv:430: ...
        note: survivor 107 (control): rtl/pilot_unit.sv:346: ...
        note: survivor 109 (control): rtl/carrier_in.sv:571: ...

``mutants/mutants.csv`` of that run gives::

    9,all,caught,"test=bist,sram_fault=u_channel_bank1,1234,37,1","rtl/mbist.sv:109: '~write_phase' stuck at 0 in 'issue & element_reads & ~write_phase', in the logic of u_mbist.issue_read"


Survivors
~~~~~~~~~

Each survivor was followed from the mutated line to the ports. Four cannot
change any port in legal use. The fifth changes a port only when an SRAM is
faulty, and a stuck bit in the BIST run now catches it.

.. list-table::
   :header-rows: 1
   :widths: 8 18 30 44

   * - Set
     - Place
     - Mutation
     - Outcome
   * - all
     - ``rtl/mbist.sv:109``
     - ``issue_read`` is always 0, so BIST never reads and every access
       writes
     - Caught in ``mutants_bist`` by the stuck-bit pass of the BIST run.
       Not caught in ``mutants_head`` and ``function_tb``.
   * - all
     - ``rtl/slicer.sv:108``
     - ``divide_over_i`` compares the magnitude with 8U + 1 instead of 8U
     - Equivalent. At a magnitude of exactly 8U the other quotient bits
       give 7, which the clamp turns into the same decision.
   * - control
     - ``rtl/pilot_unit.sv:430``
     - the core reset no longer clears ``correlate_valid[1:4]``
     - Equivalent. The stale bits can only add to the correlation sums,
       which the next combined symbol's start clears before they are read.
   * - control
     - ``rtl/pilot_unit.sv:346``
     - ``hist_ren`` is high during a history clear
     - Equivalent. The macro writes through, the zero words are still
       written, and no unit uses read data that it did not request.
   * - control
     - ``rtl/carrier_in.sv:571``
     - ``proc_open`` stays high for one more cycle after carrier Kmax
     - Equivalent. The extra cycle is the first cycle of ``FINISH``, in
       which nothing is popped.

BIST read disabled
^^^^^^^^^^^^^^^^^^

The element sequence, the address order and the time of done are unchanged,
because the state machine uses ``write_phase`` directly and not
``issue_read``. With every SRAM fault-free, the design never sets a fail
flag, and the mutant cannot set one, so ``w_bist_done``, ``w_bist_fail`` and
``BIST_FAIL`` are the same. Only a faulty SRAM tells them apart.

The bench cannot reach inside the design, so the fault is placed in the SRAM
model, which sign-off takes from the ``model`` key of each ``[[macro]]``
entry. The BIST run now has three complete March runs. The first and the one after
the core reset are fault-free and must end with ``w_bist_fail`` low and
``BIST_FAIL`` zero. Before the third, the bench sticks bit 37 of word 1234
in ``u_channel_bank1`` at 1, as its plusarg
``+sram_fault=u_channel_bank1,1234,37,1`` asks. That run must end with
``w_bist_fail`` high, ``STATUS`` bit 3 set and ``BIST_FAIL`` reading 0x8
(channel bank 1 alone), and the flag must still be set after ``w_bist_en``
falls. The design finds the bit in the first read element (r0, ascending).
The mutant writes every word and compares none, and the run stops with::

    [174141] BIST with bit 37 of word 1234 in u_channel_bank1 stuck at 1
    [194633] BIST done after 20485 cycles
    BENCH FAIL bist (cycle 194633): w_bist_fail is low with a stuck bit

The same line came from mutant 9 in ``mutants_bist`` and from the bench
built on a copy of the RTL with line 109 set to ``assign issue_read = 1'b0;``
by hand, outside the repository. The unchanged RTL passes the run.

The BIST run was also repeated by hand, with the bench built in
``mutants_bist``, for a stuck bit in each of the other four SRAMs: word 0 of
symbol bank 0 (stuck at 0), word 2047 of symbol bank 1 (stuck at 1), word
700 of channel bank 0 (stuck at 0), and words 1000 (stuck at 0) and 1023
(stuck at 1) of the pilot history. Each passed, so every SRAM sets its own
``BIST_FAIL`` bit and no other.

Slicer boundary
^^^^^^^^^^^^^^^

``divide_over_i`` only forces the decision to its clamp limit when the
quotient would not fit in three bits. For a magnitude of exactly 8U the
remaining stages compute bit 2 (8U ≥ 4U), then 1 from the remainder 4U
against 2U, then 1 from 2U against U, so the quotient is 7. The clamp to
the limit (0, 1, 3 or 7) gives the same value as the forced path. A cell
with U = 0 is skipped in both.

Correlation valid after a reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The queue pointers clear on the first reset edge, so no new slot read is
issued, and a read already in flight shifts through ``correlate_valid``
during the reset. With the minimum reset of four edges it can leave
``correlate_valid[4]`` set in the first cycle after the reset, which adds
one stale product to ``corr_re`` and ``corr_im`` and sets ``corr_any``.
``phase_tracker`` reads these only at the end of a combined symbol, and the
start of every combined symbol clears them. The first such symbol follows
the history clear that every core reset starts, and it takes θcp = 0 anyway.
``correlate_valid`` also feeds ``drained``, which is waited on only after a
symbol end, and the operand and product registers, which only the sums use.

Read enable during a clear
^^^^^^^^^^^^^^^^^^^^^^^^^^

With both write and read enables high, the SRAM writes the word and loads
the written value into its output, so the clear still writes zero to all
1,024 words. The read-data register then holds zero instead of the last
read. ``pilot_unit``, ``interpolator`` and ``mbist`` each sample the history
read data only two cycles after a read of their own, and the clear never
overlaps their reads. In the cycle after the last word, ``hist_ren`` is high
with ``hist_men`` low, which the macro ignores.


SRAM models
~~~~~~~~~~~

``tb/sram_models.sv`` holds the models of ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
and ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, written from the kit's datasheet
and behaviour. Sign-off uses them in place of the kit's models wherever it
simulates the macros: bench, coverage, mutants and gate-level simulation.
The bench needs them, because it sets the stuck bit through their package
``sram_fault``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Behaviour
     - Model
   * - Port
     - ``A_BIST_EN`` high selects every ``A_BIST_*`` pin, the BIST clock
       included. Low selects the functional pins.
   * - Write
     - ``A_MEN`` and ``A_WEN`` high at the rising edge. Only the bits whose
       ``A_BM`` bit is 1 change.
   * - Read
     - ``A_MEN`` and ``A_REN`` high with ``A_WEN`` low. ``A_DOUT`` takes the
       word at the same rising edge, with no delay, as in the kit's
       functional model.
   * - Write-through
     - ``A_MEN``, ``A_WEN`` and ``A_REN`` high. The word is written and
       ``A_DOUT`` takes the written word.
   * - No read
     - ``A_DOUT`` holds its last value.
   * - Start
     - Contents and output are not initialised, so the simulator's start
       value applies, as for the kit's model.
   * - ``A_DLY``
     - Ignored. It only trims the macro's internal timing.
   * - Stuck bit
     - A read of the word named in ``sram_fault``, in the instance whose
       path contains the named instance, returns the named bit at the stuck
       value. Writes and write-through outputs are not affected. The default
       names no instance, so there is no fault.

The bench reads ``+sram_fault=<instance>,<address>,<bit>,<value>`` in
``test=bist``, where the instance is one of ``u_symbol_bank0``,
``u_symbol_bank1``, ``u_channel_bank0``, ``u_channel_bank1`` and
``u_pilot_history`` (``BIST_FAIL`` bits 0 to 4). The test fails without it.

The models were compared with the kit's on the bench as it stood before the
stuck bit was added. ``bench_kit_model`` ran it with the kit's models and
``bench_own_model`` with these (``--only lock,design,bench``). Every run
passed in both, and each run's log is identical apart from the simulator's
wall-clock lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bench_kit_model``
     - ``bench_own_model``
   * - runs passed
     - 11 of 11
     - 11 of 11
   * - ``bench_combine_cycles``
     - 13463
     - 13463
   * - ``bench_combine_cells``
     - 6728
     - 6728
   * - ``bench_multipliers``
     - 6
     - 6
   * - ``bench_cell_latency``
     - 8
     - 8
   * - simulation time (``rtl_simulation_s``)
     - 11.0 s
     - 10.7 s

A scratch testbench, not kept, also drove each model and the kit's model of
the same size with 400,000 cycles of random accesses on both ports, random
masks and random switching of ``A_BIST_EN``, from zero contents. ``A_DOUT``
never differed, and it did differ once the stuck bit was set in one of them.
The ``macros`` check (run ``macros_bist``, on the routed database of R07)
found no difference between the models' pins and the kit's LEF.


Counts
~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - ``mutants_head``
     - 28 of 30
     - 17 of 20
     - 9, 25, 103, 107, 109
   * - ``function_tb``
     - 28 of 30
     - 17 of 20
     - 9, 25, 103, 107, 109
   * - ``mutants_tb`` (SRAM wrappers before 015b62c)
     - 28 of 30
     - 18 of 20, with 109 proved equivalent
     - 9, 25, 103, 107
   * - ``mutants_bist`` (stuck bit in the BIST run)
     - 29 of 30
     - 17 of 20
     - 25, 103, 107, 109

The bars are 85% and 70%, and every run passes them. In ``mutants_bist`` the
bench passed in all eleven runs (9.5 s of simulation), and coverage reached
99.7% of lines and 98.9% of branches, as in ``function_tb``. In
``function_tb`` the goals on throughput (ratio 1.0005) and latency (8 cycles)
passed, and ``make model-test`` passed its 44 tests.


Not run and not checked
~~~~~~~~~~~~~~~~~~~~~~~

* Gate-level simulation with the new models was not run. The synthesized
  netlist and the routed database under
  ``build/flow/results/ihp-sg13g2/crimper_sfc/base`` predate commit 015b62c
  (they have one read-data clock gate in each SRAM wrapper, where the RTL
  has two), so the check would judge a stale design. In a netlist the macro
  instances keep their names (``u_channel_bank1.u_macro``), which the stuck
  bit matches.
* Only stuck-at faults of one bit are modelled. Coupling, address-decoder
  and write-through faults are not.
* The models do not check the datasheet rule that no access is made in the
  cycle before and the cycle after ``A_BIST_EN`` changes.
* The goal ``die_area_um2`` gave an error in ``function_tb``, because the
  bench group measures no layout. It is judged in the layout groups, which
  were not run here.
* Mutant draws with another ``--seed`` were not run.
* Whether mutant 109 is counted as a survivor depends on its proof
  finishing in time, so the control count moves between 17 and 18 of 20
  from run to run.
