Crimper-SFC design review
=========================

The plan was reviewed before design work against the requirements alone.
Each finding below is a fault shown with a concrete case, together with the
fix that is now part of the specification and the test or run that covers
it. DR-1 to DR-19 come from the first review, which worked through ordinary
operation, limits and mode changes, and budgets. DR-20 to DR-24 come from a
second reading of the plan, and DR-25 from a later change to the phase
tracking. A finding marked "none" for its fix was not taken
into the design, and the reason is given instead.

Release 1.2 added the weight threshold ``DDWEIGHT`` as an ECO, and its change
request had a design review of its own against the requirements and the
specification. DR-E1 to DR-E5 and the risk that follows them come from that
review, and every fix was taken into the request before it was filed.
Their covering runs are those of release 1.2, whose run record is
``runs/r12_eco.rst``. DR-E6 covers the two parts of the ECO that go beyond
the request. It was written from the ECO's own trials, after they were
routed, and had no review of its own before them.

Release 2.0 is one new implementation from RTL with release 1.2's function,
a buffer at every port pin, spare cells and a layout revision in ``ID``. Its
plan had a design review against the requirements, the plan and the
specification, and DR-R1 to DR-R5 come from it. Every fix was taken into the
plan before the work began. The figures given for them are those of run
R15d, which signs release 2.0 off, and a covering test that did not run on
it says so.

Bench runs are named by their test (``test=workload``), and the cases they
stream are in ``tests/cases/``. Model checks are the tests in
``tests/test_model.py``. ``test=phase`` plays the cases ``pp2_normal_ramp``,
``pp4_normal_step``, ``weak_signal`` and ``small_grid``. Release 2.0 added
``small_grid`` (PP2 in normal carrier mode, 256-QAM, channel gains at a
tenth of the other cases, a median grid step of 1 LSB), and a fourth March run to ``test=bist``, in
which bit 50 of history word 0 is stuck at 1 from the fifth element on and
the run must end with ``w_bist_fail`` high and ``BIST_FAIL`` at 0x10. Both
were added for mutants that the bench had let through, as
``runs/mutants.rst`` records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - Pilots were derotated by Φ(l − 1) on arrival and data by Φ(l). With a
       residual offset of 10 Hz (2.6° a symbol) every cell then stays turned
       by −2.6°, so a 256-QAM corner (15, 15) lands at (14.32, 15.68), and a
       phase step leaks about half its angle of H2 into H1.
     - serious
     - Pilots are stored raw. Phase A of the interpolation derotates the
       positions written in symbol l by Φ(l) and writes them back, so the
       whole history is in one phase reference.
     - ``test=phase`` (cases ``pp2_normal_ramp`` and ``pp4_normal_step``),
       model checks ``test_phase_ramp_leaves_no_residual_rotation`` and
       ``test_phase_step_leaves_no_residual_rotation``
   * - DR-2
     - Only the start of symbol was known, but pilot positions and the
       reference sign depend on l from the frame's first P2 symbol. With PP4
       in a 61-symbol frame, 288 pilots and data cells swap places in every
       second frame.
     - serious
     - ``s_carrier_tuser[1]`` marks the frame start and l counts from it. P2
       symbols produce no cells, and the frame-closing symbol is combined.
     - ``test=patterns`` and ``test=phase`` (two frames of L_F = 5 with a
       frame-closing symbol, Dx 6 and 12)
   * - DR-3
     - The pass stalled whenever ``m_cell_tready`` was low, so a sink that
       raises ``tready`` only after it sees ``tvalid`` never receives a cell.
     - serious
     - The pass stalls only while ``m_cell_tvalid`` is high and
       ``m_cell_tready`` is low.
     - ``test=sink_wait`` (case ``pp3_extended_bursts``), ``test=sink_toggle``
       (case ``pp3_normal``)
   * - DR-4
     - The read address is not visible at the pins, and counting stalled
       cycles gives a latency of 10 against the bound of 9.
     - serious
     - The first read of a pass is tied to the rise of
       ``s_carrier_tready``, the cadence is fixed in advancing cycles, and an
       assertion in ``combiner`` checks every cell.
     - ``FIGURE cell_latency`` of every bench run (8 at 6 multipliers), and
       the sign-off fault ``tests/faults/latency_bound.patch``, which cuts the
       bound to 6 and must fail the bench.
   * - DR-5
     - With 6 multipliers each pair is read twice. A write pointer that moved
       at the first read let the next symbol overwrite the word before the
       read for cell 1.
     - serious
     - A pair of the next symbol is written only after the last read of that
       pair has been issued.
     - ``test=workload`` and ``test=sink_toggle`` (full-rate input during
       every pass) at the committed 6 multipliers and, before the count was
       set, at 12, model check
       ``test_multipliers_six_and_twelve_give_identical_cells``
   * - DR-6
     - In test mode each instance takes its reset from the west neighbour's
       reset register. As a scan flop, every 0 shifted through it would
       reset the next instance.
     - serious
     - The registers that carry the resets, scan enable, test mode, BIST
       enable and BIST start are not scan flops.
     - ``tests/scan/run_scan.py`` on the placed and clock-tree netlists:
       no feedthrough register is a scan flop, and shift and capture pass
       through every chain of two abutted instances
   * - DR-7
     - After a reset, BIST or a pattern change, the interpolation and the
       continual-pilot correlation read history words that were never
       written, and Φ keeps the error from then on.
     - serious
     - The history is cleared (1,024 cycles, carrier port not ready) at
       those events, and the first symbol after a clear takes zero rotation.
     - ``test=config`` (case ``pattern_change``), ``test=resets``, model
       check ``test_pattern_change_clears_history``,
       ``tests/fourstate/run_fourstate.py`` on the routed netlist, and the
       sign-off gate simulation from random and all-ones starts (run R07).
   * - DR-8
     - One configuration copy, taken at each start of symbol, served the
       pass of symbol N and the input of N + 1, so a write at N + 1's start
       changed N's slicer grid and pair count.
     - serious
     - Every symbol carries its own copy of the configuration through all
       three phases.
     - ``test=config`` (case ``config_change``), model check
       ``test_config_snapshot_per_symbol``
   * - DR-9
     - With no instance strapped 3, a forwarded request is never answered
       and every later access waits behind it.
     - minor
     - A forwarded request without a response for 64 AXI clock cycles is
       answered with DECERR, and forwarding stops until the AXI reset. The
       integration notes require the east end strapped 3.
     - ``test=axil`` with the bench's east neighbour silent
   * - DR-10
     - Enabling BIST left the carrier and cell ports and the functional SRAM
       ports live while the engine drove the macros.
     - minor
     - While BIST is enabled, and one cycle on each side of each change, the
       carrier port is not ready, no new cell becomes valid and the
       functional SRAM ports are idle. The history is cleared on exit.
     - ``test=bist``, entered in mid-traffic
   * - DR-11
     - A start of symbol that arrived early let the next symbol's pilots
       overwrite history still to be read by the interpolation.
     - minor
     - The early start beat is accepted and held with ``tready`` low until
       the interpolation of the short symbol is done, and the short symbol
       is combined from what arrived.
     - ``test=symbols`` (case ``short_long``), model check
       ``test_short_and_long_symbols``
   * - DR-12
     - Every supported pattern has an odd number of grid positions, so the
       last one has no partner, and pairs lie outside the first and last H
       points.
     - minor
     - H points 0 and M − 1 are held beyond the ends, jmax is not used, and
       the continual-pilot slots start on a word of their own.
     - model check ``test_band_edges``, ``test=patterns`` in both carrier
       modes
   * - DR-13
     - A west and east external delay of 4.0 ns allows internal arcs of
       7.088 ns, and two abutted halves then need 14.18 ns of an 11.088 ns
       budget.
     - serious
     - The external delay is the period less the setup uncertainty less the
       neighbour's budget: 7.088 ns on the core clock and 14.516 ns on the
       AXI clock in ``func``, 45.66 and 41.66 ns in ``shift``.
     - Sign-off port budgets, and ``scripts/abutment.py`` on four instances
       from the Liberty views of run R07 (every crossing met, worst hold
       +0.76 ns).
   * - DR-14
     - Scan enable and test mode crossed the macro without a register,
       against the rule of one register stage per instance.
     - serious
     - Both are registered once per instance, and the integration notes give
       the pipelined scan-enable depth.
     - ``tests/scan/run_scan.py`` (the scan enable of the east instance
       lags one clock)
   * - DR-15
     - The unit estimates summed to 34,000 cells against the 31,000 of the
       requirements.
     - minor
     - The unit table now sums to about 30,500 at 12 multipliers.
     - Run R01: 55,797 cells at 6 multipliers, 63,370 at 12
   * - DR-16
     - At 0.62 mm² of cells the central band is only 262 µm high, and it
       shrinks further with the cell area.
     - minor
     - The band is derived from the frozen outline, the combiner's density
       in it is reported, and the floorplan script fails below 100 µm.
     - ``scripts/check_floorplan.py`` in CI (band 363.8 µm, combiner
       density 40% in run R03)
   * - DR-17
     - The mid-edge point chosen for the clock pins lay over symbol bank 1.
     - minor
     - The clock pins are placed just east of that bank's halo.
     - ``scripts/check_floorplan.py`` in CI (pins at x = 1720.32 and
       1740.48 µm, the halo ends at 1700.48 µm)
   * - DR-18
     - Goals on the sign-off command's clock latency and skew figures were
       asked for.
     - none
     - Those figures leave out the SRAM clock pins. The project's own script
       measures insertion over every sink and skew over the register and
       SRAM clock pins at the slow corner, and ``make signoff`` fails over
       2.7 ns or 0.6 ns.
     - ``scripts/clock_tree.py`` in ``make signoff``. On run R11 insertion is
       at most 2.367 ns and skew 0.563 ns on ``core_clk``, 2.315 and 0.314 ns
       on ``axil_clk``.
   * - DR-19
     - The ceiling of 62,000 cells was read as too loose.
     - none
     - 31,000 is an estimate, and synthesis settings alone move the count by
       half, so the ceiling stands at twice it against a runaway netlist.
       The measured count is reported against 31,000 and ``MULTIPLIERS`` is
       set to come nearest it.
     - Run R01
   * - DR-20
     - A continual-pilot slot was written only when its carrier carried a
       continual pilot. On a carrier that is a scattered pilot in some
       symbols (and then classed as one), and across a frame-closing symbol
       (which has no continual pilots), the stored value was two symbols
       old, so θcp added rotations over one and over two symbols.
     - serious
     - Every slot is written whenever its carrier carries any pilot, and it
       is correlated only when it carried one in this and in the previous
       combined symbol.
     - ``test=phase`` (the ramp crosses frame-closing symbols),
       ``test=patterns``, model check
       ``test_phase_ramp_leaves_no_residual_rotation``
   * - DR-21
     - The clock gates took their test enable from the scan-enable pin, one
       clock before the scan flops saw the registered copy, so at each
       change of scan enable the gated flops got one clock that the rest of
       the chain did not.
     - serious
     - Every clock gate takes its test enable from the registered scan
       enable.
     - ``tests/scan/run_scan.py`` (capture cycle through every chain)
   * - DR-22
     - Edge pilots are inverted on the second transmitter in odd symbols,
       while their grid positions are even. Writing them in odd symbols
       stored H1 − H2 where the H-point formula expects H1 + H2, which
       flipped H2 at both band edges.
     - serious
     - Edge positions are written to the history only when l is even.
     - ``test=patterns`` (odd symbols in every case), model check
       ``test_band_edges``
   * - DR-23
     - Each instance sees the scan enable one clock after its west
       neighbour. The bit leaving the neighbour's last flop in its first
       shift clock reached this instance a clock before it began to shift,
       so every chain lost one bit at each instance boundary.
     - serious
     - Each chain ends in a plain flop that shifts on every clock, which
       gives the serial data the same one-clock delay as the scan enable.
       Chains gain one flop per instance.
     - ``tests/scan/run_scan.py``, capture across the instance boundary,
       seen to fail when one chain's end flop is bypassed
   * - DR-24
     - Enabling BIST during a pass withdrew a valid cell, which the stream
       protocol forbids, and left the end of the pass undefined.
     - minor
     - A valid cell stays until it is accepted, all other symbol work is
       discarded, and the output symbol ends without ``tlast``. Input
       resumes after the history clear, and combining at the next frame
       start.
     - ``test=bist``, entered during a pass
   * - DR-25
     - After a history clear, the first Dy − 1 passes interpolate from a
       history that is still partly zero. Their slicer decisions give a
       biased θdd, which enters Φ and leaves positions of different phase
       references in the history.
     - minor
     - θdd is forced to 0 until at least Dy combined symbols have been
       interpolated since the clear.
     - Every bench case, since each starts after the clear that follows its
       reset, and ``test=config`` (case ``pattern_change``)
   * - DR-E1
     - The 16 bits added to the symbol configuration become 16 ``axil_clk``
       flops in ``csr`` and about 80 ``core_clk`` flops along the
       configuration pipeline. Taken from synthesis they are plain flops,
       and the flow swaps and stitches scan flops only in its own stages. The ECO would then break
       full scan while the scan checks, which count only scan flops, still
       pass.
     - serious
     - The ECO must replace every new register by a scan flop and stitch
       it into a chain by position, with the ``DDWEIGHT`` flops in the
       ``axil_clk`` chain. The integration notes must give the chain lengths
       of release 1.2.
     - ``make scan-test`` on release 1.2's database (shift and capture on
       the ECO netlist), and a count of the ECO netlist's flops against the
       registers of the patched RTL. The results are given in
       ``runs/r12_eco.rst``.
   * - DR-E2
     - A ``DDWEIGHT`` write whose handshake and response enclose the
       acceptance of a start beat leaves two outcomes, and the model cannot
       know whether that symbol takes the old or the new threshold.
     - medium
     - ``DDWEIGHT`` follows the rule of ``CONFIG`` for concurrent requests.
       The test must accept either model run for that symbol and check
       every later cell against the run that matched.
     - Bench run ``test=dd_threshold_write``. The result is given in
       ``runs/r12_eco.rst``.
   * - DR-E3
     - The ``axil`` run probes the unmapped offsets with 0x024. It writes all
       ones there and expects 0, which fails once ``DDWEIGHT`` is mapped.
     - medium
     - The bench patch must move the probe to another unmapped offset and
       add a read-back check of 0x024.
     - Bench run ``test=axil`` of the patched bench. The result is given
       in ``runs/r12_eco.rst``.
   * - DR-E4
     - A draw of 50 mutants over the whole RTL rarely reaches the few
       changed expressions, and a fault planted in ``rtl/`` is never read by
       the ECO's bench, which reads the patched copy.
     - medium
     - The ECO's sign-off configuration must plant its faults in the
       patched copy, and each fault rebuilds the copy.
     - The three planted faults of release 1.2's ECO configuration
       (comparison inverted, a threshold bit stuck at 0, threshold not
       carried with the symbol), each of which had to fail the bench. The
       result is given in ``runs/r12_eco.rst``. Release 2.0 moves them to
       the main configuration (DR-R4).
   * - DR-E5
     - A threshold of 0xFFFF does not skip every cell. W saturates at
       0xFFFF, so a saturated cell is still sliced, and thresholds up to the
       lowest W with U ≥ 1 (12, 26, 52 and 105 from QPSK to 256-QAM) act
       like 0.
     - minor
     - The specification says so. The test expectations must say so too,
       and the threshold of the faded-channel case must lie above those
       weights.
     - Bench runs ``test=dd_threshold`` and ``test=dd_threshold_max``.
       The results are given in ``runs/r12_eco.rst``.
   * - DR-E6
     - Two parts of the ECO go beyond the request. Bits 9 to 15 of the AXI
       write-data register, which release 1.1 did not read, come back as 7
       ``axil_clk`` flops. The gated trees of the configuration copies and
       of the write data had no leaf with room for the new flops.
     - medium
     - The write-data flops are scan flops in the ``axil_clk`` chain like
       the others. Each added leaf is a twin of a full leaf's driver on the
       same parent net, so that no new register takes an added level.
     - Sign-off ``equiv`` and ``clocks`` of release 1.2, and
       ``scripts/clock_tree.py`` on its views. The results are given in
       ``runs/r12_eco.rst``.
   * - Risk
     - Not shown as a failure. Release 1.1 leaves 37 ps of ``core_clk``
       skew margin at the slow corner, and an added leaf level of the clock
       tree costs about 0.1 ns.
     - risk
     - The new registers must be placed on existing clock leaves.
     - The ``clock_tree`` check of release 1.2's sign-off run, and
       ``scripts/clock_tree.py`` on its views. The results are given in
       ``runs/r12_eco.rst``.
   * - DR-R1
     - The ``m_cell_`` pins lie at x = 805.44 to 867.36 µm, above the 80 µm
       gap between the channel banks, which the two 40 µm halos fill up to
       the north edge. The nearest row was the top of the central band,
       about 680 µm below the pins, so a port cell could not sit at its pin
       and each pin's net would hold about 70 to 110 fF against the 20 fF
       bound.
     - serious
     - The halos are narrowed to 10 µm at the north end of the gap, where
       six rows (x = 806.40 to 865.92 µm, y = 1,629.18 to 1,651.86 µm) take
       the cell port's buffers. The banks keep their places, and their sides
       there carry no signal pin.
     - ``scripts/abutment.py`` (``make check-abutment``) on the three
       Liberty views, with each port cell's distance from its pin from
       ``scripts/port_cells.py``. The floorplan check in CI allows a cell
       10 µm from a macro only in those rows. On R15d the row contract
       passed at every corner (largest input ``axil_clk`` at 11.9 fF, fast,
       worst output load ``m_axil_wdata[30]`` at 6.8 fF against 10 fF,
       slow), and the port cell check passed on all 332 ports, the farthest
       port cell 33.02 µm from its pin (``m_cell_tuser``).
   * - DR-R2
     - A spare flop with its clock tied is an unclocked register pin for
       ``check_setup``, which CI's placement check and sign-off's
       ``constrained`` check require clean, and a flop outside the chains
       breaks full scan.
     - serious
     - Each spare flop is a sink of its cluster's clock tree (``core_clk``
       or ``axil_clk``, by the majority of flops within 150 µm), on a leaf
       of its own beside the nearest register leaf, and a member of that
       clock's scan chain, with D tied low and RESET_B tied high.
     - CI's placement check (``make ci-flow``) and the early sign-off run
       (``make early``) on a database with spares, ``scripts/check_spares.py``
       (each spare flop on its clock tree and on a chain),
       ``scripts/clock_tree.py`` over every sink, and the scan shift and
       capture simulation (``make scan-test``). On R15d sign-off's
       ``constrained`` check passed with no register clock pin unclocked,
       ``scripts/check_spares.py`` passed with the 80 spare flops on their
       clocks' tree leaves and chains (77 on ``core_clk``, 3 on
       ``axil_clk``), and ``scripts/clock_tree.py`` counted them among the
       sinks, with a skew of 0.456 ns on ``core_clk`` and 0.313 ns on
       ``axil_clk`` at the slow corner. ``make scan-test`` passed with 4,333
       scan flops on 8 chains, the 80 spare flops among them.
   * - DR-R3
     - Release 1.2's ECO added registers, ties, clock leaves, fanout buffers
       and hold buffers, all as new cells. A mix drawn only from the
       synthesized netlist has no delay cell and next to no clock gate (64
       of 49,775 cells), so the next change could not be made in metal
       alone.
     - serious
     - The mix adds buffers in two strengths (``sg13g2_buf_2`` and
       ``sg13g2_buf_4``), a delay cell and a clock gate. The next change
       maps each new cell onto a free spare within 150 µm and repairs fanout
       and hold with spares alone, signed off under a ``[frozen]`` table that
       keeps ``base_layers``.
     - ``scripts/check_spares.py`` (``make check-spares``) on the mix, the
       reach and the area. On R15d the flow placed 80 clusters at global
       placement, 2.72% of the logic there, with the farthest logic cell
       146.0 µm from a cluster. The routed database held 1,280 spare cells,
       80 of each master and 240 ``sg13g2_tielo``. They took 19,160.1 µm²,
       2.24% of 855,761.8 µm² of logic, and the farthest logic cell
       (``delaybuf_4_core_clk``) stood 143.9 µm from a spare cell. The next
       change's sign-off with ``cells_added`` at 0 has not been run, because
       no such change has been made.
   * - DR-R4
     - Folding release 1.2 into the sources drops its tests. Its bench runs
       (``dd_threshold``, ``dd_threshold_max``, ``dd_threshold_write``)
       lived in the design patch, their vectors were made by the patch
       series, and its planted faults were listed only in the ECO's
       configuration. With ``eco/`` gone no run would write ``DDWEIGHT``,
       and a stuck threshold bit would pass. CI and ``make signoff`` also
       called the patch tool.
     - serious
     - The runs, their vectors and the faults move to the main
       configuration, rebased on the folded RTL, and the ECO's make targets
       and configuration are removed in the same landing.
     - ``bench`` with ``test=dd_threshold``, ``test=dd_threshold_max`` and
       ``test=dd_threshold_write``, and ``faults`` with each of the four
       planted faults in ``tests/faults/`` caught (the latency bound, the
       comparison inverted, a threshold bit stuck, the threshold not carried
       with the symbol). Run ``function_final`` of ``runs/mutants.rst`` on
       the release 2.0 sources passed bench (16 of 16 items) and faults
       (4 of 4). On R15d ``bench`` passed all three runs and ``faults``
       caught all four faults, and gate-level simulation passed the three
       runs on the synthesized and the final netlist.
   * - DR-R5
     - The plan text gave the west and east pins a pitch of 1.68 µm
       (y = 713.58 to 926.94 µm), while the LEF and the pin table give
       2.10 µm (y = 700.14 to 966.84 µm).
     - minor
     - The specification gives the pin table's pitch and range.
     - The pin table check (``make check-pin-order``) against release 1.2's
       table. On R15d it passed, with 332 signal pins and 2 supply pins of
       the LEF matching the table, and ``scripts/pin_shapes.py`` found every
       pin shape as in release 1.2.
