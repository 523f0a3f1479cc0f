Mutant survivors
================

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
---------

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
~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~

``divide_over_i`` only forces the decision to its clamp limit when the
quotient would not fit in three bits. For a magnitude of exactly 8U the
remaining stages compute bit 2 (8U ≥ 4U), then 1 from the remainder 4U
against 2U, then 1 from 2U against U, so the quotient is 7. The clamp to
the limit (0, 1, 3 or 7) gives the same value as the forced path. A cell
with U = 0 is skipped in both.

Correlation valid after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~

With both write and read enables high, the SRAM writes the word and loads
the written value into its output, so the clear still writes zero to all
1,024 words. The read-data register then holds zero instead of the last
read. ``pilot_unit``, ``interpolator`` and ``mbist`` each sample the history
read data only two cycles after a read of their own, and the clear never
overlaps their reads. In the cycle after the last word, ``hist_ren`` is high
with ``hist_men`` low, which the macro ignores.


SRAM models
-----------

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
------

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
-----------------------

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
