Crimper-SFC specification
=========================

Crimper-SFC is the space-frequency combiner of a four-channel DVB-T2
receiver for transmitter-network monitoring. It takes the 8K carriers of one
RF channel from the FFT, estimates the channels H1 and H2 of the two MISO
transmitters from the scattered pilots, tracks the common phase, and combines
each Alamouti pair into two cells with a channel-power weight for the
demapper. The block is hardened as an IHP SG13G2 macro of five SRAMs and
about 50,000 standard cells after synthesis (49,775 in the release 2.0
flow, against a first estimate of 31,000), with an 87.5 MHz core clock
(11.428 ns), and the chip abuts four copies in a row, one per RF channel.

The output is bit-exact against the reference model in ``model/``. Every
format, rounding step and ordering rule that the model and the RTL share is
fixed in this document. What you can observe at the pins and registers is
specified in the interface description, and the chip-level view of the row
is in the integration notes.

This document describes release 2.0, the block that the chip receives.
Release 2.0 is implemented once from RTL. It has release 1.2's function,
which is release 1.1's with a weight threshold for the decision-directed
term, and it adds a buffer at every port pin, spare-cell clusters for a
later metal-only change, and a layout revision in the ``ID`` register. The
ports, the pin shapes and order, the outline, the macro places and the
locked limits are those of release 1.2. The earlier releases are described
at the end.

The standard cited throughout is ETSI EN 302 755, *Digital Video
Broadcasting (DVB); Frame structure channel coding and modulation for a
second generation digital terrestrial television broadcasting system
(DVB-T2)*.


Data flow
---------

A data symbol passes through three phases. They overlap only in that the
input of the next symbol runs during the combining pass of the current one.

Input
   Carriers arrive on the south port (``s_carrier_``) in carrier order,
   k = 0 to Kmax. ``carrier_in`` counts the carrier index k and the symbol
   index l, and ``pilot_map`` classifies each carrier as a scattered,
   continual, edge or frame-closing pilot, or as a data cell. Data cells are
   packed two to a word (one Alamouti pair) into the symbol buffer. Pilots go
   to ``pilot_unit``, which removes the reference sign and the boost and
   stores the raw observation in the pilot history. Continual pilots are also
   correlated against their previous observation, which they then replace.

Interpolation
   After the last carrier the carrier port is stalled. ``phase_tracker``
   turns the continual-pilot correlation into the symbol's rotation and forms
   the phase Φ(l). ``interpolator`` derotates the history positions written
   in this symbol by Φ(l) and writes them back (phase A). It then forms H1
   and H2 from adjacent grid positions, interpolates both to every pair's
   carrier, computes the weight W, and writes one channel word per pair
   (phase B).

Combining
   ``combiner`` reads each pair's symbol word and channel word, derotates by
   Φ(l), and emits two cells on the north port (``m_cell_``). ``phase_tracker``
   slices every accepted cell for the decision-directed term θdd(l), which is
   applied from the next symbol. The carrier port is ready again from the
   first cycle of the pass.

The carrier port is stalled during interpolation because the next symbol's
pilots would overwrite history words that are still being read.

Symbol schedule
~~~~~~~~~~~~~~~

The steps below repeat for every data and frame-closing symbol.

1. Input of symbol l. Its end is the acceptance of carrier Kmax, or a
   start-of-symbol beat that arrives before it (a short symbol).
   ``s_carrier_tready`` is low from the cycle after the end.
2. When the combining pass of the previous symbol has ended (its last cell
   accepted) and ``pilot_unit`` has drained, ``phase_tracker`` computes
   θcp(l), Φ(l), and cos Φ(l) and sin Φ(l).
3. ``interpolator`` runs phase A and then phase B.
4. At the end of interpolation the combining pass of symbol l starts, and
   ``s_carrier_tready`` rises in the same cycle. The first read address of
   the pass is issued in that cycle.

The time budget per symbol is derived from the slowest allowed input. An 8K
symbol at 10 MHz bandwidth with guard interval 1/128 lasts 8,256 elementary
periods of 7/80 µs, which is 722.4 µs or 63,210 core cycles. The largest
symbol is PP5 in extended carrier mode, with 3,364 pairs (6,728 cells). At 6
multipliers its combining pass takes 2C + 7 = 13,463 cycles. The input of the
next symbol, at most 6,913 cycles at one carrier per cycle, runs during the
pass, but its interpolation waits for the end of the pass. Interpolation takes
two history accesses for each written word in phase A and about one cycle per
pair in phase B. In the bench's workload run (``+test=workload``, four such
symbols back to back, one carrier a cycle, the sink always ready), the pass
starts follow each other every 17,211 to 17,214 cycles, which gives a margin
of 3.67 over the symbol. With ``MULTIPLIERS`` = 12 the pass takes C + 7
cycles, and the same run gives 10,635 to 10,640 cycles, a margin of 5.94. The
throughput therefore grows with the multiplier count, as required. A history
clear adds 1,024 cycles when it runs.

Symbol types and frame position
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_carrier_tuser[0]`` marks carrier 0 of a symbol and ``s_carrier_tuser[1]``
marks the start of a frame. ``tuser[1]`` counts only on a beat that also has
``tuser[0]`` set. A frame start sets l = 0, and every further start of
symbol adds one. l is a 9-bit count. It wraps from 511 to 0 if no frame start
arrives, and the wrapped symbols 0 and 1 are then treated as P2.

The type of symbol l is decided at its start, in this order:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Type
     - Condition and treatment
   * - P2
     - l < 2 (8K always has two P2 symbols). Every carrier is accepted and
       ignored. The history is unchanged, no cells are produced, the port
       stalls only while the start beat is decoded, and the symbol does not
       count as a combined symbol.
   * - Frame closing
     - l = L_F − 1 with ``fcs_enable`` set. Combined, with frame-closing
       pilots and no continual pilots.
   * - Data
     - Every other symbol, including symbols counted past L_F − 1 without a
       new frame start. Combined.

L_F is the ``frame_symbols`` field, the number of symbols in a frame
including the two P2 symbols. L_F − 1 is taken modulo 512. Until the first
frame start after a reset or after BIST, every symbol is treated as P2, and
beats that arrive before the first start of symbol are accepted and
discarded.

Short and long symbols
~~~~~~~~~~~~~~~~~~~~~~

A start of symbol that arrives before carrier Kmax ends the current symbol
early. The beat is accepted and held in ``carrier_in``, and the short symbol
is processed with what arrived: pilot positions that were not received keep
their old history values, and phase A derotates only positions with
j·Dx ≤ last_k. An odd last data cell is dropped. ``EVENTS[0]`` is set.

Carriers that arrive after Kmax and before the next start of symbol are
accepted and discarded, and ``EVENTS[1]`` is set. Because the port is
stalled after Kmax, these beats are accepted from the start of the combining
pass onwards.

Both events are set for every symbol, including P2 symbols and the symbols
ignored before the first frame start, but only data and frame-closing
symbols stall the port at their end.

Per-symbol configuration
~~~~~~~~~~~~~~~~~~~~~~~~

Each symbol carries its own copy of the configuration
(``crimper_pkg::symbol_config_t``), taken from ``CONFIG``, ``FRAME`` and
``DDWEIGHT`` in the cycle in which its start-of-symbol beat is accepted.
``carrier_in`` and ``pilot_unit`` use it during input, and ``interpolator``,
``combiner`` and the slicer take that copy over when the symbol reaches them,
so a register write never splits a symbol. The copy travels in
``crimper_pkg::symbol_info_t`` together with the symbol index, the type, the
number of pairs written and the highest carrier index received (last_k).

.. list-table:: symbol_config_t, most significant field first
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Bits
     - Meaning
   * - ``dd_min_weight``
     - 16
     - lowest weight W of a cell that the slicer counts
   * - ``frame_symbols``
     - 9
     - L_F, symbols per frame including two P2 symbols
   * - ``fcs_enable``
     - 1
     - symbol L_F − 1 is a frame-closing symbol
   * - ``dd_enable``
     - 1
     - decision-directed term enabled
   * - ``rotated``
     - 1
     - rotated constellation (the decision-directed term is then off)
   * - ``constellation``
     - 2
     - 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
   * - ``extended``
     - 1
     - 0 normal carrier mode (Kmax = 6816), 1 extended (Kmax = 6912)
   * - ``pattern``
     - 2
     - 0 PP2, 1 PP3, 2 PP4, 3 PP5

History clear
~~~~~~~~~~~~~

The pilot history is cleared after a core reset, when BIST is disabled, and
at the start of a data or frame-closing symbol whose ``pattern`` or
``extended`` differs from that of the last data or frame-closing symbol
taken since the previous clear. The start beat that triggers a clear is
accepted, because its configuration decides the clear, and carrier 0 is held
until the clear ends. ``pilot_unit`` writes zero to all 1,024 words, one per
cycle, while ``s_carrier_tready`` is low. After a clear the phase
state restarts: the first combined symbol takes Φ = 0, θcp = 0 and
θdd = 0, and no continual pilot is correlated in it. The decision-directed
term stays 0 until Dy symbols have been interpolated (see the slicer). A pass that is running
when a clear starts finishes with its own phase, and its θdd is not applied.
No output can therefore depend on a history word that was never written.


Pilot map
---------

The pilot positions, boosts and reference sequence follow clause 9.2 of the
standard. Only 8K and the patterns PP2 to PP5 are supported.

Grid and scattered pilots
~~~~~~~~~~~~~~~~~~~~~~~~~

Every carrier with k mod Dx = 0 is a grid position j = k / Dx. There are
Ng = Kmax / Dx + 1 positions, an odd number in every case, so the last
position jmax = Ng − 1 is even. In a data symbol, carrier k is a scattered
pilot when k mod (Dx·Dy) = Dx·(l mod Dy) (clause 9.2.3). The rule holds
unchanged in extended carrier mode because K_ext = 48 is a multiple of Dx·Dy
for every supported pattern.

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 12 12 14 14 10 10

   * - Pattern
     - Dx
     - Dy
     - A_SP
     - G_SP
     - Ng normal
     - Ng extended
     - M normal
     - M extended
   * - PP2
     - 6
     - 2
     - 4/3
     - 3072
     - 1137
     - 1153
     - 568
     - 576
   * - PP3
     - 6
     - 4
     - 7/4
     - 2341
     - 1137
     - 1153
     - 568
     - 576
   * - PP4
     - 12
     - 2
     - 7/4
     - 2341
     - 569
     - 577
     - 284
     - 288
   * - PP5
     - 12
     - 4
     - 7/3
     - 1755
     - 569
     - 577
     - 284
     - 288

A_SP is the scattered-pilot boost of clause 9.2.3, G_SP = round(4096 / A)
is the gain that removes it, and M = (Ng − 1) / 2 is the number of H points.

Edge, continual and frame-closing pilots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Carriers 0 and Kmax are edge pilots (clause 9.2.5) with the scattered-pilot
boost. Continual pilots (clause 9.2.4) sit at the carriers that Annex G lists
for 8K and the pattern, with the additional carriers of extended carrier
mode, and have the boost A_CP = 8/3 (G_CP = 1536). A frame-closing symbol carries a pilot at
every grid position (clause 9.2.7) with the scattered-pilot boost, edge
pilots at carriers 0 and Kmax, and no continual pilots.

The continual-pilot list is held in ``continual_pilot_rom`` in ascending
carrier order, so slot c is the c-th continual pilot of the pattern. The
extended list is the normal list, at the same carriers, followed by the
extra carriers. No continual pilot lies at carrier 0 or Kmax.

.. list-table:: Continual-pilot slots
   :header-rows: 1

   * - Pattern
     - Normal
     - Extended
   * - PP2
     - 46
     - 50
   * - PP3
     - 43
     - 45
   * - PP4
     - 46
     - 48
   * - PP5
     - 46
     - 46

When a carrier belongs to more than one class, the boost is that of the
first class in the order scattered, edge, continual. A continual-pilot
carrier that carries a scattered, edge or frame-closing pilot in a symbol
still feeds its continual-pilot slot.

Reference sequence
~~~~~~~~~~~~~~~~~~

Each pilot carries (1 − 2r)·A, with r = w_k ⊕ pn_l (clause 9.2.2).

w_k is the symbol-level PRBS of clause 9.2.2, generated by X^11 + X^2 + 1
from an all-ones register at every symbol start and stepped once per
carrier. As a sequence, w[n] = 1 for n < 11 and w[n] = w[n − 11] ⊕ w[n − 9],
so the first outputs are eleven ones followed by nine zeros. The sequence is
anchored to the extended band: in extended carrier mode carrier k uses w[k],
and in normal mode carrier k uses w[k + 48].

pn_l is chip l of the frame-level PN sequence of the same clause, with l = 0
for the first P2 symbol. ``pn_rom`` holds its first 512 chips, which covers
every value of l. Read most significant bit first, the first 32 chips are
0x4DC2AF7B.

Second transmitter
~~~~~~~~~~~~~~~~~~

Clause 9.2.8 modifies the pilots of the second MISO transmitter. The
receiver relies on these sign rules:

* Scattered and frame-closing pilots are inverted at odd j.
* Edge pilots are inverted in odd symbols.
* Continual pilots are inverted at odd k / Dx when they lie on a grid
  position, and are never inverted otherwise, so their sign depends on k
  alone.

An observation at an even grid position is therefore H1 + H2, and at an odd
one H1 − H2, except at edge pilots in odd symbols.

Pilot-history writes
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Written when
   * - Grid position j
     - Scattered and frame-closing pilots always. Edge positions (j = 0 and
       jmax) only when l is even, because an edge pilot in an odd symbol has
       the opposite Tx2 sign to the grid.
   * - Continual-pilot slot c
     - Whenever the slot's carrier carries any pilot in this symbol. In a
       frame-closing symbol this is only the slots with k mod Dx = 0.

Continual-pilot correlation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is correlated only if its carrier carried a pilot in this symbol and
in the previous combined symbol. After a frame-closing symbol only the slots
with k mod Dx = 0 qualify, and nothing is correlated in the first symbol
after a clear. Every correlation therefore measures the rotation over exactly
one combined symbol. P2 symbols do not count, so after a frame-closing
symbol the rotation spans the two P2 symbols as well.

Band edges
~~~~~~~~~~

H point m is formed from grid positions 2m and 2m + 1 and lies at carrier
loc(m) = 2m·Dx + Dx/2. The last position jmax has no partner and is never
used for interpolation. Pairs below loc(0) take H point 0 and pairs at or
above loc(M − 1) take H point M − 1, without extrapolation.


Number formats
--------------

Every rounding is to nearest with ties away from zero, on an arithmetic
shift:

   round(v, n) = (v + 2^(n−1) − (v < 0 ? 1 : 0)) >>> n

Every narrowing saturates: sat_W clamps to [−2^(W−1), 2^(W−1) − 1] and
satu_W to [0, 2^W − 1]. Sums and products are kept at full width between the
steps listed below. The scale column gives the value for a transmitted unit
pilot through a channel h, taking an input of 2048·A·h for a pilot of boost A
and 2048·h·d for a data cell d of unit mean power.

.. list-table::
   :header-rows: 1
   :widths: 18 14 44 24

   * - Quantity
     - Format
     - Rule
     - Scale
   * - Carrier x, cell R
     - 12-bit signed I, Q
     - from the port
     - 2048·A·h, 2048·h·d
   * - Stored pilot P
     - 16-bit signed I, Q
     - sat16(round(s·x·G, 10)), s = ±1 the reference sign, G = G_SP or G_CP
     - 8192·h
   * - Derotated pilot P'
     - 16-bit signed
     - P'I = sat16(round(PI·c + PQ·s, 14)),
       P'Q = sat16(round(PQ·c − PI·s, 14))
     - 8192·h
   * - H point
     - 16-bit signed
     - H1 = round(P(2m) + P(2m+1), 1), H2 = round(P(2m) − P(2m+1), 1)
     - 8192·h1, 8192·h2
   * - Interpolated H
     - 16-bit signed
     - sat16(H_m + round((H_(m+1) − H_m)·wgt, 10))
     - 8192·h
   * - Channel word H1, H2
     - 12-bit signed
     - sat12(round(H, 2))
     - 2048·h
   * - Weight W
     - 16-bit unsigned
     - satu16(round(H1I² + H1Q² + H2I² + H2Q², 4)) on the 12-bit values
     - 262144·ρ
   * - cos Φ, sin Φ
     - 16-bit signed, Q1.14
     - CORDIC rotation
     - 16384
   * - Products X', Y'
     - full width
     - round(X, 8), round(Y, 8) per component
     - 16384·ρ·d
   * - Cell S
     - 12-bit signed I, Q
     - sat12(round(·, 15)) of the rotation sum
     - 8192·ρ·d
   * - Angles
     - 16-bit
     - 2^16 = 2π, arithmetic modulo 2^16
     -

Here ρ = \|h1\|² + \|h2\|², so a cell is W·d/32 for an ideal channel. A
pilot observation is h1 ± h2 at 2048·A, so the continual-pilot boost of 8/3
limits \|h1 ± h2\| to about 0.375 before the input saturates. The scaling of
the channel word, the weight and the cell is chosen to use the output widths
at that limit.


Phase tracking
--------------

The phase of symbol l is

   Φ(l) = Φ(l_prev) + θcp(l) + θdd(l_prev)   (modulo 2^16)

where l_prev is the previous combined symbol. θcp(l) is the rotation of the
continual pilots against l_prev, and θdd(l_prev) is the residual rotation
measured on the cells of l_prev after their own derotation. Pilots are
stored raw and derotated by Φ of the symbol in which they were written, so
the whole history holds one phase reference, that of the first symbol after
the last clear.

θcp
~~~

The correlation sums, over every correlated slot, the product of the new
observation and the conjugate of the stored one:

   re += PI·PpI + PQ·PpQ,   im += PQ·PpI − PI·PpQ

in 40-bit signed accumulators, where P is the new value and Pp the stored
one. θcp(l) is the vectoring angle of the normalised sum. It is 0 when no
slot was correlated or the sum is zero.

CORDIC
~~~~~~

One iterative CORDIC in ``phase_tracker`` serves both angles and the
rotation. The angle table is a_i = round(atan(2^−i)·65536 / (2π)) for
i = 0 to 15. Both modes use 21-bit working registers and arithmetic right
shifts, and every iteration uses the x, y values from before it on both
right-hand sides.

A complex sum (40-bit for θcp, 32-bit for θdd) is normalised before
vectoring. With m = max(\|x\|, \|y\|) and n = bitlength(m) − 16, both
components are shifted right by n when n > 0 and left by −n when n < 0, so
that m ends in [2^15, 2^16) and both fit in 18-bit signed. A zero sum has
the angle 0.

Vectoring of (x, y), both 18-bit signed:

1. If x and y are both 0, the angle is 0.
2. If x < 0, negate x and y and start with z = 0x8000, otherwise z = 0.
3. For i = 0 to 15, if y ≥ 0 then x, y, z = x + (y >>> i),
   y − (x >>> i), z + a_i, else x, y, z = x − (y >>> i), y + (x >>> i),
   z − a_i.
4. The angle is z modulo 2^16.

Rotation by an angle t:

1. If t is in [0x4000, 0xC000), start with x = −9949 and z = t − 0x8000,
   otherwise with x = 9949 and z = t, taking z as 16-bit signed. y = 0.
2. For i = 0 to 15, if z ≥ 0 then x, y, z = x − (y >>> i),
   y + (x >>> i), z − a_i, else x, y, z = x + (y >>> i), y − (x >>> i),
   z + a_i.
3. cos = sat16(x), sin = sat16(y).

The start value 9949 is 16384 divided by the CORDIC gain, so the result is
in Q1.14.

Slicer and decision-directed term
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slicer runs on every cell accepted at ``m_cell_`` in a combined symbol
whose configuration has ``dd_enable`` = 1 and ``rotated`` = 0. Because a
cell is W·d/32, the decision grid is scaled by the cell's own weight:

   U = (W·G_c + 2^15) >> 16

.. list-table::
   :header-rows: 1

   * - Constellation
     - Levels per axis L
     - g
     - G_c = round(2^12·g)
     - Lowest W with U ≥ 1
   * - QPSK
     - 2
     - 1/√2
     - 2896
     - 12
   * - 16-QAM
     - 4
     - 1/√10
     - 1295
     - 26
   * - 64-QAM
     - 8
     - 1/√42
     - 632
     - 52
   * - 256-QAM
     - 16
     - 1/√170
     - 314
     - 105

A cell with U = 0 is skipped, and so is a cell whose weight W is below
``dd_min_weight`` of its symbol's configuration. For each axis value v (SI
or SQ), the decision is d = 2a + 1 with a = floor(v / U), a true floor for
negative values, clamped to [−L/2, L/2 − 1]. The error sums are

   E_re += SI·dI + SQ·dQ,   E_im += SQ·dI − SI·dQ

in 32-bit signed accumulators that saturate. θdd is the vectoring angle of
the normalised (E_re, E_im), or 0 when no cell was counted or both sums are
0. It is applied from the next combined symbol.

θdd is forced to 0 unless at least Dy combined symbols, this one included,
have been interpolated since the last history clear. A counter reset by the
clear and saturating at 4 keeps track. Decisions on a history that is still
partly zero would bias Φ and leave mixed phase references in the history.
The counter does not check which positions were written, so after a clear in
the last symbols of a frame, or a short symbol, the term can start on a
partly zero history.

Weight threshold
~~~~~~~~~~~~~~~~

Deep-faded cells carry the least reliable decisions. Their error terms are
small, because the grid is scaled by the weight, but at low SNR they can
still bias θdd. ``dd_min_weight`` lets software keep them out of the
decision-directed term. It is written in ``DDWEIGHT`` and travels with the
symbol like the rest of the configuration.

The comparison is unsigned, and a cell with W ≥ ``dd_min_weight`` is sliced.
With ``dd_min_weight`` = 0 the slicer counts every cell with U ≥ 1, as release
1.1 did. A cell whose W lies below the lowest W with U ≥ 1 in the table above
is skipped already, so every threshold up to that value (12, 26, 52 or 105,
depending on the constellation) acts like 0. W saturates at 0xFFFF, and a cell
at 0xFFFF is therefore sliced at every threshold, 0xFFFF included. A symbol in
which the threshold skips every cell gives θdd = 0.


Interpolation
-------------

Phase A derotates the history positions that were written in symbol l:

* In a data symbol, the positions with j mod Dy = l mod Dy and
  j·Dx ≤ last_k, and also j = 0 and jmax when l is even.
* In a frame-closing symbol, every position with j·Dx ≤ last_k, except the
  edges j = 0 and jmax when l is odd.

Each affected word is read, its written halves are derotated (P' in the
format table), and it is written back with the bit mask covering only those
halves.

Phase B visits the pairs in order. For pair p with carrier k = k_a from the
symbol word, it finds the H point m below k and the distance d:

* m is the largest index with loc(m) ≤ k, clamped to 0 .. M − 2, and
  d = k − loc(m) clamped to 0 .. 2·Dx.
* If k < loc(0), then m = 0 and d = 0. If k ≥ loc(M − 1), then m = M − 2
  and d = 2·Dx.

The weight is wgt = floor(d·1024 / (2·Dx) + 0.5), a table of at most 25
entries. No entry is a tie, because d·1024 / (2·Dx) is a whole number plus
0, 1/3 or 2/3 for both values of Dx. H1 and H2 are interpolated with the same m and
wgt, and both cells of the pair use the same channel word.


Combining datapath
------------------

Each cell is computed from its own pair's two words, with the phase Φ(l)
held for the whole pass:

   S0 = e^(−jΦ)·H1*·R0 + e^(+jΦ)·H2·R1*

   S1 = e^(−jΦ)·H1*·R1 − e^(+jΦ)·H2·R0*

The products are formed first and rotated after:

.. list-table::
   :header-rows: 1

   * - Term
     - I
     - Q
   * - A0 = H1*·R0
     - H1I·R0I + H1Q·R0Q
     - H1I·R0Q − H1Q·R0I
   * - B0 = H2·R1*
     - H2I·R1I + H2Q·R1Q
     - H2Q·R1I − H2I·R1Q
   * - A1 = H1*·R1
     - H1I·R1I + H1Q·R1Q
     - H1I·R1Q − H1Q·R1I
   * - B1 = H2·R0*
     - H2I·R0I + H2Q·R0Q
     - H2Q·R0I − H2I·R0Q

For cell 0, X = A0 + B0 and Y = A0 − B0. For cell 1, X = A1 − B1 and
Y = A1 + B1. With X' = round(X, 8) and Y' = round(Y, 8):

   SI = sat12(round(c·X'I + s·Y'Q, 15)),   SQ = sat12(round(c·X'Q − s·Y'I, 15))

where c and s are cos Φ(l) and sin Φ(l). Both cells carry the W of their
channel word.

Sizing parameter
~~~~~~~~~~~~~~~~

A cell takes 12 real multiplications, four for each Alamouti product and
four for the rotation. ``crimper_pkg::MULTIPLIERS`` sets the number of real
multipliers in ``combiner`` to 12 or 6.

* With 12, a pair is read once and its two cells leave on consecutive
  cycles, one cell per cycle, so the 6,214 to 6,728 cells of an 8K data
  symbol take as many cycles.
* With 6, a cell leaves every second cycle. The pair is read once for each
  of its cells, so each cell keeps the latency bound, and the next symbol's
  write to that word waits for the second read.

24 multipliers would produce two cells a cycle, which the one-cell north port
cannot carry, so it is not offered. The parameter was set after the first
synthesis (run R01) to whichever value brought the cell count nearest the
planned 31,000: 55,797 cells at 6 against 63,370 at 12. The committed value
is 6.

The planned 31,000 cells were an estimate made before any RTL existed. The
synthesized design is larger, mainly because the interpolator keeps its
frequency windows in registers. The table gives the cells of the committed
RTL by unit, counted by ``flow/unit_cells.py`` from the synthesis report of
run R08, without buffers. Scan, the clock trees and repair add about a third
on top, to about 61,000 placed cells.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Unit
     - Cells
     - Flops
     - Area (µm²)
   * - ``interpolator``
     - 16,262
     - 1,132
     - 203,438
   * - ``combiner``
     - 8,900
     - 550
     - 108,544
   * - ``pilot_unit``
     - 8,875
     - 685
     - 110,529
   * - ``phase_tracker``
     - 7,577
     - 744
     - 96,684
   * - ``carrier_in``
     - 2,389
     - 474
     - 39,773
   * - top level (wrappers, feedthrough and reset registers)
     - 718
     - 352
     - 21,813
   * - ``mbist``
     - 481
     - 32
     - 5,893
   * - ``axil_chain``
     - 465
     - 188
     - 11,512
   * - ``csr``
     - 413
     - 55
     - 5,704
   * - Total
     - 46,080
     - 4,212
     - 603,891

Latency budget
~~~~~~~~~~~~~~

The requirement is that a cell leaves at most 9 cycles after its read
address is issued. With 12 multipliers:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - read address register drives the SRAM pins (the address is issued)
   * - 1
     - SRAM access, 9.0 to 9.3 ns at the slow corner for 2048 words
   * - 2
     - read-data registers at each macro's pin edge
   * - 3
     - bank select and transport register at the combiner
   * - 4
     - Alamouti products (12 × 12 multiply and add)
   * - 5
     - sum, difference and rounding by 8
   * - 6
     - rotation (16 × 18 multiply and accumulate)
   * - 7
     - rounding by 15 and saturation into the output register, cell 0 on
       the port
   * - 8
     - cell 1 on the port

One cycle of the bound is spare. With 6 multipliers each cell takes two
steps, the I components and then the Q components, and leaves 8 cycles after
its own read. The whole pass, address issue included,
stalls only in a cycle in which ``m_cell_tvalid`` is high and
``m_cell_tready`` is low, so the pipeline fills whatever the sink does and
each cell keeps a fixed distance from its address in advancing cycles. The
stall has 6.5 ns from the north pin to the clock-gate enables of the stages.
The read cadence, measured from the pins, is defined in the interface
description. An assertion in ``combiner`` checks the bound on every cell.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Instance
     - Macro
     - Use
   * - ``u_symbol_bank0``, ``u_symbol_bank1``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - symbol buffer, pair p in bank p[0] at address p >> 1
   * - ``u_channel_bank0``, ``u_channel_bank1``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - channel buffer, same banking
   * - ``u_pilot_history``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - grid positions two to a word, then the continual-pilot slots

Two banks of 2048 words hold 4,096 pairs, which covers the largest 8K data
symbol (6,728 cells or 3,364 pairs, PP5 in extended carrier mode). Each
macro sits in a wrapper (``sram_2048x64``, ``sram_1024x64``) that ties A_DLY
high, clocks A_CLK and A_BIST_CLK from the core clock, and
adds the read-data register. That register captures A_DOUT at the edge after
the access, so read data is valid two cycles after the requester's address
register drives the pins, and it holds until the next read. It also captures
BIST reads, and ``mbist`` compares its output.

Word formats
~~~~~~~~~~~~

.. list-table:: Symbol word (pair p)
   :header-rows: 1

   * - Bits
     - Content
   * - 11:0
     - R0 I
   * - 23:12
     - R0 Q
   * - 35:24
     - R1 I
   * - 47:36
     - R1 Q
   * - 60:48
     - k_a, the carrier of the pair's first cell
   * - 63:61
     - 0

.. list-table:: Channel word (pair p)
   :header-rows: 1

   * - Bits
     - Content
   * - 11:0
     - H1 I
   * - 23:12
     - H1 Q
   * - 35:24
     - H2 I
   * - 47:36
     - H2 Q
   * - 63:48
     - W

.. list-table:: Pilot-history word w
   :header-rows: 1
   :widths: 24 76

   * - Words
     - Content
   * - 0 to 576
     - grid positions 2w (bits 31:0) and 2w + 1 (bits 63:32), each as
       I in the low 16 bits and Q in the high 16 bits
   * - 577 to 579
     - unused, zero
   * - 580 to 604
     - continual-pilot slot c in word 580 + (c >> 1), half c[0], same
       layout
   * - 605 to 1023
     - unused, zero

Single-half writes use the bit mask, so no read-modify-write is needed.
Starting the slots on word 580 keeps them clear of the last grid word for
every pattern.

Port use
~~~~~~~~

Each macro has one port, shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Memory
     - Users and priority
   * - Symbol banks
     - ``combiner`` reads (pass l) before ``interpolator`` reads of k_a
       before ``carrier_in`` writes (input l + 1), per bank. ``carrier_in``
       holds one word in a write buffer, and the carrier port stalls only
       when that buffer is full. Pair q of symbol l + 1 may be written only
       when the pass of l is not active or the last read of pair q has been
       issued.
   * - Channel banks
     - ``interpolator`` writes during interpolation and ``combiner`` reads
       during the pass. The two never overlap, because the next
       interpolation waits for the end of the pass.
   * - Pilot history
     - ``pilot_unit`` during input and during a clear, ``interpolator``
       during interpolation. They never overlap.

While the registered BIST enable is 1, and for one cycle after it falls,
every functional port is idle.

The pilot history has one port but a continual pilot needs a read and a
write. ``pilot_unit`` takes at most one pilot per cycle into a four-entry
queue, and the history port performs one access per cycle for the entry at
its head, in this order: the slot read for a correlation, the grid write,
then the slot write. A pilot therefore occupies the port for one to three
cycles. The carrier port stalls only while the queue is full. The stored
slot value is read before it is overwritten, and the correlation product is
formed when the read data returns two cycles later.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 11.428 ns
     - datapath, SRAMs, BIST, the core reset, scan and the BIST crossing
   * - ``axil_clk``
     - 22.856 ns
     - ``axil_chain`` and ``csr``. The chip divides it from the core clock,
       so its rising edges fall on every second core edge.

Paths between the two clocks are timed as synchronous, and there is no
synchronizer. Both modes allow 0.3 ns between the arrivals at the two clock
pins, in either direction, because the chip divides ``axil_clk`` and drives
it on a tree of its own. A core signal read by the AXI domain is either a
level or is held for at least two core cycles. A core event for software is a sticky
flag in the core domain, which the AXI domain clears with a toggle.

Resets
~~~~~~

Each domain has its own active-low reset, synchronous to its clock at the
west pin, because it comes from the chip's reset controller or from the west
neighbour's register. Each instance registers it once. The register drives
the domain's reset tree and the east pin (``e_core_rst_n``,
``m_axil_aresetn``). In test mode the internal resets come straight from the
pins, so shifting never resets a flop. Every clock gate that feeds a
register with a reset is enabled while the reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect
   * - Core (``w_core_rst_n``)
     - Clears the datapath, the symbol and frame counters, the phase state,
       the BIST engine, the core-domain status (``STATUS``, ``PHASE``,
       ``DDPHASE``, ``CELLS``, ``BIST_FAIL``, ``EVENTS[1:0]``) and any
       symbol in progress. A history clear starts when the reset ends. If
       BIST is enabled, the clear waits until it is disabled. The register
       values in the AXI domain are kept.
   * - AXI (``s_axil_aresetn``)
     - Returns every register to its reset value, drops outstanding
       transactions, re-enables forwarding and clears ``EVENTS``. The core
       keeps running on the configuration copies it holds, and the next
       start of symbol takes the reset configuration, which can trigger a
       history clear.

No port accepts a transfer while the logic behind it is in reset.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must hold for as many edges as the longest chain it clears. The
register at the west pin delays the reset by one cycle but does not shorten
it.

.. list-table:: Core reset, in core cycles
   :header-rows: 1
   :widths: 70 30

   * - Must clear
     - Edges
   * - every core register, gated or not, in one edge
     - 1
   * - the AXI domain samples core status on every second core edge, so the
       reset state must be held across one AXI period at either phase
     - 2
   * - the east neighbour's reset lags by one cycle, so its
       ``e_bist_done`` and ``e_bist_fail`` reach their reset state one edge
       later
     - 1
   * - Minimum
     - 4

.. list-table:: AXI reset, in AXI cycles
   :header-rows: 1
   :widths: 70 30

   * - Must clear
     - Edges
   * - every AXI-domain register, including the forwarding stages, in one
       edge
     - 1
   * - the east neighbour's reset lags by one cycle, so a response it was
       presenting is withdrawn one edge later
     - 1
   * - the core domain sees the AXI reset as a level for at least one AXI
       period to clear ``EVENTS[1:0]``
     - 1
   * - margin
     - 1
   * - Minimum
     - 4

The minimum is therefore four cycles of the reset's own clock for each
reset. The history clear that follows a core reset is not part of the reset
and runs with the carrier port not ready.

Modes
~~~~~

The timing modes are ``func`` and ``shift``. In ``shift`` both clocks run at
50 ns (20 MHz), which the chip provides by bypassing its divider, the two
reset pins are held inactive by case analysis, and the registered scan
enable and test mode are left free, so that their transitions are timed to
every scan flop, clock gate and reset bypass and to the east pins. In
``func`` they are 0 by case analysis. The flow and the Liberty views leave
them free in ``func`` too, so that their paths get hold repair and their
arcs. The registers that carry the two resets, scan enable, test mode,
BIST enable and BIST start across an instance are not scan flops and have no
reset, so in shift they settle to the tester's held values, and each east
pin follows its west twin one clock later in every mode.


BIST
----

``mbist`` tests the five SRAMs in parallel through their BIST ports with
March C− (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0), solid data
and the bit mask all ones. A run starts on a rising edge of the registered
``bist_start`` while the registered ``bist_en`` is 1. At one operation per
cycle a 2048-word bank takes 10 × 2048 = 20,480 operations, so a run takes
about 20,500 core cycles (0.23 ms).

Done is sticky until ``bist_en`` falls or a new run starts. The fail flag of
each SRAM is sticky until the next run starts or a core reset, so it can
still be read from ``BIST_FAIL`` after BIST is disabled. Results combine along
the row: ``w_bist_done`` is the register of this instance's done AND
``e_bist_done``, and ``w_bist_fail`` the register of its fail OR
``e_bist_fail``.

Enabling BIST stops all functional work. From the first cycle in which the
registered enable (``e_bist_en``) is 1 until one cycle after it falls, the
carrier port is not ready and the functional SRAM ports are idle. No new
cell becomes valid from the second cycle of that window, because the output
register of the first cycle was loaded before the registered enable rose.
A cell that is already valid stays on the port until it is accepted. The
BIST engine touches the SRAMs only after ``w_bist_start``, which must come
at least 2 core clocks after ``w_bist_en``, so the functional ports are idle
before the first BIST access.
All other symbol work is discarded, so an output symbol that was in progress
ends without ``tlast``. When BIST is disabled the history is cleared, and
processing restarts as after a core reset: the frame position is lost, and
symbols are ignored until the next frame start.


Test
----

Full scan covers every flop except the feedthrough registers named above,
the chain-end flops and the SRAMs' BIST enable register
(``bist_enable_delayed``). That register drives ``A_BIST_EN`` of all five
SRAMs, and the macros' datasheet allows no access in the cycle before or
after ``A_BIST_EN`` changes. In a chain it would take shift data and switch
the macros in and out of BIST mode while the shifted enables make accesses,
which the gate-level bench's scan shift caught on trial d1
(``runs/r14_release2.rst``). As a plain flop it takes ``bist_en``, which the
tester holds, in every mode (``flow/scan_replace.tcl``). There are 8 chains, from ``w_scan_in[7:0]`` to
``e_scan_out[7:0]``, arranged by clock domain with no mixing. Chains 0 to 6
hold the core-clock flops, within one flop of each other in length, and
chain 7 the AXI-clock flops. The integration notes give their lengths. The
spare flops are scan flops too, and each joins a chain of its cluster's
clock, stitched by place with the others. Every clock gate takes its test
enable from the registered scan enable, the same signal that the scan flops
see. Each chain ends in a plain flop of its own clock that shifts on every
clock and drives ``e_scan_out``. The serial data across an instance boundary
thus gets the same one-clock delay as the scan enable, and every instance
sees its chain data and scan enable aligned as instance 0 does at the chip
pins. Each chain gains one flop per instance.

The SRAMs are outside the chains and are tested by ``mbist``.


Floorplan
---------

The outline is a rectangle twice as wide as it is tall, at 56% utilization
of standard cells and SRAMs together. The SRAM area is fixed by the kit:
four 2048-word macros of 784.48 × 626.7 µm and one 1024-word macro of
784.48 × 336.46 µm, 2.230 mm² in all. The outline is fixed at RTL freeze by
``flow/floorplan.py`` from the frozen RTL's synthesized area (601,136 µm² and
4,225 flops), grown by 15 µm² a flop for scan and by 18% for repair and the
clock tree, which gives 0.784 mm² (``FLOORPLAN_CELL_AREA`` in
``flow/config.mk``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Derivation at 0.784 mm²
   * - Core area needed
     - (0.784 + 2.230) / 0.56 = 5.382 mm²
   * - Core height
     - √(5.382 / 2) = 1,640.4 µm, rounded up to 435 rows of 3.78 µm,
       1,644.30 µm
   * - Die
     - core height plus two 11.34 µm margins, 1,666.98 µm high and
       3,333.96 µm wide
   * - Core width
     - die width less 11.52 µm on the west and 11.88 µm on the east (whole
       sites), 3,310.56 µm
   * - Planned utilization
     - 3.014 / 5.444 mm² = 55.4%
   * - Measured utilization, run R11
     - 56.0%, with 0.819 mm² of cells after repair

Central band
~~~~~~~~~~~~

The four 2048-word banks form two columns in the west part, the channel
banks flush with the core's north edge and the symbol banks flush with its
south edge, with their pin edges facing a central band. Each macro has a
40 µm halo. The band is the core height less two macro heights and two
halos:

   band = 1,644.30 − 2 × 626.7 − 2 × 40 = 1,644.30 − 1,333.4 = 310.90 µm

It spans y = 678.04 to 988.94 µm in die coordinates. The band narrows by
about 28 µm for every 0.1 mm² of cell area less, so the floorplan script
derives it from the outline, reports the placement density of ``combiner``
there, and fails below 100 µm.

``combiner`` and the read-data registers sit in the band, so no read bus runs
more than about 900 µm.

.. list-table:: Macro placement at the frozen outline (lower-left corner, die coordinates)
   :header-rows: 1

   * - Instance
     - x (µm)
     - y (µm)
     - Orientation
     - Pin edge
   * - ``u_channel_bank0``
     - 11.52
     - 1,028.94
     - R0
     - south
   * - ``u_channel_bank1``
     - 876.00
     - 1,028.94
     - R0
     - south
   * - ``u_symbol_bank0``
     - 11.52
     - 11.34
     - MX
     - north
   * - ``u_symbol_bank1``
     - 876.00
     - 11.34
     - MX
     - north
   * - ``u_pilot_history``
     - 2,537.60
     - 11.34
     - MX
     - north

The kit macros have their pins on the south edge in R0, so the south row is
mirrored to face the band. The second column starts one macro width and two
halos east of the first. The pilot history sits at the east end of the south
edge. The front end (``carrier_in``, ``pilot_unit``, ``interpolator``) fills
the east part, and ``csr``, ``axil_chain`` and ``phase_tracker`` its north
half. Metal1 to Metal4 are blocked over the SRAMs. North-south signals use
the gap between the columns or the east part, and west-east signals may
cross the macros on Metal5.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Edge
     - Pins
     - Placement
   * - South
     - ``s_carrier_*``, ``inst_id``
     - Metal2, between the west part and the pilot history's halo
       (x = 1,795.20 to 2,463.36 µm at the frozen outline)
   * - South
     - ``core_clk``, ``axil_clk``
     - Metal2, just east of symbol bank 1's halo (x = 1,720.32 and
       1,740.48 µm), the point nearest the die centre that is not over a
       macro
   * - North
     - ``m_cell_*``
     - Metal2, above the gap between the channel banks (x = 805.44 to
       867.36 µm at 1.44 µm pitch)
   * - West, east
     - ``s_axil_*``, ``w_*`` and their twins ``m_axil_*``, ``e_*``
     - Metal3, 128 twin pairs at 2.10 µm pitch within the band
       (y = 700.14 to 966.84 µm)

Every west pin and its east twin sit at the same offset, on the same layer
and with the same shape. The core-clock feedthrough registers sit near mid
width, so each side of the crossing has under 1.7 mm of wire. The pin table
in ``doc/pin_order.rst`` is generated from the LEF abstract and gives every
pin's offset. Release 2.0 keeps release 1.2's pins exactly, and
``make check-pin-order`` fails when the abstract of a run differs from the
table.

Port cells
~~~~~~~~~~

Every signal port has a buffer of its own at its pin. An input port drives
only that buffer and an antenna diode beside it, and an output port is
driven only by its buffer, so the chip sees a small, fixed load on every
input and the same kind of driver on every output, whatever logic lies
behind the port. ``flow/port_cells.tcl`` inserts the cells before global
placement and places each buffer and diode, FIRM, on the free sites nearest
the pin's centre, within 40 µm. At global placement of the release 2.0 flow
the farthest stood 36.0 µm from its pin by the script's own measure.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Ports
     - Port cell
     - Antenna diode
   * - Inputs
     - ``sg13g2_buf_2``
     - ``sg13g2_antennanp``
   * - Outputs
     - ``sg13g2_buf_4``
     - none
   * - ``core_clk``, ``axil_clk``
     - ``sg13g2_buf_8``, the root of the clock tree
     - ``sg13g2_antennanp``

The pin nets of the inputs and outputs are dont_touch, and so are the input
buffers and their diodes. The output buffers are not, because an output
buffer's input is a load on a logic net that repair may still buffer, and a
dont_touch load stops that buffering (RSZ-3006). An output buffer is held by
its fixed place and its kept pin net instead. The clock nets stay free,
because the tree builder starts from them. Each clock diode is taken off its
net while the tree is built, because the builder counts it as a sink and its
latency balancer crashed on a sink without an output. ``flow/post_cts.tcl``
puts it back and makes it dont_touch.

The west and east cells stand on the first sites inside the core margin,
and the south cells on the rows above it. The ``m_cell_`` pins lie above the
80 µm gap between the channel banks, which the two 40 µm halos fill up to
the north edge. Without rows there, the nearest free row would be the top of
the central band, about 680 µm below the pins, and each pin's net would hold
about 0.1 pF. The halos are therefore narrowed to 10 µm at the north end of
the gap, where ``flow/rows.tcl`` adds six rows for the cell port:

.. list-table:: Cell port rows
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Rows
     - 6 of 3.78 µm
   * - x
     - 806.40 to 865.92 µm, 124 sites
   * - y
     - 1,629.18 to 1,651.86 µm, one row below the core's north edge
   * - Clearance to the banks
     - 10.40 µm to channel bank 0 and 10.08 µm to channel bank 1, at least
       10 µm after snapping to the site grid
   * - Row length in all
     - 357.1 µm
   * - Port cells there
     - 43 ``sg13g2_buf_4`` and the buffer and diode of ``m_cell_tready``,
       169.0 µm

The rows stop one row short of the core's north edge. A rail on that edge
takes a via from the VDD strap on TopMetal1 above the gap, and the via's
enclosure lengthens that strap's pin by 0.41 µm, which the pin table of
release 1.2 does not allow.

The cells fill under half the rows, so each one finds a site near its pin
column. The banks keep their places, and their sides in the gap carry no
signal pin. The floorplan check allows a cell 10 µm from a macro only in
these rows and holds every other cell to the 40 µm halo.

Input pin capacitance
~~~~~~~~~~~~~~~~~~~~~

An input pin's capacitance in each Liberty view is the port cell's input,
the diode and the stub of wire from the pin to the cell. In the row, every
west and east output drives the twin input of its neighbour and is signed
off with a load of 10 fF. Every input on the west and east edges
(``s_axil_*``, ``m_axil_*``, ``w_*`` and ``e_*``) must therefore hold at
most 10 fF, so that a neighbour's output never sees more than it was signed
off with. The other inputs and the two clock pins must hold at most 20 fF.

The budget is derived from the kit's Liberty pin capacitances. The stub
allowance takes the larger cell figure of the two corners and the wire at
the slow corner, where sign-off reads 1.12 times the nominal capacitance,
which gives 0.205 fF/µm on Metal3 (nominal 0.183) and 0.189 fF/µm on Metal2
(nominal 0.169).

.. list-table:: Pin capacitance budget
   :header-rows: 1
   :widths: 26 10 34 30

   * - Pins
     - Bound
     - Cells, slow / fast corner
     - Left for the stub
   * - West and east inputs
     - 10 fF
     - ``sg13g2_buf_2`` A 2.45 / 2.82 fF, ``sg13g2_antennanp`` 1.12 /
       1.05 fF, together 3.57 / 3.87 fF
     - 6.13 fF, about 30 µm of Metal3
   * - ``s_carrier_*``, ``inst_id``, ``m_cell_tready``
     - 20 fF
     - the same, 3.57 / 3.87 fF
     - 16.13 fF, about 85 µm of Metal2
   * - ``core_clk``, ``axil_clk``
     - 20 fF
     - ``sg13g2_buf_8`` A 8.00 / 9.25 fF and the diode, together 9.12 /
       10.30 fF
     - 9.70 fF, about 51 µm of Metal2

The west and east pins come at 2.10 µm pitch against 3.78 µm rows, so two
port cells share most rows, and a stub runs about 12 to 20 µm from the die
edge. That is 2.5 to 4 fF, and a west or east input then holds about 7 fF.
The south margin is 11.34 µm, and the deepest cell port row starts 34 µm
below the north edge, both well inside their allowance. These stub figures
are estimates from the floorplan.

``scripts/abutment.py`` (``make check-abutment``) reads every input pin's
capacitance from the three Liberty views, against 10 fF for the ``s_axil_*``
and ``w_*`` inputs and 20 fF for the others. It also loads each west and east
output with its neighbour's twin input against the load that the output is
signed off with, which holds the east inputs (``m_axil_*`` and ``e_*``) to
10 fF as well. It then runs ``scripts/port_cells.py`` on the routed
database, which checks each port's cells, their places and their dont_touch
marks, and reports each cell's distance from its pin.

Every output pin of the Liberty views carries a ``max_capacitance`` equal to
the load that the output is signed off with, 10 fF on the west and east
edges and 20 fF elsewhere, so that a chip's timer checks the load on it.


Clock trees
-----------

Each clock enters on the south edge just east of symbol bank 1's halo and
drives its port cell, an ``sg13g2_buf_8`` at its pin. From there the tree
builder lays an H-tree over the sinks of the clock, with ``sg13g2_buf_16``
buffers. Its non-leaf nets are held to Metal4 and above (Metal4 for vertical
runs, Metal5 for horizontal ones), and its leaves drive at most 8 sinks within
60 µm, because the kit's fanout limit of 8 applies to clock nets too. The leaf
nets are routed on the signal layers. The spare flops are added after the
tree, on register leaves or on siblings of them (see Spare flops), and
insertion delay and skew are measured over them like every other register.

Every clock gate is placed at the centre of the registers that it feeds
before the tree is built. The tree builder then builds each gated subtree
where its registers are and takes the subtree's delay into account when it
balances the gate against the free registers. Each SRAM wrapper has two
read-data gates, one for each half of the 64 read-data registers along the
pin edge, so a gated subtree spans 350 µm instead of 760 µm. The SRAM clock
pins are taken off the tree and driven by a buffer at the pins, from the net
that clocks the wrapper's read-data gates, so a macro is never clocked after
its read-data registers.

Trunk spacing
~~~~~~~~~~~~~

The trunk buffers sit every 200 µm. ``flow/trunk_plan.py`` gives the delay of
a repeated trunk stage at the slow corner from the buffer's Liberty tables
and the Metal4 and Metal5 wire values that the tree builder is given:

.. list-table:: ``sg13g2_buf_16`` stages at the slow corner
   :header-rows: 1

   * - Spacing
     - Metal5 delay
     - Metal5 far-end slew
     - Metal4 delay
     - Metal4 far-end slew
   * - 200 µm
     - 0.525 ns/mm
     - 0.036 ns
     - 0.571 ns/mm
     - 0.042 ns
   * - 400 µm
     - 0.301 ns/mm
     - 0.046 ns
     - 0.353 ns/mm
     - 0.061 ns
   * - 600 µm
     - 0.234 ns/mm
     - 0.061 ns
     - 0.293 ns/mm
     - 0.087 ns
   * - 800 µm
     - 0.206 ns/mm
     - 0.082 ns
     - 0.269 ns/mm
     - 0.122 ns

The buffer delay dominates, so a longer spacing shortens the trunk, and the
far-end slew stays under the 0.16 ns held at the leaves up to 800 µm. A
trial at 600 µm (variant c2) moved the latest register only 41 ps earlier,
because most of the insertion delay lies in the lower levels and the gated
subtrees, and it raised the register skew from 0.433 to 0.567 ns, because the
coarser H-tree balances its branches less closely. The 200 µm spacing is
therefore kept. It also keeps every subtree root within the fanout limit.

Skew, balance and slew
~~~~~~~~~~~~~~~~~~~~~~

Skew is taken over the sequential sinks, which are the register clock pins
and the SRAM clock pins. A clock-gate input is a node of the tree, clocked
ahead of its registers by its own delay and its subtree's, and the chip
balances only the registers and SRAMs behind it, so gate arrivals are
reported beside the skew but not counted in it. The targets are a skew of at
most 0.6 ns and an insertion delay of at most 2.7 ns on each clock at the
slow corner, over every sink.

After the tree, every leaf whose sinks are clocked more than 0.30 ns before
the latest sequential sink of its clock gets a delay buffer, round by round,
on the placement estimate (``flow/post_cts.tcl``). Release 1.1 used 0.36 ns;
run R14a's extraction read core_clk's skew 0.27 ns above that estimate
(0.629 ns against 0.359 ns), so the window was narrowed. ``axil_clk`` then
gets delay buffers at its pin until its median register arrival is within
0.03 ns of ``core_clk``'s, because the paths between the two clocks are
timed as synchronous.

The placement estimate gives every clock wire the Metal4 and Metal5 values,
while the routed leaves and the delay chains ahead of the bank read gates
run partly on Metal2 and Metal3. On the global routes, with each layer's
fitted values, the development build read core_clk's sequential sinks at
2.023 to 2.467 ns against 1.997 to 2.309 ns on the placement estimate, and
the latest sinks all lay behind clock gates whose delay buffers the tree
builder had sized on the placement estimate. The route stage therefore
balances the tree once more after global routing
(``flow/skew_global_route.tcl``, window ``GRT_SKEW_WINDOW`` = 0.30 ns): it
takes out the tree builder's delay buffers on the latest sink's path while
the sinks below still come after the earliest sink, then delays the highest
branches whose sinks all lie at least 0.15 ns before the latest and one of
them more than the window before it. On that build (trial d1 in
``runs/r14_release2.rst``) it took out three delay buffers and inserted 18,
for 2.113 to 2.416 ns (0.304 ns), and sign-off's extraction then read
core_clk's skew at 0.384 ns at the slow corner, where the same flow without
this step (run R14c) read 0.563 ns.

Sign-off holds the clock-pin slew to 150 ps at the typical corner. On run
R07 the slow-corner slew at the slowest clock pins was 1.25 to 1.30 times
the typical one, so the flow holds every register and SRAM clock pin to
160 ps at the slow corner. A driver over it is sized up, and the largest
buffer shares its loads with a twin placed beside the far half.

Scan chains are stitched by position after placement and reordered by clock
leaf after the tree, so chain neighbours mostly share a leaf and their
shift paths need no hold buffers. Each chain keeps its flops, its length and
its end flop.


Repair margins
--------------

The flow repairs setup with 0.05 ns of margin at every stage. Hold is
repaired to 0.15 ns after the tree and at global route. On run R07 the
placement estimate read a median 0.009 ns and a 99th percentile 0.111 ns
more hold slack than sign-off's extraction, over the 3,391 endpoints under
0.4 ns at the fast corner, so 0.15 ns covers all but the worst few. Those,
up to 0.25 ns on SRAM data inputs on R07, get 0.20 ns in a second hold
repair after global routing (below).

Slew and capacitance are repaired with 20% margin. Sign-off reads 1.12 times
the nominal capacitance at the slow corner, and the antenna diodes that
routing adds are not in the flow's estimate. On run R07, which had no
margin, 118 pins were over the capacitance limit and 65 over the slew limit
at the slow corner.

The margin alone did not close them: R10 still had 17 pins over the
capacitance limit and 4 over the slew limit at the slow corner. The cause is
the estimate of Metal5, which carries the long west-east runs across the
central band. The platform gives Metal5 0.086 fF/µm. A least-squares fit of
sign-off's extracted capacitance at the typical corner against the routed
length per layer, over the 7,960 nets of R10 with at least 100 µm of
routing, gives (``scripts/cap_correlation.py``):

.. list-table:: Extracted capacitance per layer, run R10
   :header-rows: 1

   * - layer
     - platform estimate, fF/µm
     - fit to the extraction, fF/µm
   * - Metal2
     - 0.169
     - 0.105
   * - Metal3
     - 0.183
     - 0.158
   * - Metal4
     - 0.166
     - 0.115
   * - Metal5
     - 0.086
     - 0.170

Single nets routed over 95% on Metal5 beside other long runs read 0.18 to
0.26 fF/µm. Against a second global routing of R10's database
(``scripts/grt_estimate.tcl``), the extracted
capacitance of nets over 250 fF was a median 1.99 and at most 2.98 times the
estimate, so the repair after global routing saw them at half their load.
From the route stage on, the estimate takes Metal5 at 0.26 fF/µm, the upper
end (``flow/pre_global_route.tcl``). With that value the same comparison gave
a median of 0.77 and a maximum of 1.07 for nets over 250 fF, and 1.38 at most
for nets of 200 to 250 fF (Metal3 buses). Counting a net as repaired when its
estimate is over 240 fF (the 20% margin) and as a miss when it is not and its
extracted load at the slow corner is over 300 fF, R10's nets gave 105 misses
with the platform's value and none with 0.26 fF/µm. That count takes 300 fF
as every driver's limit, so it is an upper bound, and it leaves out the
nets that the repair changes. The other layers keep the platform's values,
which lie above the fit. Timing at global route is
pessimistic on long Metal5 nets as a result, and setup is repaired there to
that estimate.

The pessimistic estimate makes data paths slow, which hides hold misses.
Trial m1, the route stage with Metal5 at 0.26 fF/µm alone, cleared every
electrical miss but missed hold at three SRAM data inputs, by up to
0.055 ns at the fast corner, on paths that the electrical repair had
buffered. Over the 836 SRAM inputs of m1 (``scripts/sram_hold.tcl``,
``scripts/hold_correlation.py``), the global-route estimate read a median
0.136 ns and at most 0.330 ns more hold slack than sign-off's extraction;
on the fitted capacitance of the table above, a median 0.057 ns and at most
0.178 ns, against 0.111 ns at the 99th percentile over all endpoints on R07.
So after the global-route step's own repair, ``flow/post_global_route.tcl``
sets the fitted values and repairs hold alone once more, leaving setup and
the electrical repair as they are: to the flow's 0.15 ns everywhere, and to
0.20 ns at the SRAM inputs, whose clock pins carry 0.05 ns more hold
uncertainty during that repair only. On trial m3 this added 121 hold
buffers; trial m2, with 0.20 ns at every endpoint, added 2,004.

A repair of the routed database (``flow/eco.tcl``, ``make flow-eco``) is kept
as a trial beside the flow and is not part of ``make signoff``. It extracts
the routed wires, repairs slew and capacitance with 35% margin and hold to
0.05 ns, and routes the whole design again, because routing only the changed
nets could not be completed on the routed database. On run R09 its second
routing lacked the router's minimum-area patches (16,747 Metal2 misses in
sign-off's routing check) and moved a path to −0.369 ns of setup, so the
release finishes from the first routing (``runs/r09_signoff.rst``).
Trial e2 repaired R10's routed database and cleared the wires of the changed
nets only: the detailed router first stopped with DRT-1010 (a non-orthogonal
wire) on 45 untouched nets whose wires carry extended points, and with those
cleared as well it routed every net again from its guides over the standing
wires, with 366,178 violations after its first pass (``runs/r11_signoff.rst``).


Power grid
----------

The standard-cell rows have Metal1 rails, which connect straight up to
vertical TopMetal1 stripes. The TopMetal1 stripes are the block's supply
pins, 4.0 µm wide, with VDD and VSS alternating at 37.8 µm, which is a pitch
of 75.6 µm (ten rail pairs) per net and 44 pairs across the core. The chip joins them from TopMetal2, and nothing is drawn on
TopMetal2 in the block.

The SRAM supply pins (VDD!, VDDARRAY! and VSS!) run upright on Metal4, and
VDD! reaches only 38.8 µm in from the pin edge. Horizontal Metal5 straps,
3.0 µm wide at a 30 µm pitch per net, are laid over each macro, so at least
one strap of each net crosses that stretch in either orientation. They
connect up to the TopMetal1 stripes. Metal5 carries no grid in the central band, which leaves
it free for the west-east crossing.

Static IR drop must be at most 3% per rail. It is analysed with the feed
points where the chip's TopMetal2 straps cross the TopMetal1 pins.


Spare cells
-----------

The block carries spare cells so that a later change can be made in metal
alone. They stand in clusters on a staggered grid over the standard-cell
area, outside the SRAMs and their halos. ``flow/spares.tcl`` builds and
places them after global placement and before the scan chains are stitched,
so the chains take in the spare flops. Every logic cell must lie within
150 µm of a spare cell (``SPARE_REACH``), so that the wires of a rewired
spare stay short.

Grid
~~~~

The grid pitch is 300 µm in x and 162.16 µm in y (``SPARE_PITCH`` in
``flow/config.mk``), and alternate rows are offset by half the x pitch. Two
points fix the grid. One row runs through the centre of the central band
(y = 833.49 µm), where the combiner is placed. One point sits on the cell
port's rows (x = 836.16 µm, their centre), because those six rows are the
only rows in the gap between the channel banks, and the nearest other row
lies about 640 µm below them. Five grid rows above the band's centre, the
pitch puts that point at y = 1,644.29 µm, inside the rows (1,629.18 to
1,651.86 µm):

   y pitch = (1,644.29 − 833.49) / 5 = 162.16 µm

Since the number of rows between them is odd, the band's row takes the half
offset, and its points lie at x = 86.16 + n × 300 µm.

In a staggered grid every point of the core lies in a triangle of three grid
points, such as (0, 0), (300, 0) and (150, 162.16) µm. The point farthest
from all three is the triangle's circumcentre, 11.70 µm above the base:

   √(150² + 11.70²) = 150.46 µm

A cluster spreads along about 60 µm of row around its point, so the nearest
spare cell lies closer than that. A rectangular grid of about the same reach
(240 × 160 µm, half its diagonal 144.2 µm) needs 27% more points for the
same area.

A point whose square of ±150 µm holds no logic cell is skipped, which drops
most points over the SRAMs. A point up to a third of the x pitch (100 µm)
outside the core's west or east edge is kept and moved in, so every row
reaches the logic along those edges. A cluster is placed first within a
quarter of the x pitch and a third of the y pitch of its point (75 µm and
54 µm). A point on an SRAM or its halo has no row that close, and its
cluster goes to the nearest free rows within 80 µm in x and 60 µm in y. That
reach keeps the cluster nearer its own point than any neighbour's. At the
corner of the reach it is 100 µm from its point and 124 µm from the nearest
neighbouring point. A point on the symbol or channel banks whose nearest rows
lie beside the bank in its own grid row moves along that row, up to 0.45 of
the x pitch (135 µm), since a move along the row stays farther from its point
than from no neighbour. That takes the points at x = 1,586.16 µm in rows 3, 7
and 9, among others, to the rows east of the banks at x = 1,700 µm. Run R14a, which ran
before that move, had no cluster there, and a hold buffer at x = 1,718 µm,
y = 506.5 µm lay 155.5 µm from every spare (``runs/r14_release2.rst``).

The cells of a cluster are placed one by one, largest first, on the free
sites nearest the point, and every one is FIRM. Repair and the antenna
repair's legalization left some spare flops and port buffers PLACED at their
sites on R14a, so ``flow/fixed_cells.tcl`` fixes the spare, port and revision
cells again after global and after detailed routing. Each is named
``spare_<column>_<row>_<role>_<index>``. The column counts half x pitches
from the west, the row counts y pitches from the south, and the role comes
from the master (``sdfrbpx1`` for ``sg13g2_sdfrbp_1``, ``tielo`` for a
tie-low cell). The point on the cell port's rows is column 6, row 10
(``spare_06_10_*``).

Mix
~~~

The mix follows the synthesized netlist's own use of cells. The table counts
the cells of the release 2.0 flow's synthesized netlist (``1_2_yosys.v``,
49,775 cells) by function, every drive strength counted with its function.

.. list-table:: Cell use of the synthesized netlist, and the spare of each cluster
   :header-rows: 1
   :widths: 32 12 10 28 18

   * - Function
     - Cells
     - Share
     - Spare cell
     - Area (µm²)
   * - NAND2
     - 9,060
     - 18.2%
     - ``sg13g2_nand2_1``
     - 7.26
   * - Inverter
     - 5,060
     - 10.2%
     - ``sg13g2_inv_1``
     - 5.44
   * - XNOR2
     - 4,788
     - 9.6%
     - XOR2 and the inverter
     -
   * - NOR2
     - 4,474
     - 9.0%
     - ``sg13g2_nor2_1``
     - 7.26
   * - Flop with reset (``dfrbpq``)
     - 4,294
     - 8.6%
     - ``sg13g2_sdfrbp_1``
     - 68.95
   * - Buffer
     - 3,540
     - 7.1%
     - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 9.07, 14.52
   * - AOI21
     - 3,248
     - 6.5%
     - ``sg13g2_a21oi_1``
     - 9.07
   * - OAI21
     - 2,813
     - 5.7%
     - ``sg13g2_o21ai_1``
     - 9.07
   * - XOR2
     - 2,571
     - 5.2%
     - ``sg13g2_xor2_1``
     - 14.52
   * - NAND3
     - 2,284
     - 4.6%
     - none
     -
   * - AOI22
     - 2,053
     - 4.1%
     - none
     -
   * - NAND2 and NOR2 with an inverted input
     - 2,420
     - 4.9%
     - the inverter and a NAND2 or NOR2
     -
   * - AND2, NOR3, AO21
     - 1,643
     - 3.3%
     - none
     -
   * - MUX2
     - 348
     - 0.7%
     - ``sg13g2_mux2_1``
     - 18.14
   * - Clock gate (``slgcp``)
     - 64
     - 0.1%
     - ``sg13g2_slgcp_1``
     - 30.84
   * - Delay cell
     - 0
     - 0%
     - ``sg13g2_dlygate4sd3_1``
     - 16.33
   * - Other gates and ties
     - 1,115
     - 2.2%
     - none
     -

Every function above 5% of the netlist has a spare, except XNOR2, which is
made from the XOR2 and the inverter. The rarer gates are made from two or
three spares. MUX2 is rare in the netlist, but with a spare a new select
takes one cell instead of several. The delay cell and the clock gate serve the
kinds of change that release 1.2 needed (DR-R3). The delay cell repairs
hold, and the clock gate lets a change add an enable in metal. The buffers come in
two strengths, ``sg13g2_buf_2`` for fanout and hold and ``sg13g2_buf_4`` for
a heavier net. The mix stands in ``SPARE_CELLS`` in ``flow/config.mk``.

A cluster holds one cell of each kind. A second flop in every cluster would
add 6,274 µm² and take the spares to 3.4% of release 1.1's cell area, over
the ceiling below. The 91 spare flops at global placement are fewer than the
103 registers that release 1.2's change added (run R12), so a change of that
size could not be made in metal alone.

Every input of a spare logic cell is tied low on an ``sg13g2_tielo`` of its
own cluster, the clock gate's CLK, GATE and SCE included, and so is each
spare flop's D. A tie cell takes at most eight loads, so the 23 low loads of
a cluster need three ``sg13g2_tielo``, and the flop's RESET_B takes one
``sg13g2_tiehi``. Every spare output is open, except the flop's Q, which
feeds the next scan input of its chain. Every spare cell other than the flop,
and every tie net, is dont_touch from placement on, so repair neither sizes
nor removes them.

Spare flops
~~~~~~~~~~~

The spare flop is ``sg13g2_sdfrbp_1``, while the logic's flops are
``sg13g2_sdfrbpq`` cells. ``DONT_USE_CELLS`` therefore takes in
``sg13g2_sdfrbp_2``, which holds the spare flops' size through repair and
costs the logic nothing. The spare flops cannot be dont_touch while repair
runs. Their SCD and Q pins sit on scan nets, and a dont_touch load stops the
resizer from buffering its net (RSZ-3006). They are FIRM from placement,
and ``flow/post_global_route.tcl`` makes them dont_touch after the last
repair, at the end of global routing.

Each flop's D is tied low, its RESET_B high, and its SCE is on the
registered scan enable. Its CLK is on ``core_clk`` or ``axil_clk``,
whichever clocks more of the flops within 150 µm of the cluster in x and y
(``core_clk`` on a tie). The flop joins a chain of that clock when
``flow/scan_stitch.tcl`` stitches the chains at placement. With D low and
RESET_B high it holds 0 in functional mode and shifts like any other flop in
test, so the timing checks see no unclocked register and full scan holds
(DR-R2). A later change rewires only its D, Q and RESET_B.

The tree builder does not see the spare flops. They stand one to a cluster,
away from the other registers, and the builder's balancing chased their long
leaves (``core_clk`` sinks up to 3.44 ns), so ``flow/pre_cts.tcl`` takes
them off the clock net. After the tree, ``flow/post_cts.tcl`` hangs each on
the nearest register leaf with fewer than eight loads within 150 µm. A
spare with no such leaf, as in the north port rows and at the band's west
end, gets a sibling of the nearest register leaf whose parent net has room:
a buffer of the leaf driver's size beside that driver, on its parent net,
driving the flop's wire. Placed at the flop, such a sibling once found no
free site (DPL-0036). A sibling's wire runs up to 970 µm, so its flop can
come after every register; the sibling whose flop does moves its input one
buffer up the tree, up to three times, before the leaves are balanced
(trial d2 in ``runs/r14_release2.rst``). No spare sits behind a clock gate.

Area budget
~~~~~~~~~~~

The spare area must be 1% to 3% of the standard-cell area.

.. list-table:: Area of one cluster (kit cell areas, rows of 3.78 µm)
   :header-rows: 1
   :widths: 50 20 30

   * - Cells
     - Number
     - Area
   * - logic cells, buffers, delay cell and clock gate
     - 11
     - 141.52 µm²
   * - ``sg13g2_sdfrbp_1``
     - 1
     - 68.95 µm²
   * - ``sg13g2_tielo`` and ``sg13g2_tiehi``
     - 3 and 1
     - 29.04 µm²
   * - Cluster
     - 16
     - 239.51 µm², 63.4 µm of row

At global placement the flow of run R15d printed::

   spares: 80 clusters at 300 x 162 um, 80 flops, 19160 um2 (2.72% of 705531 um2 of logic), farthest logic 146.0 um from a cluster

The logic at that stage has had no repair, clock tree or hold buffers, so
the share reads higher than the final one. On R15d's routed database
``scripts/check_spares.py`` read ``spares 19160.1 um2, logic 855761.8 um2,
2.24%``.
``scripts/check_spares.py`` (``make check-spares``) fails
outside 1% to 3%, and also on a cluster that differs from ``SPARE_CELLS``, a
spare input off its own cluster's ties, a spare flop off its clock tree or
scan chain, and a logic cell farther than 150 µm from every spare cell.

Layout revision
~~~~~~~~~~~~~~~

Bits 7:4 of the ``ID`` register hold the layout revision, 0x1 in
release 2.0. Each bit comes from a pair of kit tie cells in
``rtl/revision_ties.sv``, ``u_csr.u_revision.u_bit<i>_hi``
(``sg13g2_tiehi``) and ``u_csr.u_revision.u_bit<i>_lo`` (``sg13g2_tielo``).
One cell of each pair drives the bit, and the other stands beside it with
its output open. In revision 0x1, bit 0 comes from its tie-high cell and
bits 1 to 3 from their tie-low cells.

Tie repair would replace each tie cell by copies at its loads and lose the
open cell, so the eight cells and their nets are made dont_touch before the
floorplan (``flow/pre_floorplan.tcl``). The floorplan's supply connection
skips dont_touch cells, so ``flow/post_floorplan.tcl`` frees them again
once tie repair is past. After detailed placement each open cell is placed
beside its partner, and both are fixed and made dont_touch with their nets
(``flow/place_ties.tcl``, ``flow/post_place.tcl``). A later revision moves
each changed bit's net to the other cell of its pair in metal alone, which
rewires at most four nets and keeps the four instances of the row
identical.

Figures of run R15d
~~~~~~~~~~~~~~~~~~~

The figures below are those of run R15d, which signs release 2.0 off.

.. list-table:: Release 2.0, run R15d
   :header-rows: 1
   :widths: 30 22 20 28

   * - Figure
     - Measured by
     - Global placement
     - Routed
   * - Clusters
     - ``scripts/check_spares.py``
     - 80
     - 80
   * - Spare cells, ties included
     - ``scripts/check_spares.py``
     - 1,280 (80 × 16)
     - 1,280 in the routed database
   * - Spare flops on ``core_clk`` and on ``axil_clk``
     - ``scripts/check_spares.py``
     - 80 in all
     - 77 and 3, each on a leaf of its clock's tree
   * - Spare area, and its share of the cell area
     - ``scripts/check_spares.py``
     - 19,160 µm², 2.72% of the logic
     - 19,160.1 µm², 2.24% of 855,761.8 µm² of logic
   * - Farthest logic cell from a spare cell
     - ``scripts/check_spares.py``
     - 146.0 µm
     - 143.9 µm (``delaybuf_4_core_clk``)
   * - Utilization
     - ``scripts/check_outline.py``
     - not measured
     - 57.1%
   * - Largest west or east input pin capacitance, slow, typical and fast
     - ``scripts/abutment.py``
     - no views
     - 6.8, 6.6 and 6.4 fF (``s_axil_wdata[30]``)
   * - Largest capacitance of the other input pins and the clock pins,
       slow, typical and fast
     - ``scripts/abutment.py``
     - no views
     - 11.2 and 11.5 fF (``core_clk``), 11.9 fF (``axil_clk``)
   * - Farthest port cell from its pin
     - ``scripts/port_cells.py``
     - 39.8 µm (the flow's own measure)
     - 33.02 µm (``m_cell_tuser``), all 332 ports passed

The scan chain lengths of release 2.0 are given in the integration notes.


Verification
------------

The reference model produces the stimulus and the expected cells of every
case in ``tests/cases/``. The self-checking testbench drives the ports from
those files, compares every cell bit for bit, and prints these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``FIGURE combine_cycles``
     - cycles of one full 8K combining pass with ``m_cell_tready`` high,
       counted from the pass start at the pins
   * - ``FIGURE combine_cells``
     - cells in that pass
   * - ``FIGURE multipliers``
     - the value of ``MULTIPLIERS``
   * - ``FIGURE cell_latency``
     - the largest number of advancing cycles from a read address to its
       cell, from every run


Earlier releases
----------------

Releases 1.1 and 1.2 are signed off, release 1.1 by run R11 and release 1.2
by run R13. Both are rebuilt from commit ``2d1ee91``, where ``make signoff``
builds release 1.1 from its sources, applies release 1.2's ECO to release
1.1's routed database, signs both off and writes release 1.2's views. The
sources of release 2.0 build neither of them.

Release 1.2 differs from release 1.1 only in the weight threshold and in
the version field of ``ID``. It was built as an ECO. Its RTL, model and bench
changes were patches applied to a copy of the sources, and its layout change
was a script on release 1.1's routed database. The script replaced the 103
new registers by scan flops, stitched them into the chains by place and kept
them on the existing levels of the clock tree, because release 1.1 left
37 ps of ``core_clk`` skew margin and an added leaf level costs about 0.1 ns
(run R12). Release 2.0's RTL is release 1.2's patched RTL with the layout
revision added to ``ID``, so the function is the same.

.. list-table:: What differs between the releases
   :header-rows: 1
   :widths: 19 27 27 27

   * - Item
     - Release 1.1
     - Release 1.2
     - Release 2.0
   * - Build
     - from RTL (run R11)
     - ECO on release 1.1's routed database (runs R12 and R13)
     - from RTL
   * - ``ID``
     - 0x5CF0_0100 + ``inst_id``
     - 0x5CF0_0200 + ``inst_id``
     - 0x5CF0_0210 + ``inst_id``
   * - ``DDWEIGHT``
     - unmapped
     - at 0x024
     - at 0x024
   * - Port cells
     - none
     - none
     - a buffer at every pin
   * - Input pin capacitance
     - the whole net inside the block
     - the whole net inside the block, up to 0.384 pF (``s_axil_wvalid``,
       slow view of run R13)
     - at most 10 fF on the west and east edges, 20 fF elsewhere
   * - ``max_capacitance`` on outputs
     - none
     - none
     - the load each output is signed off with
   * - Spare cells
     - none
     - none
     - clusters on a staggered 300 × 162.16 µm grid
   * - Layout revision
     - none
     - none
     - 0x1, on kit tie cells

The ports, the pin shapes and order, the outline, the macro places and the
locked limits are the same in all three releases, and release 2.0 has
release 1.2's function.
