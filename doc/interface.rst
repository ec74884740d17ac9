Interface specification
=======================

Oldmeldrum-ACK keeps the receive state of 4,096 TCP connections and answers
receive events and snooped consumption pointers with ACK descriptors. This
note gives what is seen at the ports and registers, which is all that a
testbench needs. Sequence arithmetic is modulo 2^32 throughout, and "signed"
means the 32-bit difference read as two's complement, as in RFC 9293.

The block is built with ``BANKS`` = 8 (see the specification for the choice).
Every figure below that depends on ``BANKS`` gives the value for 8 first.

Ports
-----

==================  =====  ======  ===========  ==============================================
port                dir    width   clock        function
==================  =====  ======  ===========  ==============================================
``core_clk``        in     1                    core clock, 1.25 GHz
``core_rst_n``      in     1       async        core reset, active low
``coh_clk``         in     1                    snoop link clock, 1.0 GHz, asynchronous
``coh_rst_n``       in     1       async        snoop link reset, active low
``rx_valid``        in     1       core_clk     receive event valid
``rx_data``         in     128     core_clk     receive event descriptor
``rx_ready``        out    1       core_clk     receive event ready
``ack_valid``       out    1       core_clk     ACK descriptor valid
``ack_data``        out    128     core_clk     ACK descriptor
``ack_ready``       in     1       core_clk     ACK descriptor ready
``snp_valid``       in     1       coh_clk      snooped line valid, one per credit
``snp_addr``        in     9       coh_clk      line index in the consumption-pointer region
``snp_data``        in     512     coh_clk      the 64-byte line
``snp_credit``      out    1       coh_clk      one credit returned per cycle high
``scan_en``         in     1                    scan shift enable
``test_mode``       in     1                    test mode, holds the synchronized resets inactive
``scan_in``         in     16                   scan chain inputs
``scan_out``        out    16                   scan chain outputs
==================  =====  ======  ===========  ==============================================

Every input is sampled on the rising edge of its clock, and every output
changes only after a rising edge. In functional mode ``scan_en`` and
``test_mode`` are held at 0.

Receive and ACK handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rx_valid``/``rx_ready`` and ``ack_valid``/``ack_ready`` follow the usual
valid/ready rules. A transfer takes place in each cycle in which both are
high. A source holds valid and data stable until the transfer. ``rx_ready``
may change whether or not ``rx_valid`` is high, and the block never lowers
``ack_valid`` or changes ``ack_data`` before the transfer.

Snoop credit link
~~~~~~~~~~~~~~~~~

The coherence agent sends a line (``snp_valid`` high for one ``coh_clk``
cycle, with ``snp_addr`` and ``snp_data``) only while it holds a credit, and
each line uses one credit. Each ``coh_clk`` cycle with ``snp_credit`` high
gives the agent one credit. After ``coh_rst_n`` the agent holds no credits,
and the block returns eight, one per cycle, once both of its sides have left
reset. A line sent without a credit is a protocol error, and its outcome is
undefined.

Line ``L`` carries the consumption pointers of connections ``8L`` to
``8L+7``. The pointer of connection ``8L+k`` is ``snp_data[64k+31:64k]``.
``snp_data[64k+63:64k+32]`` is not read.

Receive event descriptor
------------------------

=============  ============  ============================================================
bits           field         meaning
=============  ============  ============================================================
``[127:124]``  ``op``        operation, see below
``[123:112]``  ``conn``      connection ID (``DATA``, ``OPEN``, ``CLOSE``)
``[119:112]``  ``addr``      register address (``REG_WRITE``, ``REG_READ``)
``[111:80]``   ``seq``       ``DATA``: SEG.SEQ. ``OPEN``: the first expected sequence (IRS+1)
``[79:64]``    ``len``       ``DATA``: SEG.LEN, payload bytes
``[63:32]``    ``tsval``     ``DATA``: SEG.TSval. ``OPEN``: the first TS.Recent. ``REG_WRITE``: the value
``[31:28]``    ``buf_log2``  ``OPEN``: buffer of 4 KiB shifted left by this; above 9 counts as 9
``[27:24]``    ``wscale``    ``OPEN``: window scale shift; above 14 counts as 14
``[23:0]``     reserved      not read
=============  ============  ============================================================

=======  ===============  ==================================================================
``op``   name             action
=======  ===============  ==================================================================
``1``    ``DATA``         a received segment, processed as in "Data segments"
``2``    ``OPEN``         opens the connection if its pointer is current (below); sends an open response
``3``    ``CLOSE``        writes the closed context, keeping ``consumed``; sends nothing
``8``    ``REG_WRITE``    writes register ``addr``
``9``    ``REG_READ``     sends a register response with the value of register ``addr``
other    none             accepted and dropped without effect
=======  ===============  ==================================================================

Fields that an operation does not name are not read.

ACK descriptor
--------------

=============  =============  ===================================================================
bits           field          meaning
=============  =============  ===================================================================
``[127:124]``  ``kind``       1 immediate ACK, 2 delayed ACK, 3 window update, 4 open accepted,
                              5 open refused, 8 register response
``[123:112]``  ``conn``       connection ID (kinds 1 to 5)
``[119:112]``  ``addr``       register address (kind 8)
``[111:80]``   ``ack``        acknowledgment number, the new ``rcv_nxt`` (kinds 1 to 3); the
                              context's ``consumed`` after the event (kinds 4 and 5)
``[79:64]``    ``window``     window field, ``min(rcv_wnd >> wscale, 65535)`` (kinds 1 to 3)
``[63:32]``    ``tsecr``      TSecr, the new ``ts_recent`` (kinds 1 to 3); the register value (kind 8)
``[31:0]``     reserved       0
=============  =============  ===================================================================

Bits that a kind does not name are 0. The ACK is sent after the update that
caused it has been applied, so ``ack``, ``window`` and ``tsecr`` are the
context's values after that update. The window field is already scaled: it
is the right edge's distance from ``rcv_nxt`` shifted right by ``wscale``,
limited to 65,535, so a window of 2^16 << ``wscale`` bytes or more is sent as
65,535 and never wraps to 0. Kinds 4 and 5 are responses to the host, not
TCP segments.

Registers
---------

Registers are written and read by receive events. A write takes effect for
every event accepted after the ``REG_WRITE`` event. Events accepted before it
and still queued may see either the old or the new value.

=========  ================  =====  ==========  ==========================================================
address    name              bits   reset       function
=========  ================  =====  ==========  ==========================================================
``0x00``   ``ID``            32     0x41434B08  read only; bits 7:0 give ``BANKS``
``0x01``   ``MSS``           16     1460        maximum segment size in bytes, for the ACK rules and silly-window avoidance; must not be 0
``0x02``   ``DACK_TIMEOUT``  15     12000       delayed-ACK timeout in ticks
``0x03``   ``TICK_LEN``      16     16          tick length in units of 256 ``core_clk`` cycles; writes below 16 set 16. A write takes effect at once, and the rest of the running tick is counted at the new length.
``0x04``   ``STATUS``        32     0           read only; bit 0 is 1 once the init pass has ended, bits 31:1 read 0
``0x05``   ``ACK_CTRL``      1      0           bit 0 is ``QUICKACK``, immediate ACKs for in-order data
=========  ================  =====  ==========  ==========================================================

Reads of other addresses return 0, and writes to them are ignored. A write
sets only the register's own bits (``MSS`` takes ``tsval[15:0]`` and
``ACK_CTRL`` takes ``tsval[0]``). With the reset values one tick is 4,096
cycles (3.28 us), and the delayed-ACK timeout is about 39 ms.

``ACK_CTRL`` is added in release 1.2, for hosts whose connections are bound
by latency. With ``QUICKACK`` clear every port behaves as in release 1.1,
cycle for cycle. With it set an in-order segment is acknowledged at once (see
"Data segments"), and every other rule stays as it is. A delayed ACK armed
before the bit was set is sent by the next in-order segment of its connection
or by the timer.

Connection context
------------------

Each connection has a 128-bit context.

=============  ====  =============================================================
field          bits  content
=============  ====  =============================================================
``rcv_nxt``    32    next expected sequence number
``consumed``   32    sequence number up to which the application has read
``ts_recent``  32    timestamp to echo
``rcv_wnd``    22    bytes from ``rcv_nxt`` to the last advertised right edge
``buf_log2``   4     the buffer is ``4096 << buf_log2`` bytes
``wscale``     4     window scale shift
``dack``       2     00 closed, 01 open with no ACK owed, 10 delayed ACK armed, 11 closed with no pointer since the init pass
=============  ====  =============================================================

A closed context has ``dack`` = 00 or 11 and every field other than
``consumed`` zero. The init pass that follows a core reset writes every
context with ``dack`` = 11 and every other field zero, and the first pointer
update of the context sets ``consumed`` and ``dack`` = 00. ``CLOSE`` writes
the closed context and keeps ``consumed`` and code 11, and pointer updates go
on setting ``consumed`` while the connection is closed (see "Pointer
updates"). Each connection also has a deadline entry: a valid bit and a
16-bit tick.

``OPEN`` is applied only when ``dack`` is not 11 and the context's
``consumed`` equals ``seq``, so it matches only a pointer that a snooped line
carried. It then writes ``rcv_nxt`` = ``consumed`` =
``seq``, ``ts_recent`` = ``tsval``, ``buf_log2`` and ``wscale`` as clamped,
``rcv_wnd`` = the buffer size, and ``dack`` = 01, and sends an open accepted
response (kind 4). Otherwise the context is left as it is, and an open
refused response (kind 5) is sent. Both carry the context's ``consumed``
after the event in ``ack``.

Opening a connection
~~~~~~~~~~~~~~~~~~~~

The host writes the connection's slot in the consumption-pointer region with
the first expected sequence and then sends ``OPEN`` with the same ``seq``.
Snooped lines are applied in line order, so once the line that carries the
new pointer has been applied no older pointer of that slot can follow, and
an ``OPEN`` accepted after it starts from the right pointer. Lines still on
their way from an earlier connection on the slot, or left in the snoop FIFO
by a core reset, reach the context before the new line and are overwritten
by it. When the response is kind 5 (the new line has not yet been applied,
no line of the slot has been applied since a core reset, or the new line met
the old connection still open and was taken as stale), the host
writes the slot again and sends ``OPEN`` again. A connection is closed with
``CLOSE`` before its slot is reused.

The check compares values only. If an older line of the slot carries the
new starting sequence, an ``OPEN`` can be accepted before the later old lines
have been applied, and a later old line that is not stale then moves
``consumed`` ahead of what the application has read. The host must therefore
open at a sequence outside the span of pointers that the slot carried for the
earlier connection.

An ``OPEN`` accepted on a context that is still open replaces it whole, so a
delayed ACK that was armed is not sent, and its deadline entry is left for the
timer to clear.

Window
------

For a context, with ``B`` = ``4096 << buf_log2``:

- ``used`` = ``rcv_nxt - consumed`` read as signed, taken as 0 when negative
  and as ``B`` when above ``B``.
- ``free`` = ``B - used``.
- The threshold is ``min(B/2, MSS)``.

Recomputing the window means: if ``free - rcv_wnd >= threshold`` (signed),
``rcv_wnd`` becomes ``free`` and the right edge moves to ``rcv_nxt + free``.
Otherwise ``rcv_wnd`` is kept, so the right edge never moves left, and it moves
right only in steps of at least the threshold (receiver silly-window
avoidance, RFC 9293, section 3.8.6.2.2). The window is recomputed for every
update that sends an ACK, just before the ACK is formed, and for every
pointer update of an open context.

Data segments
-------------

A ``DATA`` event for a closed context is dropped: nothing is sent and
nothing changes. For an open context, with ``W`` = ``rcv_wnd``,
``s`` = ``seq - rcv_nxt`` and ``e`` = ``s + len`` (both signed):

1. Acceptability (RFC 9293, section 3.10.7.4). With ``len`` = 0 the segment is
   acceptable when ``W`` = 0 and ``s`` = 0, or ``W`` > 0 and ``0 <= s < W``.
   With ``len`` > 0 it is acceptable when ``W`` > 0 and either ``0 <= s < W``
   or ``1 <= e <= W``.
2. New data. When the segment is acceptable, ``len`` > 0, ``s <= 0`` and
   ``e > 0``, ``rcv_nxt`` advances by ``min(e, W)`` and ``rcv_wnd`` falls by
   the same amount. Data past the right edge is trimmed, so ``rcv_nxt`` never
   passes it.
3. Timestamp (RFC 7323, section 4.3). When the segment is acceptable,
   ``s <= 0``, ``dack`` was 01 before the event and ``tsval - ts_recent >= 0``
   (signed), ``ts_recent`` becomes ``tsval``. While ``dack`` is 10,
   ``ts_recent`` is kept. RFC 7323 would also take a newer ``tsval`` from a
   segment that starts at or before the last ACK sent, but the context does
   not hold that number, so the ACK echoes the older timestamp.
4. ACK choice. The segment is in order when it is acceptable, ``len`` > 0,
   ``s`` = 0 and ``e <= W``.

   - An acceptable segment with ``len`` = 0 sends nothing.
   - Any other segment that is not in order (unacceptable, out of order,
     duplicate, overlapping ``rcv_nxt``, or trimmed at the right edge, a
     zero-window probe among them) sends an immediate ACK.
   - An in-order segment with ``dack`` = 01 arms a delayed ACK: ``dack``
     becomes 10 and the deadline entry becomes valid with tick
     ``now + DACK_TIMEOUT``. Nothing is sent.
   - An in-order segment with ``dack`` = 10 and ``len >= MSS`` sends an
     immediate ACK (RFC 1122, section 4.2.3.2). With ``len < MSS`` the delayed
     ACK stays armed with its deadline unchanged, and nothing is sent.

   With ``QUICKACK`` set the last two rules change:

   - An in-order segment with ``dack`` = 01 sends an immediate ACK and arms
     nothing. Its deadline entry is written invalid, whatever it held
     before, so the timer issues no event for it.
   - An in-order segment with ``dack`` = 10 sends an immediate ACK whatever
     its ``len``.

   An immediate ACK (kind 1) sets ``dack`` to 01, and clears the deadline
   entry if ``dack`` was 10.

``now`` is the tick counter, which counts ticks from 0 after the core reset
and wraps at 2^16.

Pointer updates
---------------

Each snooped line gives one pointer update to each of its eight connections.
For a closed context ``consumed`` becomes ``p``, ``dack`` 11 becomes 00, and
nothing is sent. For an
open context a pointer ``p`` with ``p - consumed < 0`` (signed) is stale and
leaves ``consumed`` as it is; otherwise ``consumed`` becomes ``p``. The
window is then recomputed, stale pointer or not, and if the right edge moved a window-update ACK (kind 3) is
sent and ``dack`` becomes 01. The deadline entry
is not touched, so a delayed ACK that was armed leaves a stale entry, which
the timer later clears.

Delayed-ACK timer
-----------------

The timer sweep visits every deadline entry once per tick. An entry is
expired when it is valid and ``now - tick >= 0`` (16-bit signed). For each
expired entry the sweep issues a timer event for its connection, which
reads the context and entry again:

- entry no longer expired: nothing happens;
- expired and ``dack`` = 10: a delayed ACK (kind 2) is sent with the window
  recomputed, ``dack`` becomes 01, and the entry is cleared;
- expired and ``dack`` other than 10: the entry is cleared and nothing is
  sent.

A delayed ACK therefore leaves between ``DACK_TIMEOUT - 1`` and
``DACK_TIMEOUT + 1`` ticks after the segment that armed it, plus at most
about 64 cycles for the sweep to reach its entry and the timer event to
issue. That bound holds while the bank's timer queue drains. It leaves out
the cycles in which the timer event finds no room in the bank's ACK queue,
such as the cycles with ``ack_ready`` low. ``DACK_TIMEOUT`` must stay below
2^15 ticks.

Register responses
------------------

``REG_READ`` sends one kind-8 descriptor with ``addr`` and the register value
in ``tsecr``.

Ordering and contention
-----------------------

================================================  =================================================================
requests that meet                                outcome
================================================  =================================================================
two receive events of one connection              applied in the order accepted; ACKs leave in that order
``OPEN``/``CLOSE`` and receive events, one        applied in the order accepted
connection
receive event and pointer update, one connection  both applied, each whole, in either order; the order is free
``OPEN`` and pointer update, one connection       either order; the outcome (kind 4 or 5) follows the order in
                                                  which they were applied
two pointer updates, one connection               applied in line order; a pointer that has gone backwards is ignored
ACKs of one connection (open responses included)  leave in the order of the updates that caused them
ACKs of different connections, register           the order is free
responses
register write and earlier queued events          those events may see the old or new value
two connections that share a deadline row         each entry is updated alone; neither disturbs the other
(indexes ``i`` and ``i + 256`` of one bank)
timer sweep and an update of the same entry       the timer event rereads the entry and context, so an entry
                                                  cleared or re-armed in between is honoured
two contexts sharing an SRAM row number           independent; each update sees its own connection's context
(indexes ``i`` and ``i + 256``)
================================================  =================================================================

Every update is applied atomically: the result equals applying the updates
one at a time in an order that respects the table.

Throughput and latency
----------------------

- The connection ID's low ``log2(BANKS)`` bits select the bank. Each bank
  applies one update every two cycles, so one connection accepts a receive
  event every other cycle while its bank queue is full, with ``QUICKACK`` set
  or clear.
- Uncontended, an accepted receive event that sends an immediate ACK raises
  ``ack_valid`` with it 10 or 11 cycles later (the cycle of the receive
  transfer is cycle 0), and never more than 12, with ``QUICKACK`` set or
  clear.
- With uniform random connections and ``QUICKACK`` clear the block sustains
  one receive event per cycle and one snooped line every four cycles. The
  load holds no timer events, and a short ``DACK_TIMEOUT`` adds them as
  contention.
- With ``QUICKACK`` set the same load asks for one ACK per receive event
  plus the window updates of the snooped lines. That is more than the one
  descriptor per cycle that the ACK port carries, so the room rule of the ACK
  queues holds the receive rate below 0.99 events per cycle. No rate is
  required in this mode, and the testbench records the rates it reaches.

Resets
------

Both resets are asynchronous inputs, active low, synchronized inside the
block. Both clocks must run during a reset. The ``coh_clk`` period must lie
between 0.75 and 1.4 ``core_clk`` periods (1.25 at the rated clocks).

==================  ======================================================================================
event               effect
==================  ======================================================================================
``core_rst_n``      The core domain is cleared: queues, pipelines, registers, the tick counter and the
alone               ACK output. The snoop FIFO is not cleared, and the credit link keeps running. While
                    the core domain is in reset or in its init pass, at most one line moves from the FIFO
                    into the fan-out's line register, and its credit comes back. After release an init
                    pass writes a closed context with ``dack`` = 11 and an empty deadline entry for every
                    connection (256 cycles); ``rx_ready`` then rises. The line held in the line register
                    and the lines left in the FIFO are applied after the init pass, in the order sent
                    (the held line first), ahead of every later line.
                    The host reopens each connection as in "Opening a connection". Until a line that
                    carries the connection's slot has been applied, its ``OPEN`` is refused with ``ack``
                    = 0.
``coh_rst_n``       The FIFO and the credit state are cleared; the agent restarts with no credits, and
alone               eight credits are returned after release. The core domain keeps its contexts and
                    registers, ``ACK_CTRL`` among them.
                    Lines in the FIFO, and a line being fanned out, are lost; the agent must send every
                    line of the region again after this reset, which restores the pointers.
both                both of the above
==================  ======================================================================================

Minimum lengths: ``core_rst_n`` must be low for at least 8 ``core_clk``
cycles, and ``coh_rst_n`` for at least 8 ``coh_clk`` cycles and 8
``core_clk`` cycles. These cover the two-flop synchronizers, the pipelined
reset distribution, and the handshake between the two sides of the FIFO.

While its logic is in reset no port accepts a transfer. The synchronized
reset takes effect at most 4 cycles of the clock concerned after the pin
falls. From then ``rx_ready`` is low until the init pass has ended, and
``ack_valid`` is low until the core reset has been released. No credit is
returned while the coherence reset is in effect. A receive event accepted
between the falling pin and the synchronized reset is lost with the rest of
the core state.
