R07: hand-off checks of the four-instance row
=============================================

The chip places four Crimper-SFC instances side by side at x = n × 3333.96 µm,
all in R0, with no routing between them. These checks ran on the hand-off views
of run R07 (``build/views``, written by ``make views`` from the routed
database ``6_final.odb``) through the targets of ``views/handoff.mk``. Four
abstracts and four streams were placed in a row, the twins were matched at the
three seams, and the kit's KLayout DRC deck ran on a strip around each seam.

.. list-table::
   :header-rows: 1

   * - Target
     - Verdict
     - Figures on R07
     - Run time
   * - ``check-pin-order``
     - PASS
     - 332 signal pins (128 west, 32 south, 128 east, 44 north), 2 supply pins with 44 TopMetal1 straps each
     - under 1 s
   * - ``check-row``, abstract
     - PASS
     - 384 twin pairs met (128 at each seam), 0 offending shapes
     - 7 s for both parts
   * - ``check-row``, stream
     - PASS
     - 384 twin pairs met, 1094 shapes within 5 µm of each seam, 0 offending shapes
     -
   * - ``check-seams``
     - PASS
     - 0 markers within 30 µm of each of the 3 seams
     - 660 s and 745 s in two runs, with ``check-row`` (about 650 s and 735 s a seam, 3 seams at once, 1 thread each)
   * - ``handoff-bad-inputs``
     - PASS
     - every check failed on its bad input
     - 103 s

Lines from the reports::

    check_row: abstract: 384 twin pairs met over 3 seams, 0 offending shapes
    check_row: stream seam 1 at x = 3333.960 µm: 1094 shapes within 5.000 µm, 128 twin pairs met, 0 offending shapes
    seam_drc: seam 1 at x = 3333.960 µm: 0 markers within 30 µm, 2337 beyond it, deck exit 1, 736 s
    seam_drc: 0 markers within the judged strips, 7011 beyond them, 739 s in all
    bad_inputs:   | seam_drc:   seam 1 M3.b at (3333.837, 958.590; 3335.083, 958.760)
    bad_inputs: 4 of 4 checks failed on their bad input


Row check
---------

``scripts/check_row.py`` judges each layer on both sides of a seam. Every
east-edge pin must meet its west twin on the same layer with the same shape,
and any other shape of one instance that touches, overlaps or comes closer
than the layer's minimum spacing to a shape of its neighbour is an offence.
The spacings are the kit's rule values for rules ``M1.b`` (0.18 µm), ``M2.b``
to ``M5.b`` (0.21 µm), ``V1.b`` to ``V4.b`` (0.22 µm), ``TV1.b`` (0.42 µm),
``TM1.b`` (1.64 µm), ``TV2.b`` (1.06 µm), ``TM2.b`` (2.0 µm) and, for the
front-end layers, ``Act.b``, ``Gat.b``, ``Cnt.b``, ``pSD.b`` and ``NW.b``.
Layers without a spacing rule in that list are judged for contact and
overlap only. Every stream shape must also lie inside its own outline.

The abstract has an obstruction over the whole die on Metal1 to TopMetal1, so
the obstructions of two neighbours always meet along the seam. The abstract
part therefore judges pins against pins and against the neighbour's
obstruction, and the stream part judges the metal itself.


Memories in the stream
----------------------

The R07 stream contains both SRAM macros, but not as the kit's layouts. The two
kit GDS files name 82 cells alike, 22 of them with different contents, and the
merged stream holds one cell of each name with the shapes and instances of
both. Against the kit, ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` differs in 74 of
its 142 cells and ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` in 74 of its 139.
Sign-off's DRC and LVS treat kit memories as black boxes, so they do not see
this. ``check_row.py`` therefore replaces both memories in
``build/handoff/row4.gds`` with the kit's own layouts, and renames the cells
that the second one shares with the first. The hand-off stream itself is still
the merged one and must be fixed where the views are streamed before it goes to
the chip team.


Seam DRC
--------

``scripts/seam_drc.py`` cuts a window of ±55 µm around each seam over the
full height (plus 25 µm above and below) out of ``row4.gds`` and runs the
kit's ``run_drc.py`` on it in deep mode with the main and extra rules. The
extra rules take most of the time, about 11 minutes a window against under 2
for the main rules, and the machine was shared with other jobs. Markers
within 30 µm of the seam count. The 30 µm cover the longest interaction
distance among the rules that apply to this layout, the latch-up distances
``LU.a`` and ``LU.b`` of 20 µm (the macro draws no pads, seal ring,
TopMetal2, MIM or fill, and density is not judged). The 25 µm beyond the
judged strip keep the false markers of the cut edge away from it. The 1024x64 memory in the west instance ends 11.88 µm
from the seam and the 2048x64 in the east instance starts 11.52 µm from it, so
both memory edges lie inside the judged strip.

The 2337 markers of each window that were not judged are all within 0.6 µm
of the cut edge, except 36 ``metal1_pin_Offgrid`` markers at 46.7 µm from the
seam. Those are off-grid Metal1 pin corners in the kit's
``RM_IHPSG13_1P_BLDRV`` cell inside the memories, and belong to the kit's
layout rather than to the seam.

Density rules were not run, because the chip's fill sets the density across
the seams. The antenna rules of the deck were not run either (the routed
macro's antennas are judged by sign-off).


Bad inputs
----------

``tests/handoff/run_bad_inputs.py`` moved ``e_bist_done`` up by one Metal3
track (0.42 µm) in a copy of the abstract, and pulled a Metal3 wire 2 µm
across the east edge of a copy of the stream, 0.17 µm beside the neighbour's
``w_scan_in[4]`` pin. The pin-order check failed on the moved offset, the row
check on the unmatched twin (and its 0.12 µm gap) and on the wire outside its
outline and under ``M3.b``, and the seam DRC on ``M3.b`` at all three seams.
The seam DRC in this test runs the main rules only.


What was not checked
--------------------

* The outer edges of the row (west of instance 0 and east of instance 3),
  which face the chip.
* Orientations other than R0, and any spacing between instances.
* Density, and the deck's antenna rules.
* The interior of each macro, which sign-off's DRC covers.
* The abstract against the stream and the database, which
  ``scripts/check_twins.py`` covers for the twins.
