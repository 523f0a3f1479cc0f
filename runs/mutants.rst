Mutant survivors
================

The mutants check of sign-off runs the eleven testbench runs against 30
mutants drawn over all modules and 20 drawn from control logic. A mutant is
caught when a run fails or hangs. The runs below used
``signoff run signoff/crimper_sfc.toml`` with ``-j 8`` and the bench as
committed, and each has its own output folder under ``build/signoff/``.
``mutants_head`` and ``function_tb`` ran on the RTL of commit 57b3c88.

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


Survivors
---------

Each survivor was followed from the mutated line to the ports. Four cannot
change any port in legal use, and one changes a port only when an SRAM is
faulty. No test was added, and the bench is unchanged.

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
     - Not caught. Only a faulty SRAM makes ``w_bist_fail`` and
       ``BIST_FAIL`` differ.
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
``issue_read``. With every SRAM fault-free, the original never sets a fail
flag, and the mutant cannot set one, so ``w_bist_done``, ``w_bist_fail``
and ``BIST_FAIL`` are the same. The SRAMs are left all zero by both, and the
history clear that follows BIST hides the rest. A real defect would be
reported by the design and missed by the mutant. Showing that needs an SRAM
model with an injected fault, which the bench cannot supply because it may
not reach inside the design. This mutant remains a survivor, and the fail
detection of ``mbist`` is not shown by any run.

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

With both write and read enables high, the kit model writes the word and
loads the written value into its output, so the clear still writes zero to
all 1,024 words. The read-data register then holds zero instead of the last
read. ``pilot_unit``, ``interpolator`` and ``mbist`` each sample the history
read data only two cycles after a read of their own, and the clear never
overlaps their reads. In the cycle after the last word, ``hist_ren`` is high
with ``hist_men`` low, which the macro ignores.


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

The bars are 85% and 70%, and every run passes them. No test was added, so
the counts before and after are the same. In ``function_tb`` the bench
passed in all eleven runs (12.5 s of simulation), coverage reached 99.7% of
lines and 98.9% of branches, and the goals on throughput (ratio 1.0005) and
latency (8 cycles) passed. ``make model-test`` passed its 44 tests.


Not run and not checked
-----------------------

* No run injects an SRAM fault, so survivor 9 stays, and a BIST that passes
  a faulty SRAM would not be noticed by the bench.
* The goal ``die_area_um2`` gave an error in ``function_tb``, because the
  bench group measures no layout. It is judged in the layout groups, which
  were not run here.
* Gate-level simulation and mutant draws with another ``--seed`` were not
  run.
* Whether mutant 109 is counted as a survivor depends on its proof
  finishing in time, so the control count moves between 17 and 18 of 20
  from run to run.
