R07: SRAM layouts in the stream
===============================

The macro contains four ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` and one
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` from the PDK. The flow's merge step
(``def2stream.py``) reads the standard-cell stream and both SRAM streams into
one layout, and KLayout adds the contents of a cell to any earlier cell of the
same name. The two SRAM streams name 82 cells alike. All 82 have the same
layout in both files, but eight are empty, and 22 call their vias under
different names (``VIA_M2_M1_db_0x0283be9b`` in the 2048x64 file against
``M2_M1_CDNS_686139064676`` in the 1024x64 file, for example). In the R07
stream each of the 74 shared cells that has contents holds the shapes and
instances of both files. Every shape in them is drawn twice, the 22 call both
sets of vias, and the tree of each SRAM holds 192 cells against the kit's 142
and 139. Flattened, both SRAMs still cover exactly the kit's polygons on all
27 layers, so R07's stream carries the right SRAM geometry with doubled shapes
and cell trees that are not the kit's. A clash of real contents would have
been merged in the same way. Sign-off's DRC and LVS treat the kit's SRAMs as
black boxes and do not see this.

Check
-----

``scripts/check_sram_cells.py`` finds each kit SRAM master in a stream and
compares its cell tree with the kit's own GDS of that macro, cell by cell. The
cells are paired by their placement in the parent rather than by name, which
lets renamed copies be checked. In each pair the shapes of every GDS layer and
datatype are compared as counted sets (boxes and polygons as normalized
polygons, paths, and texts with their string and placement), together with
every instance's transformation and array. The comparison is exact, and a
doubled shape counts as a difference. The check exits with 1 on any difference
and names the cells, and with 2 when it cannot read its inputs. ``make
check-sram-cells`` runs it on ``build/views/crimper_sfc.gds``.

Fix
---

``flow/sram_gds.py`` writes copies of both SRAM streams to
``build/sram_gds/``, in which every cell below the top cell carries the
macro's name as a prefix (133 cells renamed in the 2048x64 and 130 in the
1024x64). The top cells keep their names, since the netlist, the LEF and
sign-off use them. The eight empty ``RM_IHPSG13_1P_BITKIT_16x2_*`` cells keep
theirs as well, because the platform's ``GDS_ALLOW_EMPTY`` pattern names them
and the merge fails on any other empty cell. ``ADDITIONAL_GDS`` in
``flow/config.mk`` points at the copies, and ``make sram-gds`` is a
prerequisite of ``flow-final``.

The generator keeps the copies while its own content and the kit's streams are
unchanged, and it writes no time stamps, which makes two runs give the same
bytes. It is an input of the final stage in ``flow/stage_keys.py``, and a
change to it reruns the merge. The change to ``flow/config.mk`` alters the
synthesis key, and the next flow run of a variant starts from synthesis.

Results
-------

The merge step of the flow ran once more on R07's ``6_final.def`` through
ORFS's own ``do-gds-merged`` recipe, with its output and log sent to
``build/sram_gds_check/`` (14 s)::

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
      FLOW_VARIANT=base GDS_MERGED_FILE=$PWD/build/sram_gds_check/6_1_merged.gds \
      LOG_DIR=$PWD/build/sram_gds_check do-gds-merged

.. list-table::
   :header-rows: 1

   * - Stream
     - 2048x64 cells that differ
     - 1024x64 cells that differ
     - Verdict
   * - R07 ``6_final.gds`` (also ``build/views/crimper_sfc.gds``)
     - 74 of 142
     - 74 of 139
     - FAIL
   * - R07 ``6_final.def`` merged with the copies
     - 0 of 142
     - 0 of 139
     - PASS

Lines from the reports::

    check_sram_cells: RM_IHPSG13_1P_1024x64_c2_bm_bist: differs in RM_IHPSG13_1P_BLDRV: 0 shapes missing, 210 extra, 0 instances missing, 29 extra
    check_sram_cells: FAIL RM_IHPSG13_1P_2048x64_c2_bm_bist: 74 of 142 kit cells differ
    check_sram_cells: FAIL 2 of 2 SRAMs differ from the kit (3.0 s)

    check_sram_cells: RM_IHPSG13_1P_2048x64_c2_bm_bist: kit 142 cells, stream 142 cells
    check_sram_cells: RM_IHPSG13_1P_2048x64_c2_bm_bist: ok, every cell matches the kit
    check_sram_cells: PASS 2 SRAMs match the kit cell by cell (3.5 s)

As a cross-check, both SRAMs of each stream were flattened and compared with
the kit's by XOR on each of the 27 layers (texts excluded). Neither stream
differs from the kit there, because R07's extra shapes all lie on the kit's
own. This takes 177 s and 86 s on the new stream and several minutes on R07's,
against under 4 s for the check. The rest of the new stream equals R07's: the
top cell's shapes and instances and all 71 cells outside the SRAM trees.

Not run
-------

The flow was not rerun, so R07's ``6_final.gds`` and the hand-off views still
hold the doubled cells, and ``make check-sram-cells`` fails on them until the
final stage runs again. Sign-off's DRC and LVS did not run on the new stream.
The kit's streams and the copies are compared as KLayout reads them, so a
record that its reader drops would not be seen.
