Design review
=============

The plan was reviewed once before design work, from the requirements and
the plan alone, by working concrete cases through it. Findings 1 to 9 come
from that review, and each was fixed in the plan before the specification
was written. Findings 10 and 11 were found afterwards, while the
specification was derived, and 12 and 13 in the first layout and sign-off
runs. None of these four has been through a review. Findings 14 to 16 come
from a second review of the plan, which worked cases through it by reading.
Each case was then added to the testbench and run on the design.

The last column names the testbench run (``+test=NAME``) or the flow check
that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The sweep owned one even cycle in 16. A back-to-back stream to one
       connection reads the deadline row at each issue, so it issued 7 times
       in 16 cycles and was accepted at intervals of 2, 2, 2, 2, 2, 2 and 4
       (0.4375 per cycle). A lone event that missed an even cycle and then
       met the sweep's cycle issued in cycle 7 and left in cycle 13, over the
       limit of 12.
     - high
     - The sweep takes free cycles and claims one only when its deficit
       counter shows it 4 rows behind. An update whose deadline row is held
       by an update in flight skips the read, and pointer and configuration
       updates never read it.
     - ``+test=same_connection`` (at least 1,000 events),
       ``+test=latency`` (arrival stepped through both phases and all 16
       cycles of the sweep period)
   * - 2
     - A zeroed context looked like an open connection. After reset only
       connection 8 is opened, line 1 carries the pointers of connections 8
       to 15, and banks 1 to 7 each sent a window update (ack 0, window 4096)
       for a connection that does not exist. Lines kept in the FIFO through a
       core reset did the same for every connection.
     - high
     - ``dack`` codes 00 and 11 mean closed. ``CLOSE`` writes 00 and the
       init pass 11, and a closed context takes pointer updates without
       sending anything.
     - ``+test=reset_core`` (core reset with a full FIFO, then the first
       line with one connection open)
   * - 3
     - A coherence reset alone lost pointer updates. A connection had
       advertised a zero window and the application had read everything.
       The line with the new pointer was in the FIFO when ``coh_rst_n``
       pulsed, it was never sent again, and probes got window 0 for ever.
     - high
     - The agent sends every line of the region again after a coherence
       reset. The Interface specification requires it, and the bench's agent
       does it.
     - ``+test=reset_coh`` (lines in the FIFO at the reset, each window
       compared with the reference model after the replay)
   * - 4
     - Configuration overtook data. A data event waited behind five others
       in its bank queue when an ``OPEN`` for the same connection arrived.
       Going first, the ``OPEN`` issued seven cycles earlier and the data
       event was applied to the new context.
     - medium
     - ``OPEN`` and ``CLOSE`` travel in the receive queue in stream order.
     - ``+test=config`` (configuration of a connection with events queued,
       checked against the model)
   * - 5
     - Forwarding on the row number aliased two contexts. Indexes 5 and 261
       of one bank share row 5 in different SRAMs. An update of 261 two
       cycles after one of 5 took the context of 5 by forwarding, wrote it
       over 261 and sent 5's ACK number.
     - medium
     - Context forwarding matches the full index, and deadline forwarding
       the deadline row with the whole row carried.
     - ``+test=same_connection`` (back-to-back events to indexes *i* and
       *i* + 256 of one bank)
   * - 6
     - A segment past the right edge was accepted. With the buffer full and
       ``rcv_wnd`` 0, a 1-byte zero-window probe at ``rcv_nxt`` armed a
       delayed ACK, moved ``rcv_nxt`` past the edge and wrapped ``rcv_wnd``
       to 4,194,303.
     - medium
     - The acceptability test comes first (RFC 9293, section 3.10.7.4). Data
       past the edge is trimmed and gets an immediate ACK, and ``rcv_nxt``
       stops at the edge.
     - ``+test=window`` (zero-window probes and segments straddling the
       right edge)
   * - 7
     - The 256x34 did not fit the tile as drawn. Turned 90 degrees it is
       42.0 um wide in a 30.56 um logic column and overlapped both 256x128s.
       The bank's 1,500 um² of cells in the 2,192 um² left was 68% dense
       before the 8 to 24% growth of routing.
     - high
     - The 256x34 stands upright at the spine end of the column with its
       pins toward the pipeline. The tile is about 70 um wide with a 36.5 um
       column, and each bank's queues sit in the spine.
     - floorplan check in CI (scripts/check_floorplan.py), placed density
       per tile in the placement run record
   * - 8
     - The grid was sized by power density, not by current per bump, and
       SRAM power was counted twice. At 0.30 A over 12 VDD bumps each bump
       carries 25 mA, about 4.4 times the current at which the stock grid
       taken as reference dropped 1.3 to 2.7%, which scales to 6 to 12%.
       Sign-off also adds the stated 6 and 2 mW to the placeholder Liberty's
       own 4.1 and 3.7 mW, which raises the load to about 0.44 A.
     - high
     - The grid is sized for 37 mA per VDD bump, with 20 um M9 pin shapes at
       the bumps and close to solid M8 and M9 under the bump rows and
       columns. A generated SRAM power view without internal power lets the
       stated figures stand alone. Static IR is estimated on the first
       placed floorplan.
     - static IR estimate on the placed floorplan (runs/ir_estimate.rst),
       sign-off ir and power checks
   * - 9
     - An SRAM clock advance set at SS was too small at FF. 40 ps at SS is
       about 21 ps at FF, where a buffer's delay is 0.52 of its SS value.
       Hold into the 2,560 SRAM inputs then missed by about 5 ps, and each
       needed a delay cell.
     - medium
     - The advance is set at FF, at least 30 ps (about 60 ps at SS), and the
       SS setup into the SRAMs is checked with it. It is reported at both
       corners beside the skew.
     - hold at FF and setup at SS on SRAM pins in the first routed timing
   * - 10
     - The north edge carries 525 pins (the snoop port, ``coh_clk`` and
       ``coh_rst_n``). At two tracks a pin on M5 and M7 they need about
       29 um, and the north channel they were centred on is 12 um wide.
     - medium
     - The north pins span about 30 um centred on the channel, over the
       inner 256x128s of banks 1 and 2, whose obstructions stop at M4. Only
       the 266 bits that are read continue into the channel.
     - floorplan check in CI (scripts/check_floorplan.py)
   * - 11
     - Each tile's clock is gated at its root, and every register has a
       synchronous reset. From a random start state with a bank's gate
       enable low, ``core_rst_n`` passes without a clock edge in that bank.
       Its registers keep their random state, and its init pass may never
       run, so ``rx_ready`` may never rise.
     - high
     - The synchronized reset is part of the enable of every clock gate in
       its domain.
     - ``+test=reset_core`` (from a random start state), bench runs on the
       netlists from random starts
   * - 12
     - Each bump was drawn as a 20 um square of M9, as the grid plan asks.
       The kit's rules limit M9 to 2 um of width, and sign-off's DRC found
       19 such squares in the deck's sample of windows.
     - high
     - The grid cuts every M9 strap short of each pad. The pad's own rail's
       straps are now drawn on across the pad, and the pad's pin shapes are
       those strap pieces, so each bump still feeds the grid over its whole
       area.
     - sign-off ``drc`` and ``ir``; router check of drawn ports in CI
   * - 13
     - The SRAM clock pins hang on the register tree as ordinary sinks, so
       their clock arrives within about 8 ps of the registers' mean instead
       of the planned 30 ps early at FF.
     - low
     - Seven ways of building it were tried (run record SRAM clock advance
       trials), and none reached 30 ps at FF over all 24 SRAMs without
       delaying every register. Hold into the SRAMs closes with hold buffers
       at both corners (sign-off ``slack``), so the advance is no longer
       required and is not built.
     - ``make skew-report`` (SRAM clock arrival at SS and FF)
   * - 14
     - An old pointer line can reach a reopened connection. Connection 8 is
       closed with its slot at 0x40100000 and reopened at 0x40000000 with a
       64 KiB buffer, while a line with the old pointer is still queued. The
       line is applied after ``OPEN`` and is not stale, so ``consumed`` runs
       1 MiB ahead of ``rcv_nxt``, used space reads as 0, and the full
       buffer is advertised however much unread data it holds. The correct
       pointer is then taken as stale. A core reset alone does the same with
       the lines left in the snoop FIFO, since eight lines take about 16
       cycles per bank and an ``OPEN`` can issue a few cycles after
       ``rx_ready`` rises.
     - high
     - ``OPEN`` is applied only when the stored ``consumed`` equals its
       sequence, and answers with open accepted (kind 4) or open refused
       (kind 5). The host writes the slot before it opens and retries on
       kind 5. Closed contexts take every pointer and ``CLOSE`` keeps
       ``consumed``, so the pointer that ``OPEN`` finds is the newest line's,
       and no older line can follow it.
     - ``+test=reopen`` (reopen and core reset with old lines queued,
       refusal and retry)
   * - 15
     - In the plan, deadline forwarding is qualified by the earlier update's
       deadline write, and an update whose row is forwarded skips its read.
       An out-of-order segment on connection 0 writes no deadline, so the
       in-order segment two cycles behind it skips the read, takes no
       forwarded row, and merges its entry into whatever the read port
       returned, the sweep's row in that cycle. The delayed ACK armed on
       connection 2048, which shares the row, is lost.
     - high
     - Already handled in the specification (Bank pipeline, Same-connection
       loop and forwarding). Every data and timer update holds its whole
       deadline row from issue to write and passes it on whether or not it
       changes it, and a read is skipped only for a row that such an update
       holds.
     - ``+test=deadline_share`` (shared row, A and B stepped through the
       sweep period and both phases)
   * - 16
     - The plan sets no upper bound on the advertised window. With
       ``wscale`` 0 and an empty 64 KiB buffer the window is 65,536, whose
       low 16 bits are 0, so the peer sees a closed window until its persist
       timer fires. A 2 MiB buffer with ``wscale`` 5 does the same.
     - high
     - Already handled in the Interface specification (ACK descriptor). The
       window field is ``min(rcv_wnd >> wscale, 65535)``. Where the field
       saturates, the edge kept in ``rcv_wnd`` lies beyond the advertised
       one, but never beyond the free space of the buffer.
     - ``+test=window_limit`` (both buffers, field value checked directly)

Release 1.2 plan
----------------

The plan's section on the quick-ACK mode of release 1.2 was reviewed in one
round, from the requirements, the plan and the released design's documents
and RTL, against the same kinds of failure. Its findings carry the numbers 10
to 13 of that review, after the plan's first nine, and are not rows 10 to 13
of the table above. The plan was changed for each of them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 10
     - The bank copy of ``QUICKACK`` never loads when only ``ACK_CTRL`` is
       written. The copy group loads only when ``bank_mss != mss`` or
       ``bank_dack_timeout != dack_timeout``, which is also its clock gate's
       enable. A write of 1 to ``ACK_CTRL`` alone leaves ``bank_quickack`` at
       0, in-order segments still arm delayed ACKs, a read of ``0x05``
       returns 1, and a later ``MSS`` write turns the mode on as a side
       effect.
     - high
     - ``bank_quickack != quickack`` joins the load condition and the gate's
       enable.
     - ``+then=quickack`` (``ACK_CTRL`` written alone after the reset, then
       in-order segments to a connection with ``dack`` 01 and one with
       ``dack`` 10 in every bank, right behind the write)
   * - 11
     - A quick-ACK term in C2 cannot tell a short armed in-order segment from
       a pure ACK, and leaves a deadline write. With ``dack`` = 10, MSS 1460
       and ``QUICKACK`` set, an in-order segment of 536 bytes and an
       acceptable segment of length 0 reach C2 with the same flags (send, arm
       and deadline write all 0), so a C2 term sends for both or for neither.
       With ``dack`` = 01, C1 has already written an armed entry into
       ``c2_dl``.
     - high
     - The choice is made in C1 from flags registered at R. ``bank_quickack``
       enters there, so an armed segment of any length is sent and the
       existing deadline path clears its entry. With ``dack`` = 01 the term
       ``quick_send`` joins ``data_send``, the send wins over the arm in C2,
       and write-back stores the armed entry invalid. No gate is added to the
       C1 cone of the worst setup path.
     - ``+then=quickack`` (``dack`` 10 with ``len`` 536, MSS - 1 and 0,
       ``dack`` 01 in order, the other halves of the deadline rows armed,
       each checked against the model and the timer), ``+then=quickack_latency``
       (a stream over 64 deadline rows with a timeout of 0, in which a
       connection left armed would send a delayed ACK, and an armed
       connection sharing a deadline row with one sent at once, whose
       delayed ACKs must leave exactly one tick apart), and the ECO level's
       setup goal and its ``rtl`` and ``equiv`` checks
   * - 12
     - The hold goal of release 1.0's +10.150 ps cannot be met inside the
       ECO's frame. Release 1.1's tightest hold path (+10.128 ps,
       ``u_snoop.in_word[216]`` to ``in_word[115]``, FF) comes from the IR
       straps beside a ``coh_clk`` tree net. The ECO keeps those straps and
       repairs only its own cells and nets, so every run misses +10.150 ps by
       0.022 ps.
     - high
     - The hold goal is release 1.1's +10.128 ps. The setup goal stays at
       +38.974 ps, with the edit kept out of the C1 cone.
     - the ECO level's hold goal in its sign-off run
   * - 13
     - Adding cells removes fill, so the base layers change and the frozen
       placement check fails. Every free site of release 1.1 holds fill or
       decap and the design has no spare cells. The first new flop takes out
       fill, which the frozen placement check reports as a start cell
       removed.
     - medium
     - Release 1.2 is an all-layer ECO. Fill and decap are taken out only
       under the new cells, and the frozen table's ``except`` lists them with
       that reason.
     - the ECO level's frozen check

Release 2.0 plan
----------------

The plan's section on release 2.0, the all-layer revision with spare cells,
was reviewed in one round, from the requirements, the plan, the released
design's documents and scripts and the sign-off command's notes. Its five
findings carry the numbers 17 to 21 of that review. The plan was changed for
each of them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - Tied spare flops stop the flow or fail CI. With the clock tied and
       the flops made before the stitch, the stitch finds no chain for the
       clock. Made after it, the floorplan check reports scan flops on no
       chain. With SE tied low a spare loads its tied D in shift, and every
       chain that holds one fails the scan shift simulation. The equivalence
       checker refuses unread registers.
     - high
     - Spare flops are made before the stitch, clocked from their region's
       leaf clock net, with SE on ``scan_en`` and D tied. The equivalence
       job accepts unread spare registers, and only those.
     - the scan shift simulation through all 16 chains, the floorplan check
       (every scan flop on a chain), and the proof of the routed netlist,
       whose report must name exactly the layout's spare flops as unread
   * - 18
     - The quick-ACK tests and goals are lost in the roll-in. Release 1.2's
       tests ran only as chained runs of its own design file, so rolling in
       ``rtl/`` and ``tb/`` alone leaves the main level without them.
     - high
     - The main design file takes the three chained runs, and the main
       level keeps the two goals with the bit set.
     - the main level's bench, coverage and mutants, and its goals on
       latency and interval with ``QUICKACK`` set
   * - 19
     - The IR pieces over tree buffers are fixed before the tree exists. A
       new tree moves the buffers out of release 1.1's windows, and added M6
       takes tracks from the spine's buses.
     - high
     - Spine straps go in the grid script by region, and the pieces over
       tree buffers are added after the clock tree and before global route,
       by query over the built tree. Overflow is judged at the first global
       route.
     - the drop aim of 4.6 mV on the release run's IR map, and the overflow
       of the first global route (at most 25)
   * - 20
     - The flow does not aim at the timing goals. It repairs setup and hold
       to 10 ps, so a layout can pass the flow and CI at +29 ps of setup
       and fail the +38.974 ps goal, and hold repaired to +10.05 ps fails
       +10.128 ps.
     - high
     - The repair on extracted wires aims at 37 ps of setup, from the
       measured offsets between the flow and sign-off, and at 11 ps of hold
       at FF (Specification, section Repair margins).
     - the sign-off goals of the main level, and the flow slack check
   * - 21
     - The rebuild of release 1.2 is compared with nothing. At ``9135147``
       the checksum list holds releases 1.0 and 1.1 only.
     - medium
     - ``make old-releases`` extracts ``9135147``, builds the three
       releases' views there and compares them with main's six-line list,
       failing on any release that the list lacks or that differs.
     - the rebuild in the release run, and its fault cases (a changed
       digit, a release left out of the list)
