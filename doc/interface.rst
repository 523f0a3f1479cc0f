Crimper-SFC interface
=====================

This is what you see of one Crimper-SFC instance at its pins and registers.
Carriers of one 8K DVB-T2 symbol enter on an AXI4-Stream slave on the south
edge, combined cells leave on an AXI4-Stream master on the north edge, and
software reaches the registers through an AXI4-Lite chain that crosses the
macro from west to east. Reset, scan and BIST control cross the same way,
one register stage per instance. A testbench can be written from this
description alone, and the arithmetic behind the cells is given in the
specification.

The description is that of release 2.0. Where releases 1.1 and 1.2 differ,
the last section says so.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 7 7 10 8 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 87.5 MHz
   * - ``axil_clk``
     - in
     - 1
     -
     - south
     - AXI4-Lite clock, ``core_clk`` divided by two, rising edges on
       every second rising core edge
   * - ``s_carrier_tdata``
     - in
     - 24
     - core
     - south
     - carrier, I in bits 11:0 and Q in bits 23:12, two's complement
   * - ``s_carrier_tuser``
     - in
     - 2
     - core
     - south
     - bit 0 start of symbol (carrier 0), bit 1 start of frame
   * - ``s_carrier_tvalid``
     - in
     - 1
     - core
     - south
     -
   * - ``s_carrier_tready``
     - out
     - 1
     - core
     - south
     -
   * - ``inst_id``
     - in
     - 2
     - static
     - south
     - instance strap, 0 at the west end of the row
   * - ``m_cell_tdata``
     - out
     - 40
     - core
     - north
     - cell, I in bits 11:0, Q in bits 23:12, weight W (unsigned) in bits
       39:24
   * - ``m_cell_tuser``
     - out
     - 1
     - core
     - north
     - first cell of a symbol
   * - ``m_cell_tlast``
     - out
     - 1
     - core
     - north
     - last cell of a symbol
   * - ``m_cell_tvalid``
     - out
     - 1
     - core
     - north
     -
   * - ``m_cell_tready``
     - in
     - 1
     - core
     - north
     -
   * - ``s_axil_aw*``, ``w*``, ``b*``, ``ar*``, ``r*``
     - 
     - 
     - axil
     - west
     - AXI4-Lite slave: ``awaddr[11:0]``, ``awprot[2:0]``, ``awvalid``,
       ``awready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``,
       ``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[11:0]``,
       ``arprot[2:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``,
       ``rresp[1:0]``, ``rvalid``, ``rready``
   * - ``s_axil_aresetn``
     - in
     - 1
     - axil
     - west
     - AXI-domain reset, active low, synchronous
   * - ``m_axil_*``
     - 
     - 
     - axil
     - east
     - the same signals toward the east neighbour, directions mirrored
   * - ``m_axil_aresetn``
     - out
     - 1
     - axil
     - east
     - ``s_axil_aresetn`` one AXI clock later
   * - ``w_core_rst_n``
     - in
     - 1
     - core
     - west
     - core-domain reset, active low, synchronous
   * - ``w_scan_en``, ``w_test_mode``
     - in
     - 1
     - core
     - west
     - scan enable and test mode
   * - ``w_scan_in``
     - in
     - 8
     - core
     - west
     - scan chain inputs
   * - ``w_bist_en``, ``w_bist_start``
     - in
     - 1
     - core
     - west
     - BIST enable and start
   * - ``w_bist_done``, ``w_bist_fail``
     - out
     - 1
     - core
     - west
     - BIST result of this instance and every instance east of it
   * - ``e_core_rst_n``, ``e_scan_en``, ``e_test_mode``, ``e_bist_en``,
       ``e_bist_start``
     - out
     - 1
     - core
     - east
     - the west input one core clock later
   * - ``e_scan_out``
     - out
     - 8
     - core
     - east
     - scan chain outputs
   * - ``e_bist_done``, ``e_bist_fail``
     - in
     - 1
     - core
     - east
     - BIST result from the east neighbour

Every west pin and its east twin sit at the same offset, on the same layer
and with the same shape, so abutted instances connect without routing. Each
port has a buffer of its own at its pin, and the integration notes give the
pin capacitances and loads.


Carrier port
------------

You present every carrier of a symbol in carrier order, k = 0 to Kmax,
with ``s_carrier_tuser[0]`` set on carrier 0. Kmax is 6816 in normal carrier
mode and 6912 in extended mode. ``tuser[1]`` marks the first P2 symbol of a
frame and counts only together with ``tuser[0]``. ``tuser`` is ignored on
every other beat. The block counts k and l itself, so the stream carries no
index.

``s_carrier_tready`` depends only on the block's state, never on
``s_carrier_tvalid`` or ``s_carrier_tuser`` in the same cycle. It is low in
these cases, and high otherwise:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Duration
   * - core reset asserted
     - the reset
   * - history clear after a core reset, after BIST, or at a start of
       symbol that changes ``pattern`` or ``extended``
     - 1,024 cycles, plus a few cycles to start
   * - end of a data or frame-closing symbol until the start of its
       combining pass
     - the wait for the previous pass, plus the interpolation
   * - registered BIST enable (``e_bist_en``) high, and one cycle after it
       falls
     - while BIST is enabled
   * - after an accepted start beat
     - one or two cycles
   * - pilot queue full
     - a few cycles
   * - symbol-buffer write blocked because the input of the next symbol has
       caught up with the combining pass, or behind a cell that BIST left
       valid
     - until the pass reads the pair or the sink takes that cell, which can
       be long when ``m_cell_tready`` is held low

Your source must therefore accept ``s_carrier_tready`` low in any cycle.
A data or frame-closing symbol ends when carrier Kmax is accepted.
``tready`` is then low from the next cycle, and the start beat of the next
symbol waits on the port until the combining pass starts.

.. list-table:: Irregular input
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Behaviour
   * - Short symbol (a start beat before Kmax)
     - ``EVENTS[0]`` sets. For a data or frame-closing symbol the start beat
       is accepted and held, ``tready`` is low from the next cycle, and the
       short symbol is combined from what arrived, with an odd last data
       cell dropped. For every symbol type the bit sets when the start beat
       that ends the symbol is accepted, also when that beat then waits for
       a history clear.
   * - Long symbol (beats after Kmax)
     - ``EVENTS[1]`` sets. The extra beats are discarded up to the next start
       beat. After a data or frame-closing symbol they are accepted from the
       start of its combining pass.
   * - Beats before the first start of symbol after a reset or BIST
     - Accepted and discarded. No event.
   * - Symbols before the first frame start after a reset or BIST
     - Accepted and ignored like P2 symbols. No cells.
   * - No frame start for 512 symbols
     - The symbol count wraps to 0, and the wrapped symbols 0 and 1 are
       treated as P2.

A symbol's configuration is the content of ``CONFIG``, ``FRAME`` and
``DDWEIGHT`` in the cycle in which its start beat is accepted. P2 symbols
(l = 0 and 1) produce no cells and cause no other stall. The short and long
events are set for every symbol, P2 symbols and symbols before the first
frame start included.


Cell port
---------

Each data or frame-closing symbol produces 2·pairs cells, where pairs is the
number of complete pairs of data cells received. Cells leave in carrier
order, the two cells of a pair one after the other. ``m_cell_tuser`` is set
on the first cell and ``m_cell_tlast`` on the last. A symbol with no complete
pair produces no cells.

Once ``m_cell_tvalid`` is high it stays high, with ``tdata``, ``tuser`` and
``tlast`` stable, until the cell is accepted, except that a core reset clears
it. ``m_cell_tready`` may wait for ``m_cell_tvalid`` and may be held low for
any time. Holding it low stalls the pass and, in time, the carrier port.

Cells are computed as the specification defines and must match the
reference model bit for bit.

Latency and cadence
~~~~~~~~~~~~~~~~~~~

The latency of a cell is measured from the pins as follows.

* The pass start T0 of a data or frame-closing symbol is the first cycle,
  after the stall that follows the symbol's end, in which
  ``s_carrier_tready`` is 1. The first read address of the pass is issued in
  that cycle.
* A cycle is advancing unless ``m_cell_tvalid`` is 1 and ``m_cell_tready``
  is 0 in it. The whole pass, address issue included, stands still in the
  other cycles.
* n(t) is the number of advancing cycles from T0 up to, but not including,
  cycle t.

The latency of a cell is n at its first presentation less n at its read
address, against the bound of 9. ``crimper_pkg::MULTIPLIERS`` is 6 in every
release. Each cell then has its own read: cell c = 2p + i (pair p,
i = 0, 1) is read at n = 2c and first presented in the cycle t with
n(t) = 2c + 8. Both cells of a pair have a latency of 8, and cells leave
every second advancing cycle. With ``m_cell_tready`` held high, a pass of C
cells takes 2C + 7 cycles from T0 (``combine_cycles``).

The RTL also accepts ``MULTIPLIERS`` = 12, which no release uses. The read
address of pair p is then issued at n = 2p, and cell 2p + i is first
presented at n = 2p + 7 + i, with a latency of 7 or 8. The last of C cells
is accepted in cycle T0 + C + 6, and a pass takes C + 7 cycles from T0.

If the held start beat of a short symbol starts a history clear, ``tready``
stays low across the pass start and T0 cannot be seen. The latency of that
pass is not measured.


AXI4-Lite
---------

Address map
~~~~~~~~~~~

Bits 11:10 of the address select the instance and bits 9:2 the register.
Bits 1:0 are ignored, and ``awprot`` and ``arprot`` are ignored and passed
east unchanged.

.. list-table::
   :header-rows: 1

   * - Address
     - Target
   * - 0x000 to 0x3FF
     - instance 0
   * - 0x400 to 0x7FF
     - instance 1
   * - 0x800 to 0xBFF
     - instance 2
   * - 0xC00 to 0xFFF
     - instance 3

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 16 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5CF0_0210 + ``inst_id``
     - [31:16] 0x5CF0, [15:8] version 0x02, [7:4] layout revision 0x1,
       [1:0] ``inst_id``
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x0000_0000
     - [1:0] ``pattern``, [2] ``extended``, [5:4] ``constellation``,
       [6] ``rotated``, [7] ``dd_enable``, [8] ``fcs_enable``
   * - 0x008
     - ``FRAME``
     - RW
     - 0x0000_0040
     - [8:0] ``frame_symbols``
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [0] history clear busy, [1] BIST enabled, [2] this instance's BIST
       done, [3] this instance's BIST fail, [24:16] l of the symbol in the
       combining pass, or of the last pass when none is running
   * - 0x010
     - ``PHASE``
     - RO
     - 0x0000_0000
     - [15:0] Φ and [31:16] θcp of the running or last pass
   * - 0x014
     - ``DDPHASE``
     - RO
     - 0x0000_0000
     - [15:0] θdd of the last completed pass. The value is kept through a
       clear. A pass that a clear interrupts shows its θdd, which is not
       applied, and each pass in the hold shows 0.
   * - 0x018
     - ``CELLS``
     - RO
     - 0x0000_0000
     - cells accepted on ``m_cell_`` since the core reset, wrapping at 2^32
   * - 0x01C
     - ``EVENTS``
     - RW1C, RO
     - 0x0000_0000
     - [0] short symbol (RW1C), [1] long symbol (RW1C), [2] forwarding
       timeout (RO, sticky until the AXI reset)
   * - 0x020
     - ``BIST_FAIL``
     - RO
     - 0x0000_0000
     - failing SRAM: [0] symbol bank 0, [1] symbol bank 1, [2] channel bank
       0, [3] channel bank 1, [4] pilot history
   * - 0x024
     - ``DDWEIGHT``
     - RW
     - 0x0000_0000
     - [15:0] ``dd_min_weight``, the lowest channel-power weight W of a
       cell that enters the decision-directed term

Bits not listed read 0. Unmapped offsets read 0 and ignore writes, and so do
the read-only registers, all with response OKAY. ``wstrb`` is honoured per
byte. ``CONFIG``, ``FRAME`` and ``DDWEIGHT`` take effect at the next accepted
start of symbol. Angles are 16-bit with 2^16 = 2π. ``STATUS``, ``PHASE``,
``DDPHASE``, ``CELLS``, ``BIST_FAIL`` and ``EVENTS[1:0]`` are held in the core
domain and are cleared by the core reset. BIST leaves ``STATUS[24:16]``,
``PHASE``, ``DDPHASE`` and ``CELLS`` as they are. ``EVENTS`` is also cleared
by the AXI reset. An event whose beat comes while the AXI reset is asserted
may be kept or cleared. ``CONFIG``, ``FRAME`` and ``DDWEIGHT`` are held in
the AXI domain and are cleared by the AXI reset only.

Each of these registers, and the ``w_bist_done`` pin, follows its event
within the core cycles below, counted from the cycle of the event.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Register
     - Event
     - Shows it
   * - ``CELLS``
     - a cell accepted on ``m_cell_``
     - 1 cycle later
   * - ``EVENTS[0]``, ``[1]``
     - the beat that sets the bit accepted
     - 4 cycles later
   * - ``STATUS[24:16]``, ``PHASE``
     - the pass start T0
     - in T0
   * - ``DDPHASE``
     - the last cell of the pass accepted
     - at most 41 cycles later
   * - ``w_bist_done`` (pin)
     - ``w_bist_en`` falling at the pin
     - 4 cycles later

``ID`` identifies the block and the instance. The version is 0x02 for the
register map and function with ``DDWEIGHT``. The layout revision comes from
tie cells in the layout, not from a register, so a change of metal alone
can give it a new value. The instance number is the ``inst_id`` strap.

``DDWEIGHT`` holds the weight threshold of the decision-directed term. The
slicer leaves out of θdd every cell whose W is below ``dd_min_weight`` of
its symbol, besides the cells whose grid step is zero. A cell with W equal
to the threshold is counted. The value 0 counts every cell with a non-zero
grid step, and the specification gives the thresholds that act like 0 and
the handling of a saturated weight.

Transactions
~~~~~~~~~~~~

Each instance serves its own addresses and forwards the rest east, with at
most one read and one write outstanding. ``awready`` and ``wready`` may be
given in either order or together, and the write response follows both. A
local request is answered within 8 AXI clock cycles of its last address or
data handshake, and so is a request refused with DECERR.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Request for instance a, at instance n
     - Outcome
   * - a = n
     - served locally, OKAY
   * - a > n, n ≠ 3, forwarding enabled
     - forwarded unchanged on ``m_axil_`` through exactly one register
       (address and data each appear east one AXI cycle after their own
       west handshake), and the east response returned through one register
   * - a < n, or n = 3 and a ≠ 3, or forwarding stopped
     - refused with DECERR (2'b11), read data 0

A forwarded request that has no response 64 AXI clock cycles after it is
first presented on ``m_axil_`` is answered with DECERR to the west, and a
write's 64 cycles count from the presentation of its data. ``EVENTS[2]``
then sets and forwarding stops until the AXI reset. A request already
forwarded on the other channel still takes its east response or its own
timeout. The forwarded valid stays asserted until the east neighbour takes
it, as the protocol requires, and a response that arrives after the timeout
is accepted and dropped. In a healthy row of four the round trip to instance
3 is far shorter than 64 cycles, so the timeout only ends a request that
nobody answers, for example when no instance is strapped 3.


Concurrent requests
-------------------

Wherever two requests meet on one register or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Read and write of the same register, handshakes in the same cycle
     - The read returns the value before the write.
   * - Write of 1 to ``EVENTS[0]`` or ``[1]`` whose last handshake is in or
       before the cycle in which the beat that sets the event is accepted
     - The bit stays set.
   * - Local read while a forwarded write is outstanding, or the reverse
     - Both complete. The order between the read and write channels is
       free.
   * - ``CONFIG``, ``FRAME`` or ``DDWEIGHT`` written during a symbol
     - The running symbol is unaffected. A write whose response was given
       before a start beat is accepted applies to that symbol. A start beat
       accepted between the write's handshake and its response may take the
       old or the new value.
   * - Start of symbol during the interpolation
     - It waits on the port with ``tready`` low, or, for a short symbol,
       is held inside, until the pass starts.
   * - Start of symbol during the combining pass
     - Accepted. The next symbol's input runs during the pass.
   * - Start of symbol during a history clear
     - Waits until the clear ends.
   * - BIST enabled during a pass
     - A valid cell stays until it is accepted. No new cell becomes valid,
       all other symbol work is discarded, and the output symbol ends
       without ``tlast``. θdd of a pass whose vectoring has not finished is
       discarded, and ``DDPHASE`` keeps its value. Processing restarts after
       BIST as after a core reset, at the next frame start, once the history
       clear has ended.
   * - BIST enabled during input or interpolation
     - The symbol is discarded, with no cells.
   * - ``w_bist_start`` rising while a run is active
     - The run restarts, and done and the fail flags clear.
   * - ``w_bist_start`` with ``w_bist_en`` low
     - Ignored.
   * - ``w_bist_en`` falling during a run
     - The run stops, done clears, fail flags set so far are kept, and the
       history clear follows.
   * - Core reset during a carrier transfer
     - The beat on the port is not accepted. The partial symbol is lost, and
       input restarts at the next frame start after the history clear.
   * - Core reset while a cell is valid
     - ``m_cell_tvalid`` falls, the cell is withdrawn, and the rest of the
       symbol is lost.
   * - Core reset during a read of a core-domain register
     - The read completes with OKAY and returns the value before or after
       the reset. The order is free.
   * - AXI reset during an AXI transfer
     - The transaction is dropped without a response. The master is reset
       with it, because the reset travels along the row.
   * - AXI reset during carrier traffic
     - Traffic continues on the configuration copies held. The next start
       of symbol takes the reset values of ``CONFIG``, ``FRAME`` and
       ``DDWEIGHT``, which starts a history clear if they change the
       pattern or carrier mode.
   * - Core reset during BIST
     - The engine, done and fail clear. If ``w_bist_en`` stays high the
       instance stays in BIST, and a new run needs ``w_bist_start`` lowered
       and raised again.
   * - Read of ``CELLS``, ``STATUS`` or ``PHASE`` while it changes
     - The value of one cycle between the address handshake and the
       response.


BIST
----

BIST tests the five SRAMs of every instance in the row at once. You run it
from the west end as follows.

1. Set ``w_bist_en`` and hold it. It reaches instance n after n + 1 core
   clocks, and from then on that instance's carrier port is not ready and
   no new cell becomes valid.
2. Raise ``w_bist_start`` at least two core clocks later, so that the
   functional SRAM ports have gone idle. A run starts on its rising edge in
   each instance, n + 1 clocks after the pin.
3. Wait for ``w_bist_done``. It is the AND of every instance's done, so it
   rises when the last instance finishes, about 20,500 core cycles after
   the start.
4. Read ``w_bist_fail``, which is the OR of every instance's fail, and
   ``BIST_FAIL`` in each instance for the failing SRAM.
5. Clear ``w_bist_en``. Done clears, the history clear runs, and the carrier
   port is ready again once it ends.

Because done is cleared when ``w_bist_en`` falls, a fresh enable for each
run never shows the done of an earlier run. If you start a second run
without dropping the enable, ignore ``w_bist_done`` for 8 core clocks after
raising ``w_bist_start``, the time for the start to reach instance 3 and
its cleared done to return.

The eastmost instance must see ``e_bist_done`` = 1 and ``e_bist_fail`` = 0.


Reset behaviour
---------------

The core reset is ``w_core_rst_n`` and the AXI reset ``s_axil_aresetn``.
Each must be held low for at least four cycles of its own clock. Each
instance registers it once, so instance n is in reset from n + 1 clocks
after the pin until n + 1 clocks after its release.

The table holds from the third clock of a reset that follows power-up. Until
the first clock edge the registered scan enable and test mode keep their
power-up values, so the scan flops can load chain data at that edge.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Port
     - Core reset
     - AXI reset
     - First cycle after
   * - ``s_carrier_tready``
     - 0
     - unaffected
     - 0 until the history clear ends
   * - ``m_cell_tvalid``
     - 0
     - unaffected
     - 0 until a pass produces a cell
   * - ``s_axil_awready``, ``wready``, ``arready``
     - unaffected
     - 0
     - a request can be accepted
   * - ``s_axil_bvalid``, ``rvalid``
     - unaffected
     - 0
     - 0 until a request is answered
   * - ``m_axil_awvalid``, ``wvalid``, ``arvalid``, ``bready``, ``rready``
     - unaffected
     - 0
     - as required by forwarding
   * - ``w_bist_done``, ``w_bist_fail``
     - 0 from the second cycle of the reset
     - unaffected
     - valid from the second cycle
   * - ``e_core_rst_n``, ``e_scan_en``, ``e_test_mode``, ``e_bist_en``,
       ``e_bist_start``
     - follow the west pin one core clock later in every case
     -
     -
   * - ``m_axil_aresetn``
     -
     - follows ``s_axil_aresetn`` one AXI clock later
     -

No port accepts a transfer while the logic behind it is in reset. A request
presented on ``s_axil_`` in the first cycle after the AXI reset ends is
accepted or waits, and is never lost. A carrier beat presented in the first
cycle after the core reset ends waits until the history clear is over.

In test mode (``w_test_mode`` registered high) the internal resets follow
the pins directly, so you control them from the tester during shift.


Scan
----

There are 8 scan chains from ``w_scan_in[7:0]`` to ``e_scan_out[7:0]``. Scan
enable and test mode are registered once per instance, and every scan flop
and clock gate uses the registered copy. Each chain ends in a flop that
shifts on every clock, so the chain data crosses to the next instance with
the same one-clock delay as the scan enable. The integration notes give the
pipelined depth for a row. In functional mode ``e_scan_out`` has no meaning.


Earlier releases
----------------

Releases 1.1 and 1.2 have the same ports, pins and transactions as
release 2.0, and their registers differ as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Register
     - Release 1.1
     - Release 1.2
     - Release 2.0
   * - ``ID``
     - 0x5CF0_0100 + ``inst_id``, version 0x01, bits 7:2 zero
     - 0x5CF0_0200 + ``inst_id``, version 0x02, bits 7:2 zero
     - 0x5CF0_0210 + ``inst_id``, version 0x02, layout revision 0x1
   * - ``DDWEIGHT``
     - unmapped, reads 0 and ignores writes
     - as in release 2.0
     - threshold in bits 15:0

A symbol of release 1.1 takes its configuration from ``CONFIG`` and
``FRAME`` alone, and its slicer counts every cell with a non-zero grid step,
as releases 1.2 and 2.0 do with ``DDWEIGHT`` at 0. Software can tell the
releases apart by the version and the layout revision in ``ID``.
