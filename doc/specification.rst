Oldmeldrum-ACK specification
============================

Oldmeldrum-ACK keeps the receive side of 4,096 TCP connections for one
800 GbE port of the SmartNIC. It takes receive events from the TCP receive
parser, consumption pointers that the coherence agent snoops from host
memory, and expiries of its own delayed-ACK timer. For each of them it reads
the connection's context from SRAM, recomputes the receive window, decides
whether an ACK is owed, writes the context back and sends any ACK to the
transmit header builder. The chip carries two instances, one per port.

The block is built flat in ASAP7 as the level ``oldmeldrum_ack``, with
``core_clk`` at 1.25 GHz and 24 SRAM macros. The ports, registers and update
rules are given in the Interface specification and are not repeated here.

Units
-----

The parser is adjacent on the west edge, the header builder lies across the
port slice to the east, and the coherence agent is to the north. Receive
events therefore cross the block once from west to east, whichever bank they
take, and snooped pointers come down from the north into the middle of that
path.

.. list-table::
   :header-rows: 1
   :widths: 16 18 26 40

   * - unit
     - module
     - placed in
     - function
   * - receive ingress
     - ``rx_ingress``
     - west strip
     - input register and skid, decode, configuration registers and
       register responses, dispatch to the banks against per-bank credits
   * - snoop ingress
     - ``snoop_ingress``
     - input registers in the north channel, FIFO and fan-out at the spine
       centre
     - credit link, 8-entry asynchronous FIFO of 265 bits (line index and
       eight pointers), fan-out of one pointer to each bank
   * - bank pipeline
     - ``bank`` (``BANKS`` of them)
     - pipeline in the tile's logic column, queues in the spine beside the
       tile
     - event queues, context and deadline read-modify-write, window and ACK
       choice, ACK queue
   * - timer sweep
     - ``timer_sweep``, ``sweep_engine``
     - timebase at the spine centre, one engine in each bank
     - tick counter, deadline scan, timer events
   * - ACK arbiter
     - ``ack_arbiter``
     - first merges in the spine, second merge in the east strip
     - two-level round-robin merge of the banks and the register responses,
       output register

SRAMs, clock gates and synchronizers are reached only through the wrappers
``ctx_sram`` (``fakeram_256x128``), ``deadline_sram`` (``fakeram7_256x34``),
``clock_gate`` (``ICGx1_ASAP7_75t_R``) and ``sync_cell`` (two flops without
reset).

With ``BANKS`` = 8 the bank is ``conn_id[2:0]`` and the index within the bank
is ``conn_id[11:3]``. Index bit 8 selects one of the bank's two context SRAMs
and bits 7:0 give the row. The deadline SRAM has the same row, and index bit 8
selects its half (bits 16:0 or 33:17). The SRAMs have no write mask, so a
deadline write is a read-modify-write of the whole 34-bit row.

Banks 0 to 3 sit in the north tier from west to east and banks 4 to 7 in the
south tier. The west quad (banks 0, 1, 4 and 5) and the east quad (banks 2,
3, 6 and 7) each have a first ACK merge in the spine between their two
columns.

Bank pipeline
-------------

Slot schedule
~~~~~~~~~~~~~

Each bank reads its SRAMs in even cycles and writes them in odd cycles, so
it issues one update every two cycles. The phase comes from ``slot_even`` of
the timebase, which reaches every bank through the same number of registers.
An update issued in the even cycle *s* passes these stages.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - cycle
     - stage
     - work
   * - *s*
     - issue
     - pick the update, drive the context SRAM, and the deadline SRAM for a
       data or timer event whose row no update in flight holds
   * - *s* + 1
     - R
     - register the SRAM read data, forward from the write-back register
       (update issued at *s* - 4)
   * - *s* + 2
     - C1
     - forward from the write-back register (update issued at *s* - 2), fold
       in the new sequence, pointer or timestamp, compute occupancy
   * - *s* + 3
     - C2
     - window, ACK choice, load the write-back register, write the ACK queue
   * - *s* + 5
     - write
     - write the context and deadline rows from the write-back register (odd
       cycle)

Each bank registers its copy of ``MSS`` at the end of R, for the threshold
in C1 and C2. The flag that compares ``len`` with ``MSS`` is registered at
the same edge from the value that this copy takes, so the ACK choice and the
threshold of one update see the same ``MSS``.

Same-connection loop and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop from C1 through C2 and the write-back register back into C1 is two
cycles long, which matches the issue interval. A second update of a
connection can therefore issue two cycles after the first and still see its
result. This loop is the longest logic in the block. C1 holds only the
forwarding mux and the fold, C2 the window arithmetic and ACK choice, and
neither stage has more than two 32-bit adders in series.

An update that reads a row before an earlier update has written it takes the
earlier result from the write-back register. The update issued two cycles
earlier is caught in C1, and the one issued four cycles earlier in R,
because its write lands one cycle after the later read. The depth is two
updates, and an update issued six or more cycles earlier has already written
its row.

- Context forwarding compares the full index within the bank (9 bits, 10 at
  4 banks), not the row number. Indexes *i* and *i* + 256 share a row number
  in different context SRAMs, and a row match would hand the context of *i*
  to an update of *i* + 256.
- Context matches are qualified by the earlier update's context write, since
  a dropped event writes nothing.
- Deadline forwarding compares the deadline row (with the SRAM select at 4
  banks). Indexes *i* and *i* + 256 share one deadline row, so the whole
  34-bit row is carried and an update of one half keeps the half that the
  earlier update wrote.
- An update holds its deadline row from the read or forward at issue until
  its write, and passes the row on whether or not it changes it. A data or
  timer event whose row is held by an update in flight takes it from that
  update and does not read the deadline SRAM.

Queues and issue
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - queue
     - entries
     - reason
   * - receive
     - 8
     - With uniform random connections a queue model estimates that 8
       entries carry the sustained load in full, while 2 entries lose 4.5%
       of it. ``rx_ingress`` starts each bank's credit counter at 8.
   * - snoop
     - 2
     - Every line gives each bank one pointer, so the load is even. Two
       credits carry one line every four cycles while the credit loop
       (fan-out, queue, pop, credit return) stays under eight cycles. A line
       waits for a credit from all banks, so the busiest bank paces it.
   * - timer
     - 2
     - A deadline row holds two entries, and the sweep reads the next row
       only when the timer queue is empty.
   * - ACK
     - 4
     - Two entries are held back by the room rule below, and two cover the
       ready round trip to the first merge, so a bank that sends an ACK with
       each update keeps issuing while it is granted every other cycle.

OPEN and CLOSE events travel in the receive queue in stream order, so they
never overtake earlier events of their connection. Both read the context
like a data event: ``OPEN`` compares the stored ``consumed`` with its
sequence and sends its response through the ACK queue, and ``CLOSE`` keeps
``consumed``. A closed context takes every pointer, so the pointer that
``OPEN`` finds is the latest one that the snoop path has applied. Code 11
marks a context that no pointer has reached since the init pass, whose
``consumed`` is the init value, and ``OPEN`` refuses it. The first pointer
turns it into 00, and ``CLOSE`` keeps it. Register reads and
writes stay in ``rx_ingress``.

Timer events issue first, then receive and snoop events in turn. Serving the
timer first keeps the sweep on its schedule, since the sweep waits for an
empty timer queue. Alternating receive and snoop events keeps one bank from
starving its snoop queue, which would hold back the next line for every bank.

An update issues only when the ACK queue has room for an ACK from it and
from each update between issue and C2, whether or not they send one. The ACK
choice is made in C2 and the pipeline never stalls, so write-back and
forwarding keep fixed distances.

Quick-ACK mode
~~~~~~~~~~~~~~

Release 1.2 adds the register ``ACK_CTRL`` at address ``0x05``, whose bit 0
``QUICKACK`` makes every in-order segment send an immediate ACK (see the
Interface specification, "Registers" and "Data segments"). With the bit
clear the block behaves as release 1.1, cycle for cycle.

- The bit is the register ``quickack`` in ``rx_ingress``, written from
  ``tsval[0]`` of a ``REG_WRITE`` to ``0x05`` and read back there. A core
  reset clears it, and a coherence reset leaves it.
- The top keeps the banks' copy ``bank_quickack`` in the group of
  ``bank_mss`` and ``bank_dack_timeout``. That group loads only when a source
  differs from its copy, and ``bank_quickack != quickack`` is part of that
  condition, so a write of ``ACK_CTRL`` alone reaches the banks.
- The copy enters the bank at R, in the registered flag that compares ``len``
  with ``MSS``, so an armed in-order segment of any length sends its ACK and
  clears its deadline entry by the existing path.
- For an in-order segment on an open connection (``dack`` = 01), C1 still
  computes the arm, the armed entry and the deadline write, and the term
  ``quick_send`` joins ``data_send``. In C2 the send wins over the arm, so
  ``dack`` stays 01 and an immediate ACK is queued. The row is written as
  for an arming segment, but write-back (``quick_clear``) stores the entry
  with its valid bit clear. Its tick bits keep ``now + DACK_TIMEOUT``, which
  nothing reads, because the sweep and timer events act only on valid
  entries.
- These row writes take odd cycles of the deadline SRAM as arming segments
  do. A stream of such segments over many rows can therefore make the sweep
  claim an even cycle and stretch the interval between accepted events. A
  stream to one connection takes its row from forwarding, so its interval
  stays at two cycles.
- A write reaches the banks two cycles after it leaves the ingress head,
  ahead of any event accepted after it. Events queued in the banks at the
  write may see either value.

The ACK port carries one descriptor per cycle. With the bit set the
sustained load asks for one data ACK per receive event plus the window
updates of the snooped lines, so the ACK queue's room rule holds the receive
rate below 0.99. The sustained targets apply with the bit clear. With the bit
set the testbench records both rates under load and checks that nothing is
lost or reordered and that no bank stalls for good while ``ack_ready`` is
held low for long stretches.

Timer sweep
-----------

The timebase in ``timer_sweep`` counts ticks of 256 times ``TICK_LEN``
cycles (4,096 cycles at reset) into ``now_tick``. Each bank must visit its 256
deadline rows once per tick, so the timebase sends a row strobe every
``TICK_LEN`` cycles, which is one row every 16 cycles at reset. Its outputs
are registered once more in the top so that every bank sees them in the same
cycle.

The sweep engine in each bank keeps a deficit counter. A row strobe adds
one and each row read takes one away. The engine reads a row when the
deficit is above zero or a strobe arrives, the timer queue is empty and the
cycle is free, so a visit to an idle bank reads in the strobe's own cycle. A free
cycle is an odd cycle without a deadline write, or an even cycle whose issue
does not read the deadline SRAM. Pointer and configuration updates never read
it. For each half of the row that is valid and expired, the engine pushes a
timer event, which rereads the entry and context when it issues.

When the deficit reaches 4 and the timer queue is empty, the engine claims
the next even cycle, in which no update that would read the deadline SRAM may
issue. The sweep then falls at most about 64 cycles behind, which is small
against a tick of at least 4,096 cycles.

Claims are rare, and the two cases that the latency and interval targets
depend on never meet one.

- A same-connection stream takes its deadline row from forwarding after its
  first update, so its even cycles are free.
- An idle bank leaves every cycle free, so the deficit never passes one and
  an event arriving there is not held back.

Latency and throughput
----------------------

Latency counts from the cycle in which ``rx_valid`` and ``rx_ready`` are both high
(cycle 0) to the first cycle of ``ack_valid`` with the ACK. An event is
uncontended when nothing else is queued or in flight in its bank and the ACK
path is empty. Timer events count as contention.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - cycle
     - register
     - place
   * - 1
     - ingress register (decode, bank select)
     - west strip
   * - 2
     - dispatch
     - spine, west
   * - 3
     - dispatch, bank queue written at the end of the cycle
     - spine, middle
   * - 4 (5)
     - queue head and issue, one cycle later when the arrival misses an even
       cycle
     - spine, tile
   * - 5 to 7 (6 to 8)
     - R, C1, C2 and ACK queue write
     - tile
   * - 8 (9)
     - ACK queue head
     - spine
   * - 9 (10)
     - first merge, per quad
     - spine
   * - 10 (11)
     - second merge and output register, ``ack_valid`` high
     - east strip

``ack_valid`` rises in cycle 10, or 11 after a wait for an even cycle. The
limit is 12, which leaves one cycle of margin.

Each bank retires one update every two cycles, so 8 banks give at most four
updates per cycle. The sustained load is one receive event per cycle and one
line every four cycles. A line carries eight pointers, so that is three
updates per cycle, or 0.375 per bank per cycle, three quarters of the peak.
The ACK port carries one descriptor per cycle. A load in which each update
sends an ACK is held to that rate by the ACK queue's room rule.

Sizing
------

``BANKS`` is a power of two, so the low connection-ID bits select the bank.
The plan is 8, and 4 is acceptable. The estimate at 8 banks is 85,000 to 95,000
cells, with about 2,200 flops per bank (mostly queues and pipeline registers)
and 8,000 gates. Trial synthesis counts the cells, and ``BANKS`` is set to
the value whose count is nearer 80,000.

Chosen value: 8 (see the trial synthesis record in runs/).

At 4 banks these change.

- The bank is ``conn_id[1:0]`` and the index is 10 bits. Each bank holds
  1,024 contexts in four 256x128s and 1,024 deadlines in two 256x34s. The
  block keeps its 24 macros and 4,096 connections.
- Peak throughput and the sustained load both halve, to two updates per
  cycle and one event every two cycles with one line every eight cycles. The
  load per bank stays at 0.375 updates per cycle. The sustained figures in
  the sign-off goals are those of 8 banks.
- The fan-out takes two beats per line. The row strobe comes every
  ``TICK_LEN`` / 2 cycles, since each bank has 512 deadline rows.
- Each bank takes the north and south tiles of one column, with its queues
  in the spine between them. Read data from the far tier then crosses the
  spine (about 130 um) into R, which has not been timed.
- ``ID[7:0]`` reads 4.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - clock
     - period
     - logic
   * - ``core_clk``
     - 0.8 ns (1.25 GHz)
     - everything but the snoop write side
   * - ``coh_clk``
     - 1.0 ns (1.0 GHz)
     - snoop input registers, FIFO write side, credit return
   * - shift
     - 10 ns (100 MHz)
     - both clocks in scan shift

The functional clocks are timed at SS (0.63 V, 100 C) and FF, and are
asynchronous to each other. Every crossing passes a ``sync_cell`` or the FIFO
storage, and no clock groups are used.

- The storage is written on ``coh_clk`` and read on ``core_clk`` only after
  its Gray-coded write pointer has crossed. Its paths carry a maximum delay of
  0.8 ns that ignores clock latency, with no hold check, so that the data
  arrives before the pointer, which needs two more ``core_clk`` edges.
- The Gray pointers into their synchronizers carry the same bound, so that
  their bits change within one period of each other.

Every register is a plain D flip-flop with a synchronous reset, so each one
becomes a scan flop. Each reset pin passes a two-flop synchronizer in its own
domain and one distribution register per unit. ``coh_rst_n`` is also
synchronized into ``core_clk``, where it clears the read side of the FIFO. The
synchronized reset opens every clock gate of its domain, because the registers
behind a closed gate would otherwise keep whatever state they started in.
``test_mode`` holds both synchronized resets inactive.

The outcome of each reset alone and of both is given in the Interface
specification, section Resets. Inside the block it comes to this.

- ``core_rst_n`` clears the banks, queues, pipelines, ``rx_ingress``, the
  arbiter, the timebase, and the fan-out's bank credits and output register.
  After release each bank writes a closed context with ``dack`` code 11 and
  an empty deadline row into every row of all its SRAMs in parallel (256
  cycles) and then raises ``init_done``.
  ``rx_ready`` and the fan-out wait for every bank's ``init_done``. The
  fan-out's line register belongs to the read side of the FIFO and is not
  cleared by ``core_rst_n``. Before the init pass ends it can take one line
  from the FIFO, which returns that line's credit; the line stays in the
  register and is the first sent to the banks after the init pass.
- ``coh_rst_n`` clears the input registers, the FIFO write side and the
  credit state on ``coh_clk``, and the FIFO read side on ``core_clk``. After
  release the credits are returned only once the read side has left reset,
  which the write side learns through a ``sync_cell``.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset pin reaches the registers of a domain through the capture of its
asynchronous edge (up to one cycle), the two synchronizer flops and one
distribution stage, so 3 or 4 cycles after the pin falls. The release
follows the same path. The coherence reset needs the longest pulse, because
the Gray pointer synchronizers of the FIFO have no reset. They settle at zero
only if both sides of the FIFO are in reset together while each pointer copy
crosses. The two sides must leave reset in the order that the clock band
of the Interface specification, section Resets, keeps, and the pulse length
below covers only the flush of the Gray pointers.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - step
     - cycles
   * - one FIFO side may enter reset a whole path later than the other
       (capture 1, synchronizer 2, distribution 1)
     - 4
   * - both sides in reset while each pointer copy flushes to zero (capture
       1, synchronizer 2)
     - 3
   * - the release may lose one cycle to capture
     - 1
   * - ``coh_rst_n`` low, in cycles of each clock
     - 8

The core domain alone clears at the first edge with the reset asserted, so
two cycles would do for ``core_rst_n``. The Interface specification gives it
the same 8 cycles so that one figure covers both pins.

Scan
----

The block has 16 chains. Chains 0 to 13 run on ``core_clk`` and chains 14 and 15 on
``coh_clk``, with about 1,300 flops each (estimate). The flow swaps the flops
for ``SDFHx*`` after the floorplan and stitches each chain by location after
global placement, so the chains follow the placement rather than the
hierarchy.

- A synchronizer's first stage is followed on its chain by its second
  stage, and no chain ends on a first stage. The first stage should load
  nothing but the second stage, to keep its resolution time, while the last
  flop of a chain also drives the route to ``scan_out``.
- Each clock gate takes ``scan_en`` as its test enable, so every gate is
  open during shift.
- Case analysis holds ``scan_en`` and ``test_mode`` at 0 in the functional
  mode and at 1 in shift.

Clock tree
----------

``core_clk`` enters at the south centre and climbs the south channel to the
spine centre. From there a balanced trunk runs west and east along the spine
to one root clock gate per tile and to the two strips. Each gate sits at the
spine end of its logic column and clocks both the column and the bank's
queues in the spine. Below the gate the tree is local to the tile.

The gate sees its clock about 250 ps ahead of the tile's registers, so its
enable comes from one flop per bank on the root clock. That flop is set for
the next cycle by every input that will be valid then (the dispatch stage,
the held snoop line and the row strobe, each a cycle early), by the sweep's
own state for the next cycle and by every queue and stage that holds work.
An idle bank then runs its clock for two edges in each sweep period, 12.5%
of idle cycles with the 16-cycle period. The strips' gates stay shut in
idle, and the distribution copies of ``now_tick``, ``mss`` and
``dack_timeout`` load only when their source changes, so synthesis gates
them as well.

The 256x128 and 256x34 clock pins are ordinary sinks of the register tree.
An SRAM clock advance of at least 30 ps at FF was planned, so that the SRAMs'
50 ps hold could be met without delay cells. Hold into the SRAMs closes with
hold buffers at both corners, so the advance is no longer required and is
not built (design review, finding 13). It would be built only where the SRAM
read paths at SS need it.

Skew is at most 60 ps over register clock pins. The SRAM clock pins are left
out of it, and their arrival is reported beside it at both corners.

``coh_clk`` enters at the north centre and stays in the north channel and the
spine centre, where its input registers and the FIFO write side sit.

Floorplan
---------

The outline is a 3:2 rectangle at 57% utilization, counting cells and
macros.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - area
   * - 16 x 256x128 at 16.72 x 84.0 um
     - 22,472 um²
   * - 8 x 256x34 at 8.93 x 42.0 um
     - 3,000 um²
   * - cells after scan (estimate)
     - 13,600 um²
   * - total
     - 39,070 um²
   * - core at 57%
     - 68,540 um²

A 3:2 core of that area is 320.6 x 213.8 um, rounded to
320 x 214 um (68,480 um²). The outline becomes a goal at RTL freeze, from
the measured cell area.

- Two tiers of four tiles lie against the north and south edges. Each is
  84 um tall, the height of an upright 256x128, which leaves a spine of
  214 - 2 x 84 = 46 um between them.
- A tile is two 256x128s facing each other across the bank's logic column.
  The west one is mirrored so that both have their pins toward the column.
  Across the width, 320 um = 14 (west strip) + 2 x 70 (tiles) + 12 (channel)
  + 2 x 70 (tiles) + 14 (east strip), and each 70 um tile leaves
  70 - 2 x 16.72 = 36.56 um for the logic column.
- The 256x34 stands upright (R0 or MY) at the spine end of the column. Its
  8.93 um leave 27.6 um of logic beside it, on both sides, and its pins face
  the pipeline. Its M4 supply pins run east to west, so M5 straps cross them.
- Each bank's receive and ACK queues (about 1,300 flops) sit in the spine
  beside the tile, so that the column holds only the pipeline and the SRAM
  interface.
- A channel 12 um wide in the centre of each tier carries the snoop wires and
  the ``coh_clk`` input registers in the north, and ``core_clk``, the resets
  and the scan ports in the south.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 32 18

   * - region
     - size (um)
     - area (um²)
     - contents
     - cell density (estimate)
   * - tile (8)
     - 70 x 84
     - 5,880
     - two 256x128s, one 256x34, bank pipeline
     - column about 40% of 2,700 um²
   * - spine
     - 292 x 46
     - 13,432
     - dispatch, bank queues, snoop FIFO and fan-out, timebase, first merges
     - about 40%
   * - west strip
     - 14 x 214
     - 2,996
     - ``rx_ingress``
     - low
   * - east strip
     - 14 x 214
     - 2,996
     - second merge, output register
     - low
   * - channel (2)
     - 12 x 84
     - 1,008
     - clock and port wiring, input registers
     - low

The pins sit on the spine at west and east, and on the channels at north and
south. The north edge has 525 pins (the snoop port, ``coh_clk`` and
``coh_rst_n``). At two tracks a pin on M5 (48 nm) and M7 (64 nm) together
that takes about 29 um, more than the channel, so the north pins span about
30 um centred on it, over the inner 256x128s of banks 1 and 2, whose
obstructions stop at M4. Only the 266 bits that are read (valid, line index
and the eight pointers) continue into the channel. The 256 unread bits end at
their pins, and the structure check lists them with that reason.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - edge
     - ports
     - placement
   * - west
     - ``rx_valid``, ``rx_data``, ``rx_ready`` (130)
     - centred on the spine, M4 and M6
   * - east
     - ``ack_valid``, ``ack_data``, ``ack_ready`` (130)
     - centred on the spine, M4 and M6
   * - north
     - ``snp_*``, ``coh_clk``, ``coh_rst_n`` (525)
     - about 30 um centred on the north channel, M5 and M7
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out`` (36)
     - centred on the south channel, M5 and M7

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only power. Supply enters through
bumps on a 50 um checkerboard, VDD where i + j is even. The array is centred
on the die, so over 332.316 x 222.48 um it has seven columns and five rows at
(16.16 + 50i, 11.24 + 50j) um from the die origin, 18 VDD and 17 VSS bumps.
An array started at (25, 25) um would fit only six columns and four rows and
leave 57 um on the east and 47 um on the north that no bump reaches, which
the first IR estimate showed as its worst drop.

- Each bump lands on a 20 um square pad of the block. The kit limits M9 to
  2 um of width, so the pad is drawn as its own rail's 1.6 um M9 straps
  carried across it, and its pin shapes are those strap pieces.
- M9 and M8 straps run under every bump column and row, close to solid.
- M7, M6 and M5 form a mesh that is denser over the tile logic columns. The
  bump columns do not follow the 70 um tile pitch, so this mesh carries the
  current sideways to each column.
- M5 straps over each SRAM meet its M4 supply pins.
- M1 rails feed the cells.

From release 2.0 the grid also carries release 1.1's IR fix, found by query
rather than drawn in fixed windows.

- The spine, whose bounds come from the placed SRAMs, gets an M5 and an M6
  strap halfway between each pair of its base straps.
- Where an SRAM halo leaves a row end more than 1.35 um from a stack of one
  rail, that rail gets an M5 strap on the first free track inside the rows.
- After the clock tree, every BUFx12f and BUFx16f tree buffer gets a VDD and
  a VSS M5 piece about 3 um long between the M6 straps of its rail, with
  stacks to the rails below. The buffers draw the largest currents of the
  block, and release 1.0's worst cells were such buffers.

The grid is sized by current per bump. The virus vectors keep every bank busy
in every slot, and for them the estimate is as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - power (estimate)
   * - stated SRAM figures, 16 x 6 + 8 x 2 mW
     - 112 mW
   * - placeholder Liberty's own SRAM power, 16 x 4.1 + 8 x 3.7 mW
     - 95 mW
   * - standard cells
     - 100 mW
   * - total
     - 307 mW, 0.44 A at 0.7 V
   * - per VDD bump (12)
     - 37 mA

Sign-off adds the stated SRAM figures to each macro's own Liberty power.
Power is therefore run with a generated view of each SRAM that has its internal
power removed and its timing unchanged, so that each macro counts at the
stated figure plus leakage. That brings the load to about 0.30 A, or 25 mA
per bump (estimate). Until the view works the larger figure stands, and the
IR report states which was used.

The limit is 3% static drop per rail at 1.2 times virus power. Static drop
scales with current, so that is 2.5% at virus power (17.5 mV at 0.7 V), which
sign-off computes from the ``+test=virus`` run at the typical corner. A static
IR estimate runs on the first placed floorplan, and its result is kept in
runs/.

Spare cells
-----------

Release 2.0 carries spare cells so that the next functional fix can be made
in metal alone. The spares stand in groups spread over every region that
holds logic: the eight tile logic columns, the spine, the west and east
strips and the channel between the two middle tiles of each tier. None stands
over an SRAM or its halo. Every group holds one cell of each spare kind, and
one group in each tile column also holds a spare clock gate. The placement
stage creates the groups after global placement and before the scan stitch,
so the stitch, the clock tree builder and the router all see them.

Spares are named ``spare_<region>_<n>_<kind>`` (for example
``spare_col3_12_nand2`` or ``spare_spine_4_dff``). The region is ``col0`` to
``col7`` by bank, ``spine``, ``west``, ``east`` or ``channel``, and groups are
numbered from 0 within their region, south to north and then west to east. A
fix script finds the cells it needs by this name.

Group contents
~~~~~~~~~~~~~~

We chose the kinds from the functions that the synthesized netlist itself
uses and from the fixes we expect. The synthesized netlist holds 91,150
cells:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - function
     - cells
     - share
   * - AND-OR and OR-AND (AO32 alone 15,145, AO21 1,408, OA21 1,084)
     - 30,220
     - 33.2%
   * - flops (scan flops after the swap)
     - 23,771
     - 26.1%
   * - inverters
     - 19,871
     - 21.8%
   * - AOI and OAI
     - 5,674
     - 6.2%
   * - two-input AND and OR
     - 4,780
     - 5.2%
   * - adders and majority gates
     - 2,083
     - 2.3%
   * - AND and OR of three to five inputs
     - 2,018
     - 2.2%
   * - XOR and XNOR
     - 1,135
     - 1.2%
   * - two-input NAND and NOR
     - 1,114
     - 1.2%
   * - buffers
     - 280
     - 0.3%
   * - clock gates
     - 201
     - 0.2%

A functional fix in this design is most likely one of these: a term added
to or taken from an enable or a select, a polarity turned round, a compare
or parity bit, a register added to a path, or a rerouted net that needs a
buffer. Each group therefore holds the cells below. The drive strengths are
those that the netlist uses most for each function. The buffer is the
exception. It is a BUFx4, because a spare buffer usually drives a net that
is longer after the fix than before.

.. list-table::
   :header-rows: 1
   :widths: 10 24 22 44

   * - kind
     - cell
     - inputs
     - use in a fix
   * - ``tielo``
     - TIELOx1_ASAP7_75t_R
     - none
     - ties the group's inputs low
   * - ``tiehi``
     - TIEHIx1_ASAP7_75t_R
     - none
     - ties the NAND2 and AND2 inputs high
   * - ``nand2``
     - NAND2x1_ASAP7_75t_R
     - TIEHI
     - inverting gate, or an inverter with one input left high
   * - ``nor2``
     - NOR2x1_ASAP7_75t_R
     - TIELO
     - inverting gate, or an inverter with one input left low
   * - ``and2``
     - AND2x2_ASAP7_75t_R
     - TIEHI
     - adds a term to an enable
   * - ``or2``
     - OR2x2_ASAP7_75t_R
     - TIELO
     - adds a term to a condition
   * - ``ao21``
     - AO21x1_ASAP7_75t_R
     - TIELO
     - AND-OR term, or a 2:1 select with ``inv`` and ``and2``
   * - ``xor2``
     - XOR2x2_ASAP7_75t_R
     - TIELO
     - compare, parity or a polarity controlled by a register
   * - ``buf``
     - BUFx4_ASAP7_75t_R
     - TIELO
     - drives a rerouted net
   * - ``inv``
     - INVx1_ASAP7_75t_R
     - TIELO
     - polarity
   * - ``dff``
     - SDFHx1_ASAP7_75t_R
     - D on TIELO, SE on ``scan_en``, CLK on the leaf clock
     - added register
   * - ``icg``
     - ICGx1_ASAP7_75t_R (one group of each tile column)
     - ENA and CLK on TIELO, SE on ``scan_en``
     - added clock gate

The NAND2 and AND2 inputs are tied high and the others low, so that a fix
that uses one input of a gate moves only that input and leaves the other at
its non-controlling value. Gate outputs are left unconnected.

Every spare is RVT, the flavour that the netlist uses most and the one that
leaks least. A fix cannot change a spare's threshold or size, because both
are set by base layers. A spare on a path with little slack must therefore be
timed as it stands.

The spare flops are scan flops in the chains. Each is clocked from the leaf
clock net of the nearest functional ``core_clk`` flop whose clock net, as it
stands after global placement, carries at least 64 flops, its SE is on ``scan_en`` and its D is on the group's
TIELO. Scan shift therefore passes through it, and a fix rewires only D and
QN. QN keeps driving the next flop's SI. Repair may size a spare flop up
(five of the 200 are SDFHx2 in the layout of ``c22b822``), and the name still gives
its kind. The 64-flop floor keeps spare flops off small inferred clock
gates: sign-off's equivalence check left the next state of 13 such spare
flops undecided in the release 2.0 run, since those gates' enables are wide
logic cones. The gates, clock gates and tie cells are dont_touch, so that
repair neither sizes nor removes them. The flops are not, because the clock tree
builder stops on a dont_touch flop.

Count and spacing
~~~~~~~~~~~~~~~~~

Every logic cell must lie within 20 um (Manhattan) of the farthest cell of a
group that holds every kind. Fill, decap, taps, SRAMs and the spares
themselves are not logic cells. The spare report (``make spare-report``)
measures this distance on the placed and final DEF and fails above 20 um,
when a group lacks a kind, when a tile column has no spare clock gate and
when the DEF holds no spares.

The placement stage covers the logic rows, not the cells, so that the
buffers that later stages add are covered too. The rows are sampled on a
grid of 1.08 um (four rows). A group covers every grid cell whose centre lies
within 15 grid steps (16.2 um) of the group's centre. The allowance below
keeps the farthest cell of the group within 20 um of any point in a covered
grid cell:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - um
   * - reach
     - 20.0
   * - group extent (three rows, at most 1.9 um wide) and legalization
     - 2.0
   * - a point anywhere in a grid cell
     - 1.08
   * - covering radius, rounded down to whole grid steps
     - 16.2

The cover is greedy. Every second grid point at which a whole group fits in
three rows is a candidate, and the candidate that covers the most uncovered
grid cells is taken. Its group then moves to the least filled spot within
2.16 um in the same region, judged by the globally placed cell area, and the
spot's own diamond counts as covered. When every grid cell is covered,
groups that other groups cover completely are dropped, the latest first.

The logic rows cover 42,385 um2. A free diamond of radius 16.2 um covers
525 um2, so the rows alone would need about 81 groups. The strips, the
channel and the column sides beside the deadline SRAMs are only 9 to 13 um
wide, and a group there covers a band rather than its whole diamond. The
cover therefore needs about 200 groups. Measured on the final layout of
``c22b822`` (``make spare-report``):

.. list-table::
   :header-rows: 1
   :widths: 20 15 15

   * - region
     - groups
     - cells
   * - ``col0`` to ``col7``
     - 14, 14, 12, 15, 13, 12, 13, 13
     - 1,174
   * - ``spine``
     - 54
     - 594
   * - ``west``
     - 14
     - 154
   * - ``east``
     - 15
     - 165
   * - ``channel``
     - 11
     - 121
   * - all
     - 200
     - 2,208

The farthest any logic cell lies from a full group is 18.31 um, both after
placement and in the final layout. The spares add 2,208 cells (2.0% of the
109,278 logic cells of the final layout) and 241 um2 of cell area. They are
counted apart from the cells that size the block.

.. list-table::
   :header-rows: 1
   :widths: 20 15

   * - kind
     - cells
   * - ``tielo``, ``tiehi``
     - 200 each
   * - ``nand2``, ``nor2``, ``and2``, ``or2``
     - 200 each
   * - ``ao21``, ``xor2``
     - 200 each
   * - ``buf``, ``inv``
     - 200 each
   * - ``dff``
     - 200
   * - ``icg``
     - 8

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix takes the spares of the nearest full group to the logic that it
changes. It removes the wire and via from the tie net to each spare input
that it uses, connects that input and the spare's output to the nets of the
fix, and routes them. A spare flop keeps its clock, SE and SI, and its D
moves from the tie to the new data. If the new register needs another clock
gate's leaf, its CLK moves to that net.

The fix may change only the signal routing on M2 to M7 and the vias V1 to
V6. It changes no base layer: fins, active, gate, local interconnect, V0,
implants and wells stay as they are, and so do every cell's own M1, the M1
rails and the M8 and M9 grid. Fill and decap are not moved. The database
after the fix must show the same cells at the same places, with only the
connections of the spares and of the nets that they join changed.

Clock power of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops are clocked in every mode. In the layout of ``c22b822``, 196
of the 200 sit behind a clock gate and see a clock only when that gate is
open. Their power was measured at the typical corner on a trial
layout before the 64-flop floor (204 of 205 behind a gate then), with the
activity of the idle and sustained runs (run record Spare cell insertion
for release 2.0):

.. list-table::
   :header-rows: 1
   :widths: 30 15 15

   * - figure
     - idle
     - sustained
   * - spare flops, all 205
     - 35.5 uW
     - 294.8 uW
   * - spare flops, each
     - 0.17 uW
     - 1.44 uW
   * - other spares (leakage)
     - 0.25 uW
     - 0.25 uW
   * - standard cells, without spares
     - 7.41 mW
     - 69.62 mW
   * - standard cells, with spares
     - 7.75 mW
     - 70.98 mW
   * - idle against sustained
     - 10.6% without, 10.9% with
     -

The difference between the two layouts also contains the rebuilt clock tree
(3.27 against 2.95 mW of clock power at idle), which the extra leaves change
but do not alone explain. The idle figure stays well inside the 15% limit.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. The inside
share is the period less the outside share and the setup uncertainty (3% of
the period). Minimum input and output delays are 0 ps, and hold uncertainty is
8 ps. Every input is driven by ``BUFx4_ASAP7_75t_R``. Outputs see 4 fF, and
the ACK outputs 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - ports
     - clock
     - outside
     - inside
     - first or last register
   * - ``rx_valid``, ``rx_data`` in
     - core_clk
     - 320 ps
     - 456 ps
     - ingress register, west strip
   * - ``rx_ready`` out
     - core_clk
     - 320 ps
     - 456 ps
     - straight from a flop
   * - ``ack_valid``, ``ack_data`` out
     - core_clk
     - 400 ps
     - 376 ps
     - output register, east strip
   * - ``ack_ready`` in
     - core_clk
     - 400 ps
     - 376 ps
     - a few gates into the two-entry output skid
   * - ``snp_valid``, ``snp_addr``, ``snp_data`` in
     - coh_clk
     - 450 ps
     - 520 ps
     - input registers, north channel
   * - ``snp_credit`` out
     - coh_clk
     - 450 ps
     - 520 ps
     - straight from a flop
   * - ``core_rst_n``, ``coh_rst_n``
     - none
     - asynchronous
     - 0.8 ns
     - first synchronizer flop
   * - scan and test ports in shift
     - both
     - 25%, 2.5 ns
     - 7.2 ns
     - chain ends

The ready signals take the budget of their interface's data in the other
direction. The parser is adjacent, so ``rx_ready`` has 320 ps outside. The
header builder is across the port slice, so ``ack_ready`` arrives 400 ps into
the cycle.

Design targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - target
     - limit
     - measured by
   * - setup slack at SS and FF with 5% OCV, both modes
     - at least 0; release 2.0 goal at least +38.974 ps
     - sign-off slack check and goals
   * - hold slack at SS and FF, both modes
     - at least 0; release 2.0 goal at least +10.128 ps
     - sign-off slack check and goals
   * - virus power
     - release 2.0 goal at most 199.30 mW
     - sign-off power check and goals
   * - SLVT share of cells
     - at most 28%
     - the project's own script on the final netlist
   * - static IR drop per rail at virus power
     - at most 2.5%; release 2.0 aim at most 4.6 mV
     - sign-off ir check on the ``+test=virus`` power, the aim by the IR
       map (``make ir-aim``)
   * - global route overflow, router violations
     - at most 25, none
     - the router's congestion table of the first global route
       (``make overflow``) and its violation count
   * - idle standard-cell power against sustained full load, typical
       corner
     - at most 15%
     - the project's own script on power from ``+test=idle`` and ``+test=sustained``
   * - ``core_clk`` skew over register clock pins
     - at most 60 ps
     - the project's own script, SRAM clock arrival reported beside it
   * - event to ACK, uncontended
     - at most 12 cycles
     - ``+test=latency``, figure ``ack_latency_cycles``
   * - same-connection interval
     - at most 2 cycles
     - ``+test=same_connection``, figure
       ``same_connection_interval_cycles``
   * - sustained receive events and snooped lines, ``QUICKACK`` clear
     - at least 0.99 and 0.2475 per cycle
     - ``+test=sustained`` over at least 10,000 cycles
   * - event to ACK and same-connection interval, ``QUICKACK`` set
       (release 1.2 on)
     - at most 12 and 2 cycles
     - ``+then=quickack_latency``, figures ``quickack_ack_latency_cycles``
       and ``quickack_same_connection_interval_cycles``
   * - sustained rates, ``QUICKACK`` set (release 1.2 on)
     - recorded, no limit
     - ``+then=quickack_sustained``, figures
       ``quickack_sustained_rx_events_per_cycle`` and
       ``quickack_sustained_snoop_lines_per_cycle``
   * - spare cells (release 2.0)
     - every logic cell within 20 um of a full group
     - the spare report on the placed and final layout
   * - utilization, keep-outs, pin sides, macro orientation, chains,
       routing layers
     - as in this note
     - floorplan check in CI

The project's own scripts also run a scan shift through every chain and a four-state
simulation in which no control output is unknown after reset. Results are
kept in runs/.

Repair margins
--------------

The goals are release 1.2's setup and hold, so the flow aims at them rather
than at zero. Before routing, repair aims at 10 ps of setup and 15 ps of
hold. The repair on extracted wires aims at 37 ps of setup and, at FF, 11 ps
of hold.

- Sign-off read release 1.0's setup 7.2 ps better than the flow's final
  stage (+39.0 against +31.8 ps). The flow's extracted timing uses the
  platform's wire model and no OCV table, so the offset is its own and was
  measured, not derived.
- Port paths read only about 3 ps better at sign-off than at the flow's
  final stage, and the worst paths are those from ``rx_valid`` into the
  receive strip. 37 ps at the flow therefore lands near +40 ps at sign-off,
  against the goal of +38.974 ps.
- Port delays count from the register nearest the mean clock arrival, and
  the repair on extracted wires reads the constraints again after a first
  extraction, so that it picks that register on loaded clock nets, as
  sign-off does. The port buffers, which keep their size through placement,
  the tree and routing, may then be sized but not removed.
- Sign-off read release 1.0's hold at FF 0.3 ps below the flow's (+10.15
  against +10.47 ps). 11 ps at the flow lands near +10.7 ps, against the
  goal of +10.128 ps.

On the first integrated release 2.0 layout the flow ended at +34.86 ps of
setup and +11.07 ps of hold at FF, and sign-off's slack check alone read
+41.69 and +10.90 ps (offsets of 6.8 and -0.2 ps).

Verification
------------

- A reference model of the Interface specification comes before the RTL and
  predicts every ACK and register response.
- The top-level testbench is self-checking and is written from the
  specification by someone other than the RTL's author. Its runs cover
  ordinary traffic, the window and ACK rules, configuration, each reset alone
  and both together in mid-traffic and from a random start state, the
  latency and same-connection figures, the sustained load and the virus and
  idle activity for power.
- Directed runs cover the cases of the design review: reopening a connection
  while old pointer lines are still queued or left by a core reset
  (``reopen``), two connections that share a deadline row with updates
  stepped through the sweep period (``deadline_share``), and the window field
  at its 65,535 limit (``window_limit``). Sign-off takes at most twelve bench
  runs, so each follows an existing run after a core reset (``+then=NAME``).
- An idle bank with its clock stopped takes segments and pointer updates
  stepped through every cycle of the sweep period (``wake_on_sweep``).
- Release 1.2 adds three quick-ACK tests, each after a core reset in an
  existing run: ``quickack`` after ``reset_core``, ``quickack_latency``
  after ``idle`` and ``quickack_sustained`` after ``sustained``. Every
  earlier run passes unchanged with the bit clear. From release 2.0 they
  are runs of the main design file, so the main level's bench, coverage
  and mutants set ``QUICKACK``.
- Two cases of release 2.0 came from hand-made mutants of the quick-ACK
  logic that the bench did not catch. ``stale_entry_kept`` (in
  ``quickack_latency``) keeps a stale deadline entry valid across a
  forwarded row, and its timer event must hold another row's delayed ACK
  back by exactly two cycles. ``quickack_short_segments`` sends a high-half
  segment at once while the low half's connection is armed, and that
  connection must still get its delayed ACK.
- ``quickack_latency`` also sends in-order segments over 64 deadline rows of
  one bank with the bit set and a timeout of 0. A connection left armed would
  send a delayed ACK at once, which the model flags. The longest interval is
  only reported, because the row writes may let the sweep claim a cycle.
- The valid-bit clear of a segment sent at once has no effect at the ports
  other than timing. Without it the entry stays valid, and its timer event
  clears it and sends nothing, since the connection is not armed. A directed
  case in ``quickack_latency`` measures that timing in an idle bank with a
  timeout of 0. Rows 100 and 110 of bank 2 each hold a connection sent at
  once and one armed with the bit clear, the first in the low half of one
  row and in the high half of the other. The armed connection's delayed ACKs
  must leave exactly one tick apart (4,096 cycles at reset), and an extra
  timer event ahead of it in the row would delay it by one issue slot.
- ``open_after_reset`` (after ``reset_coh``) keeps eight old lines in the
  snoop FIFO through a core reset, the last carrying an old pointer of the
  slot, rewrites the slot when ``rx_ready`` rises and sends ``OPEN`` at 0
  two cycles later. That ``OPEN`` must be refused, the retry accepted, and
  ``consumed`` must then follow the application.
- ``mss_write`` (after the second ``random`` run) writes ``MSS`` from one
  cycle before to nine cycles after an in-order segment on an armed
  connection, in both slot phases and from 100 to 9000 and back. Each
  segment must show one ``MSS`` throughout, in its ACK choice and its
  threshold.
- Mutants of the RTL are run against the bench from its first passing
  landing, and line and branch coverage is measured from RTL freeze.
- The bench runs on the synthesized and the final netlist.
- The equivalence checker proves the synthesized netlist equal to the RTL,
  and the last netlist of the flow equal to the synthesized one from both
  resets, with the spare flops as the only registers that nothing reads.
