R07: sign-off on the routed design
==================================

The sign-off command ran on the routed database of R07 (commit of the flow
files ``Build the clock trees from the floorplan and route to GDS``) as
separate groups, each with its own output folder: timing, layout, decks,
gatesim, and size, structure, crossings, equiv and rtl. The function and
project checks ran with ``make function`` and the fault and goal runs. This is
every check of the command, but not one ``make signoff`` from a clean
checkout. The main DRC rules ran in a run of their own with the kit's extra
rules switched off, as a release runs a design of over 10,000 cells, because
the extra rules take over an hour on this die; the run with them was still
going when this record was written.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first failure
   * - slack
     - PASS, 30 of 30
     - setup +0.242 ns, hold +0.131 ns, both modes, every corner
   * - corners, parasitics, sdc, constrained, exceptions
     - PASS
     - 18,716 timed endpoints, 5 exceptions
   * - electrical
     - FAIL, 11 of 19
     - 118 pins over 300 fF and 65 over 2.507 ns at slow
   * - clocks
     - FAIL, 14 of 16
     - clock-pin slew at typical 155.7 ps at 6 pins, limit 150 ps
   * - placement, macros, grid, routing, antenna, power
     - PASS
     - 25.1 mW on the workload
   * - ir
     - PASS
     - 0.04% (0.50 mV), fed at 484 points a rail
   * - gatesim
     - PASS, 22 of 22
     - every bench run on both netlists, random and all-ones starts
   * - size, structure, crossings, equiv
     - PASS
     - 49,184 synthesized cells in all
   * - rtl
     - FAIL, 5 of 6
     - 620 registers of the pilot unit's boost pipeline reported different
   * - lvs
     - PASS, 11 of 11
     - every pin and port on its database net
   * - drc, main rules
     - PASS, 3 of 3
     - no marker (SRAMs as the kit's black boxes, density not checked)
   * - drc, extra rules
     - not finished
     - two of six rule groups ended with no marker

Lines from the reports::

    fail capacitance/func/slow_1p08V_125C: 118 pins over; worst u_channel_bank1.rdata[15]$_DFF_P_/Q 459.3 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 65 pins over; worst u_mbist/_555_/A 3.384 ns (at most 2.507)
    fail slew/func/typ_1p20V_25C: 155.74 ps (at most 150), u_scan_end_axil_stage.q$_DFF_P_/CLK; 6 of 4156 pins over
    fail registers: 620 of 4194 registers' next states differ from the RTL: u_pilot_unit.stage1_gain[0], ...

Cause of the electrical misses: the flow repairs slew and capacitance with the
nominal extraction and no margin, while sign-off reads 1.12 times the
capacitance at the slow corner and counts the antenna diodes. The read-data
registers of the channel banks drive the combiner's transport registers
across the band, and the same nets carry BIST compare loads. The fix is a
capacitance and slew margin in the flow's repair, then an ECO repair on the
routed database.

Before R07, the first gate simulation failed at power-up: the bench's east
neighbour judged the forwarded AXI requests before the forwarded reset had
acted, and the port monitor judged the ready outputs before the registered
scan enable had settled. Both now wait as the interface states. Equivalence
first failed on every scan flop, because holding the scan-enable pin at 0
does not hold its registered copy; the configuration now holds the scan
flops' SCE pins and the chain-end D pins at 0, as in functional mode.

The project's own checks on R07: twins, outline, TopMetal2, abutment, scan
shift and capture, and the four-state simulation pass. Clock skew and the
Liberty arc bound fail (``signoff/pending``).
