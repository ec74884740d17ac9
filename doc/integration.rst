Integration notes
=================

The chip carries two instances of ``oldmeldrum_ack``, one for each 800 GbE
port, built from the same GDS. Each instance is timed and powered on its own
pins, and nothing passes between them. The block is hardened flat at
320 x 214 um with signals on M1 to M7 and its grid on M8 and M9, so nothing
of the chip should be routed across it. The ports and their behaviour are
given in the Interface specification, and the design behind them in the
Oldmeldrum-ACK specification.

Placement
---------

Each instance expects its neighbours on three edges and its clock, reset
and scan on the fourth.

- The TCP receive parser sits against the west edge, beside the pins centred
  on the spine.
- The transmit header builder lies across the port slice to the east.
- The coherence agent's link arrives at the north edge, where the snoop pins
  span about 30 um centred on the north channel.
- Clock, reset and scan come in at the south edge, centred on the south
  channel.

We plan both instances in R0. A mirrored instance swaps the receive and ACK
edges and needs its own bump alignment, because the outline is not a whole
number of bump pitches. These notes do not cover it.

Port timing
-----------

The block's budgets count from the mean clock arrival at its port registers.
The chip's side of each path must fit in the share below, with minimum
delays of 0 ps on the hold side. The clock latency inside the block comes in
its Liberty views, and the chip balances its tree to the block's clock pins
with it.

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
  when the line has not yet reached the block, or reached it while the
  earlier connection on the slot was still open.
- Responses of kinds 4 and 5 share the ACK output with TCP ACK descriptors,
  and the consumer of ``ack_data`` passes them to the host by ``kind``, as it
  does register responses.

Resets
------

Both resets are asynchronous, active low, and synchronized inside the block.
Both clocks must run while either reset is low. The minimum lengths are given
in the Interface specification, section Resets, and derived in the
Oldmeldrum-ACK specification, section Clocks and resets.

- The two resets need no order and may be asserted together.
- A reset takes hold 3 or 4 cycles of its clock after the pin falls, and ends
  3 or 4 cycles after it rises. Events accepted in the first of these cycles
  are lost with the rest of the core state.
- After ``core_rst_n`` the block clears every context, which takes 256 cycles,
  and then raises ``rx_ready`` and sets ``STATUS`` bit 0. The parser should
  wait for ``rx_ready`` rather than count cycles. Every connection is then
  closed and must be opened again, as in Opening and closing connections.
  Lines left in the snoop FIFO at the reset are still applied, and the
  check that ``OPEN`` makes keeps their pointers out of the new
  connections.
- After ``coh_rst_n`` the agent waits for credits and replays the region, as
  above. The contexts are kept.
- ``test_mode`` holds both synchronized resets inactive, so it must be 0 in
  functional use, as must ``scan_en``.

Clocks
------

``core_clk`` (1.25 GHz) enters at the south centre and ``coh_clk`` (1.0 GHz)
at the north centre. They are asynchronous to each other, and the block
needs no phase relation between them or between the two instances. In scan
shift both run at 100 MHz.

Supply and IR drop
------------------

Supply enters only through bumps on a 50 um checkerboard over the whole
block, centred at (25 + 50i, 25 + 50j) um from the block's origin, VDD where
i + j is even. Each bump lands on a 20 um square pad of the block (24 in
all, 12 of each rail). Inside the pad the M9 metal is the pad's own rail's
straps, 1.6 um wide, because the kit limits M9 to 2 um of width; the pin
shapes are those strap pieces, and no strap of the other rail crosses the
pad.

The first instance fixes the block's place on the chip's bump grid. A second
instance at an offset (x, y) from the first keeps the checkerboard only when
x and y are multiples of 50 um and x + y is a multiple of 100 um. At any
other offset on the grid its VDD pin shapes land on VSS bumps.

The block's limit is 3% static drop per rail at 1.2 times its virus power,
measured from its M9 pin shapes to its cells, with each bump as an ideal
source. The chip's own drop from the supply to the bumps adds to the block's,
so the chip's own part must fit in its total limit less the block's 3%.
The block's virus power and the assumptions behind it are stated in its IR
report. Sign-off run ``full5`` measured 1.07% at virus power, which is
1.3% at 1.2 times that power, so the block uses less than half of its own
allowance.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - use
   * - ``scan_en``
     - 1 in shift, which also opens every clock gate, and 0 in functional use
   * - ``test_mode``
     - 1 in test, which holds the synchronized resets inactive, and 0 in
       functional use
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - chains on ``core_clk``
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - chains on ``coh_clk``

The chains hold about 1,300 flops each (estimate). Their exact lengths are in
the scan run record in runs/. Only scan shift is timed as a mode, at 100 MHz.

Hand-off views
--------------

``make views`` builds the views from a clean checkout and writes them to
``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - content
   * - GDS
     - the routed block, macros merged
   * - LEF
     - outline, pins, M9 pin shapes for the bumps, obstructions
   * - Liberty
     - one timing model per signed-off corner, with the clock latency and the
       port arcs
   * - netlist
     - the final netlist with scan, macros as instances
   * - SPEF
     - parasitics of the routed block, one per extraction corner, for flat
       timing at the chip level
   * - SDC
     - the block's constraints for the functional and shift modes
