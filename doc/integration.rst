Integration notes
=================

The chip carries two instances of ``oldmeldrum_ack``, one for each 800 GbE
port, built from the same GDS. Each instance is timed and powered on its own
pins, and nothing passes between them. The die is 332.32 x 222.48 um
(332.316 um exactly in the layout's database units) and the core inside it
330.16 x 220.32 um, four rows in from each edge. This outline is fixed from
this release on. Signals use M1 to M7 and the grid M8 and M9, so nothing of
the chip may be routed across the block. The ports and their behaviour are
given in the Interface specification, and the design behind them in the
Oldmeldrum-ACK specification.

Placement
---------

Each instance expects its neighbours on three edges and its clock, reset
and scan on the fourth.

- The TCP receive parser sits against the west edge, beside the receive pins
  centred on the spine.
- The transmit header builder lies across the port slice to the east.
- The coherence agent's link arrives at the north edge, where the snoop pins
  span about 42 um over the north channel.
- ``core_clk``, ``core_rst_n`` and the scan and test pins come in at the
  south edge, within 4 um of the south centre, and ``coh_clk`` and
  ``coh_rst_n`` at the north edge with the snoop pins.

The tables below are generated from the final DEF by ``make pin-table``.
The LEF view gives every pin shape.

.. include:: pins.rst

Placing an instance on the bump grid
------------------------------------

The chip's bumps form a 50 um grid, and each instance must land with every
one of its bumps on a chip bump of the same rail. Below, the first bump's
offset from the block origin is (x0, y0), and the chip's bump (I, J) is the
grid point (X + 50 I, Y + 50 J), VDD where I + J is even.

- In R0 the instance origin is the chip bump point (X + 50 I, Y + 50 J)
  less (x0, y0), with I + J even. Block bump (i, j) then lands on chip bump
  (I + i, J + j), which has the block's rail because (I + i + J + j) and
  (i + j) have the same parity. With I + J odd every pad lands on a bump of
  the other rail.
- The array is centred on the die with an odd number of columns (7) and rows
  (5), so the die less twice the first bump's offset is 6 pitches across and
  4 pitches high. Mirrored about either axis (MY, MX or both, R180) the array
  falls on itself, and bump (i, j) lands where bump (6 - i, j) or (i, 4 - j)
  of an R0 instance would be. Both differ from (i, j) by an even count, so a
  mirrored instance keeps every rail and takes the same rule for its origin,
  the lower left corner of its placed outline.
- Two instances keep the checkerboard when their origins differ by a
  multiple of 50 um in x and in y, and by an even number of pitches in all.

A mirrored instance also swaps the west and east edges (MY) or the north and
south edges (MX), and its neighbours move with them. The bump table above
states whether the present layout meets the mirror condition.

Port timing
-----------

The block's budgets count from the mean clock arrival at its port registers.
The chip's side of each path must fit in the share below, with minimum
delays of 0 ps on the hold side.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - ports
     - clock
     - chip's share
   * - ``rx_valid``, ``rx_data`` in
     - core_clk
     - valid at the pin at most 320 ps after the edge
   * - ``rx_ready`` out
     - core_clk
     - 320 ps from the pin to the parser's register
   * - ``ack_valid``, ``ack_data`` out
     - core_clk
     - 400 ps from the pin to the header builder's register, 10 fF at most
       on each pin
   * - ``ack_ready`` in
     - core_clk
     - valid at the pin at most 400 ps after the edge
   * - ``snp_valid``, ``snp_addr``, ``snp_data`` in
     - coh_clk
     - valid at the pin at most 450 ps after the edge
   * - ``snp_credit`` out
     - coh_clk
     - 450 ps from the pin to the agent's register
   * - ``scan_*``, ``test_mode``
     - shift
     - 25% of the 10 ns shift period

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver, and outputs other
than the ACK port with 4 fF. A larger load or a weaker driver takes time
from the chip's share.

Clock latency
~~~~~~~~~~~~~

Each timing model gives, at its clock pins, the earliest and the latest
arrival at the block's registers after the pin (``min_clock_tree_path`` and
``max_clock_tree_path``). ``make view-clocks`` reads them from the three
models, here at the smallest input transition of their tables.

.. include:: clock_latency.rst

The spread between earliest and latest includes the Liberty capacitance
ranges of the early and late arrivals, and is not the skew. Sign-off measured
the ``core_clk`` skew over register clock pins separately. The chip balances
its own registers on each interface to the arrival at the block's clock pin
plus the middle of the block's earliest and latest values at the same
corner. The two clocks are asynchronous, and the two instances need no phase
relation, so each instance's pins are balanced only to their own neighbours.

The models describe the functional mode. They leave out the bounds on the
clock crossings inside the block, which never reach a port.

Clocks
------

``core_clk`` (1.25 GHz) enters at the south centre and ``coh_clk`` (1.0 GHz)
at the north centre. They are asynchronous to each other, and the block
needs no phase relation between them or between the two instances. The
``coh_clk`` period must lie between 0.75 and 1.4 ``core_clk`` periods (1.25
at the rated clocks). Either clock may stop outside a reset, and the work on
its side waits for it. In scan shift both run at 100 MHz.

Snoop agent
-----------

The agent must keep these rules.

- Send a line only while holding a credit. Each cycle of ``snp_credit`` high
  gives one credit, and each line uses one.
- Share ``coh_rst_n`` with the block, and hold no credits after it. The
  block returns eight, one per cycle, once both sides of its FIFO have left
  reset.
- After each coherence reset, send every line of the consumption-pointer
  region again (512 lines). Lines that were in the FIFO or being fanned out
  at the reset are lost, and a connection whose pointer was among them would
  otherwise keep a stale window, and could keep advertising a zero window.
- Send the lines of one connection in the order of its pointer updates. A
  pointer that goes backwards is ignored.

At the sustained line rate of one line every four ``core_clk`` cycles the
replay takes about 2,048 cycles, or 1.6 us (estimate).

Opening and closing connections
-------------------------------

The host driver that sends ``OPEN`` and ``CLOSE`` events must keep these
rules, which the Interface specification, section Opening a connection,
explains.

- Close a connection with ``CLOSE`` before its slot in the
  consumption-pointer region is used for another one.
- Write the slot with the first expected sequence (IRS+1) before sending
  ``OPEN`` with that ``seq``, so that the agent sends the line. The sequence
  must lie outside the span of pointers that the slot carried for the
  earlier connection.
- Wait for the open response. Kind 4 means the connection is open. On
  kind 5, write the slot again and send ``OPEN`` again. Kind 5 comes back
  when the line has not yet reached the block, reached it while the
  earlier connection on the slot was still open, or when no line of the
  slot has reached it since a core reset.
- Responses of kinds 4 and 5 share the ACK output with TCP ACK descriptors,
  and the consumer of ``ack_data`` passes them to the host by ``kind``, as it
  does register responses.

Resets
------

Both resets are asynchronous, active low, and synchronized inside the block.
Both clocks must run while either reset is low. The chip's reset controller
must hold each pin low for at least the lengths below, which are derived in
the Oldmeldrum-ACK specification, section Minimum reset lengths.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - reset
     - minimum time low
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
   * - ``coh_rst_n`` alone
     - 8 ``coh_clk`` cycles and 8 ``core_clk`` cycles, whichever is longer
   * - both together
     - each pin its own length above; they need no order and may overlap
       in any way

- A reset takes hold 3 or 4 cycles of its clock after the pin falls, and ends
  3 or 4 cycles after it rises. An event accepted in between is lost with the
  rest of the core state.
- After ``core_rst_n`` the block clears every context, which takes 256 cycles,
  and then raises ``rx_ready`` and sets ``STATUS`` bit 0. The parser should
  wait for ``rx_ready`` rather than count cycles. Every connection is then
  closed and must be opened again, as in Opening and closing connections.
  An ``OPEN`` is refused (kind 5, ``ack`` 0) until a line that carries its
  slot has been applied after the reset. Lines left in the snoop FIFO at
  the reset are applied first, and the check that ``OPEN`` makes keeps
  their pointers out of the new connections.
- After ``coh_rst_n`` the agent waits for credits and replays the region, as
  above. The contexts are kept.

Test mode and scan
------------------

``test_mode`` holds both synchronized resets inactive, and ``scan_en``
shifts the chains and opens every clock gate. Both must be 0 in functional
use. Only scan shift is timed as a test mode, at 100 MHz on both clocks.

The block has 16 chains. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. The lengths are those of release 2.1's layout, from the
chain list that the placement stage writes. Each ``core_clk`` chain holds 5
to 38 spare flops (section Spare cells). Releases 1.0 and 1.1 had 1,525 or
1,526 flops on each ``core_clk`` chain, and release 1.2 had 1,527 on chain 6.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - chains
     - clock
     - flops
   * - 0, 2, 4, 6, 8, 10, 12
     - ``core_clk``
     - 1,540 each
   * - 1, 3, 5, 7, 9, 11, 13
     - ``core_clk``
     - 1,539 each
   * - 14, 15
     - ``coh_clk``
     - 1,209 each

A full load takes 1,540 shift cycles, 15.4 us at 100 MHz. Each synchronizer's
second stage follows its first stage on the chain. The chip's tester must
shift both clocks together, because no chain crosses between them.

Spare cells
-----------

Release 2.1 holds 200 groups of spare cells for metal-only fixes, spread
over the tile logic columns, the spine, the west and east strips and the
centre channels, with a spare clock gate in one group of each tile column.
Every logic cell lies within 20 um of a group that holds every kind. Each
group has a TIELO and a TIEHI cell, a NAND2, NOR2, AND2, OR2, AO21 and XOR2
gate, a BUFx4, an INVx1 and a scan flop, all RVT. Gate inputs are tied
through the group's own tie cells and gate outputs are open. The spare flops
are on the scan chains, clocked from their region's leaf clock, with SE on
``scan_en`` and D tied low, so they shift with the chains and hold 0 in
functional use.

``doc/spare_groups.txt`` lists every group with its centre and kinds
(``make spare-list``). A fix finds the cells by name,
``spare_<region>_<n>_<kind>``. The specification, section Spare cells, says
which layers such a fix may change. The spares carry no function and are
left out of the cell count and utilization that size the block.

Supply and IR drop
------------------

Supply enters only through the bumps in the table above, each on a 20 um
square pad on M9. Inside the pad the M9 metal is the pad's own rail's
straps, 1.6 um wide, because the kit limits M9 to 2 um of width. The pin
shapes are those strap pieces, and no strap of the other rail crosses the
pad.

The power of one instance at the typical corner, from the release 2.1
sign-off run of ``c22b822`` and the own power checks on its layout, is given
below. The power and
virus IR reports give the breakdown and the assumptions. At virus load the
SRAMs count the stated 6 and 2 mW each. The idle and sustained SRAM figures
are the kit's placeholder views' own power at those activities, not the
stated figures. All SRAM figures are estimates. The chip carries two instances, so
its supply must provide twice each figure.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - load
     - standard cells (mW)
     - SRAMs (mW)
     - total (mW)
   * - virus
     - 80.66
     - 115.95
     - 196.61
   * - sustained
     - 71.77
     - 84.29
     - 156.05
   * - idle
     - 7.74
     - 13.20
     - 20.94

The block's limit is 3% static drop per rail at 1.2 times its virus power,
measured from its M9 pin shapes to its cells, with each bump as an ideal
source. The chip's own drop from the supply to the bumps adds to the
block's, so the chip's part must fit in its total limit less the block's 3%.
The release 2.1 run measured 0.59% at virus power, which is 0.71% at 1.2
times that power, so the block uses about a quarter of its own allowance.

SRAM views and estimates
------------------------

The kit's SRAMs (``fakeram_256x128`` and ``fakeram7_256x34``) have a typical
Liberty view and a LEF abstract only. The following figures rest on them and
are estimates.

- The TT timing model uses the typical view as it is. The SS and FF models
  use slow and fast views scaled from it by the ratios that the kit's own
  cells show between corners. Each model names the SRAM views that it read
  in its library comment.
- The SRAMs take a 10% derate on their delays in both modes.
- SRAM power counts the stated 6 mW for each 256x128 and 2 mW for each
  256x34 at full activity, plus the views' leakage, in place of the views'
  own internal power.

When real SRAM views arrive, integration must rebuild the timing models,
SPEF and constraints (``make views``) and the clock latency table, and the
block must be signed off again for setup and hold at SS and FF, for power and
for IR drop. The GDS must then be merged with the real SRAM layouts, and DRC
and LVS run on the merged block.

Hand-off views
--------------

``make views`` builds every view from the final database into
``build/handoff/``, with ``SHA256SUMS`` beside them. ``make view-checksums``
checks every view against that file and prints the GDS and netlist lines for
the release record. Release 2.0 is built from the source by the flow, with
release 1.2's ``ACK_CTRL`` register (Interface specification, section
Registers) in its RTL and the spare cells in its layout. Its pins, pin order
and outline are those of the earlier releases. ``make old-releases``
rebuilds the views of releases 1.0, 1.1 and 1.2 from their commit and
compares them with ``runs/release_checksums.txt``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content and use
   * - ``oldmeldrum_ack.gds``
     - The routed block with the cells' layouts merged. The SRAMs are empty
       cells under their own names, placed but with no shapes, not even the
       LEF abstract's. The chip's stream-out must merge the real SRAM
       layouts under those names.
   * - ``oldmeldrum_ack.lef``
     - Outline, every signal pin shape on M4 to M7, the VDD and VSS pin
       shapes in each bump pad on M9, and an obstruction over the whole die
       on every layer that the block uses, M1 to M9 included. The chip places
       the block with it and routes nothing across it.
   * - ``oldmeldrum_ack.v``
     - The routed netlist with scan, without supply pins. The SRAMs are
       instances of their kit names.
   * - ``oldmeldrum_ack_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Functional timing model at each corner, with the port arcs, checks,
       loads and clock latency. Each is built in a session that reads only
       its own corner's libraries and its own SPEF. The input driving cells
       are left out, so the chip's drivers are timed as they are.
   * - ``oldmeldrum_ack_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of the routed block, for flat timing at chip level.
   * - ``oldmeldrum_ack_func.sdc``, ``oldmeldrum_ack_shift.sdc``
     - The block's constraints for each mode, written from the final
       database with its extracted parasitics. Port delays refer to the
       register clock pin nearest the mean arrival, so the files need no
       helper procedures.

ASAP7 has one set of extraction rules, with no corner or temperature in it.
Each SPEF is extracted in its own corner's session from the same database
with those rules, so the three files hold the same resistance and
capacitance. They differ only where the extraction's threads split the
coupling between a pair of nets differently over the nets' nodes (about 45
nets, with the same sum), and in the last printed digit of one net's total.
The SS file equals the one that the final stage of the flow wrote. Wire
resistance at 100 C is therefore not raised at SS, and the corners differ in their cell libraries alone.
