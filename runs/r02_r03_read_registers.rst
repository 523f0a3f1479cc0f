R02 and R03: SRAM read-data registers
=====================================

R02 placed the real RTL (12 multipliers) with the read-data registers left to
the placer. Global placement pulled several of them away from their macro,
and the 2048-word read path lost its margin in repeaters::

    u_symbol_bank0.u_macro/A_DOUT[8]  9.576
    wire8437/X (sg13g2_buf_16)        1.361   11.466
    u_symbol_bank0.rdata[8]/D                 11.547   slack -0.835

Cause: ``A_DOUT`` also fed the BIST compare, which pulled the net east. Fix:
``flow/read_registers.tcl`` places each read-data register fixed on the first
two rows past the halo, at its own ``A_DOUT`` pin, alternate bits on
alternate rows. A first attempt from the macro-placement hook pinned two rows
across the symbol banks, because the row cutting does not cut occupied rows;
``scripts/check_floorplan.py`` caught it as cells in the halo.

.. list-table::
   :header-rows: 1

   * - Figure
     - R02
     - R03
   * - setup endpoints failing before repair
     - 1,040
     - 283
   * - WNS after placement repair
     - -0.835 ns
     - -0.068 ns
   * - TNS
     - -30.10 ns
     - -0.26 ns
   * - shift WNS (slow)
     - not run
     - +0.334 ns
   * - fast-corner setup WNS
     - not run
     - +1.800 ns
   * - utilization
     - 54.3%
     - 54.6%
   * - combiner cells in the band
     - 99%
     - 99%

R03 meets the placement target (no worse than -0.57 ns, 5% of the period).
Its worst path is a 16x16 derotation multiply from the history read register
into ``u_interpolator/rotate_ic[28]`` (-0.068 ns). ``make ci-flow`` and
``signoff run --early`` passed on R03 (lock, constrained, exceptions and sdc,
18,722 timed endpoints). Congestion was not measured, because no global route
had run.

.. image:: images/r03_place.png
   :width: 100%

The four banks form two columns flush with the north and south edges, the
pilot history sits in the south-east corner, and the combiner fills the band
between the columns.
