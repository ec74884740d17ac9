Sign-off runs
=============

We ran the whole sign-off (``signoff run signoff/oldmeldrum_ack.toml``) on
the first full layout (run ``full1``, the database of the first layout
record). It was stopped after 48 minutes, once every check but the timing
constraint checks (``clocks``, ``sdc``, ``constrained``, ``exceptions``)
had reported. Those four had passed in the early run on the placed design.

What failed
-----------

::

   FAIL  structure    fail unread_input: 280 unread inputs not listed ...
   FAIL  crossings    fail unlisted/func: 2133 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func/SS: 10 pins over; worst rebuffer1112/A 0.3632 ns (at most 0.32)
                      fail port_buffers: 63 ports meet logic with no buffer or pad between
   FAIL  drc          fail rule/M9.W.5: 19 of 'Max. width of M9 : 2000nm'

Everything else passed, among it ``slack`` (36 items, both modes, all
corners), ``equiv``, ``rtl``, ``gatesim``, ``lvs``, ``routing``, ``power``,
``ir`` and ``mutants``. The fast-corner hold slack was only 0.9 ps.

Causes and fixes
----------------

- The 280 unread inputs are the reserved receive bits 23:0 and the upper
  half of every 8-byte slot of a snooped line. The interface specification
  says these are not read, so they are listed under ``[[allow]]`` with that
  reason.
- The crossings are the two reset synchronizers, the Gray pointers and
  live flags of the snoop FIFO, and the FIFO words. Each is listed with its
  scheme.
- The slew misses came from repair buffers whose loads grew at extraction.
  A scripted ECO stage on the routed database now repairs slew and hold on
  extracted wires and reroutes the nets that it touched.
- The placement stage now puts a buffer on every port.
- The bump pads were 20 um squares of drawn M9, over the layer's 2 um
  width limit. They are now the pad's own rail's M9 straps carried across
  the pad, with the pin shapes on those pieces.

Second run
----------

Run ``full2`` on the layout with these changes passed structure,
crossings and DRC, and found two new misses::

   FAIL  electrical   fail slew/func/SS: 133 pins over; worst rebuffer350/A 0.5514 ns (at most 0.32)
   FAIL  slack        fail hold/func/FF: -0.001756 ns (at least 0),
                      bank_gen[7].u_bank.wb_dl[4]$_DFFE_PP_/QN to ...u_macro/wd_in[4]; 3 of 49963 endpoints miss

The slew misses were all on the scan-enable tree. The enable is held
constant by case analysis in both modes, so every repair passed over its
nets, while the check still judges their slew. The route stage now lifts
that case analysis for one repair of slew and capacitance. The hold misses
were at the fast corner, which no stage repaired. The ECO stage now runs a
second time with the fast libraries, for hold alone. ``full2`` was stopped
once these were known, and a run of ``--only electrical,slack`` on the new
layout passed both (setup +49 ps, hold +2.95 ps).

Third run
---------

Run ``full3`` is the whole sign-off on the layout of commit ``b36dd52``,
with ``-j 12``. These checks had reported when this record was written,
all passing::

   PASS  size, placement, design, structure, bench, grid, crossings, coverage
   PASS  equiv, rtl, electrical, parasitics, lvs, corners, macros, gatesim
   PASS  slack        36 of 36 items passed     (setup +49 ps, hold +2.95 ps)
   PASS  power, ir    (1.16% drop on each rail at virus power)
   PASS  routing, drc, mutants

The checks ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``goals``,
``faults``, ``record`` and ``levels`` were still running, 33 minutes in, and
have no result here. Of these, ``sdc``, ``constrained`` and
``exceptions`` passed in the early run on the placed design. ``record``
cannot pass until a run with ``--record`` has written ``runs/signoff.csv``.
The design is therefore not signed off.

================  =============  =============  =============
check             full1          full2          full3
================  =============  =============  =============
structure         fail           pass           pass
crossings         fail           pass           pass
electrical        fail           fail           pass
slack             pass           fail           pass
drc               fail           pass           pass
ir                pass           pass           pass
clocks and SDC    not reached    not reached    still running
================  =============  =============  =============
