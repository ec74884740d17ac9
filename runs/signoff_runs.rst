Sign-off runs
=============

The whole sign-off (``signoff run signoff/oldmeldrum_ack.toml``) was first
run on the first full layout (run ``full1``, the database of the first layout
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

Fourth run
----------

Run ``full4`` is the whole sign-off, with ``-j 10`` and ``--record``, on the
same layout rebuilt from commit ``74e1e39`` (the flow and netlist of
``b36dd52``). It ran from a separate checkout of that commit, because the
working copy was changing under it, and there the locked limits could not be
compared, so ``lock`` reported N/A and the run does not count as a
sign-off. Every other check finished, and all passed::

   PASS  slack        36 of 36 items passed, 487 s
   PASS  exceptions   3 of 3 items passed, 4110 s
   PASS  clocks       16 of 16 items passed, 4111 s
   PASS  constrained  19 of 19 items passed, 4111 s
   PASS  sdc          23 of 23 items passed, 4112 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS oldmeldrum_ack: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The constraint checks took 68 minutes. Each of ``sdc``, ``constrained`` and
``exceptions`` waits for one single-threaded session per mode at SS that
visits every port before and after the constraints are read, which is why
``full3`` had not reached them after 33 minutes. The figures it wrote are
not kept, since the design changed after it.

Fifth run
---------

Run ``full5`` is the whole sign-off, with ``-j 10`` and ``--record``, in the
project's own checkout at commit ``664abf8``. Its layout is the first one with
the RTL of ``c6101a7`` (``OPEN`` checked against the stored pointer) and
with the second ECO pass run at the slow and fast corners together. An
earlier build of this RTL with the fast-corner pass alone had ended at
-2.4 ps of setup at SS in the flow's own extracted timing, on an input path
whose register pin had taken two fast-corner hold buffers, and was not
signed off. The run gave SIGNOFF PASS::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 560 s
   PASS  ir           2 of 2 items passed, 1107 s
   PASS  mutants      2 of 2 items passed, 1535 s
   PASS  drc          3 of 3 items passed, 1552 s
   PASS  clocks       16 of 16 items passed, 3743 s
   PASS  sdc          23 of 23 items passed, 3743 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=95642 die_area_um2=73934 core_area_um2=72740 cell_area_um2=17164
            power_mw=193.45 period_ns=0.8 setup_slack_ns=0.029137 hold_slack_ns=0.007034 ...
   SIGNOFF PASS oldmeldrum_ack: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its report also gives an IR drop of 1.07% (7.5 mV), ``core_clk`` skew of
36.5 ps, port skew of 11.6 ps and a largest clock slew of 29.5 ps. The
figure record ``runs/signoff.csv`` was written by this run, and later runs
compare against it. The mutant survivors are the two power-saving enables
stuck at 1 and ``turn_snoop`` inverted, as listed in the README.

================  =============  =============  =============  =============  =============
check             full1          full2          full3          full4          full5
================  =============  =============  =============  =============  =============
structure         fail           pass           pass           pass           pass
crossings         fail           pass           pass           pass           pass
electrical        fail           fail           pass           pass           pass
slack             pass           fail           pass           pass           pass
drc               fail           pass           pass           pass           pass
ir                pass           pass           pass           pass           pass
clocks and SDC    not reached    not reached    still running  pass           pass
lock              pass           pass           pass           not compared   pass
================  =============  =============  =============  =============  =============

Release runs
------------

The release is signed off by ``make signoff`` in a clean clone of the
project (``build/`` an empty folder beside it, and the clone placed so that
the locked limits are compared). The target runs the whole sign-off with
``-j 10`` and ``--record``, then the project's own checks. Two earlier
attempts were stopped before their constraint checks ended, and their
figures are not kept.

- ``release1``, on ``08562e1``, failed ``electrical``: ``port_buffers: 1
  ports meet logic with no buffer or pad between: ack_ready``. Setup repair
  had removed the port buffer of ``ack_ready``, which has 400 ps of its
  cycle outside the block. Every other check that had reported by 1,450 s
  passed (``slack``, ``ir``, ``drc``, ``lvs``, ``gatesim``, ``mutants``
  among them). The port buffers are now kept from design repair on
  (``a36833b``).
- ``release2``, on ``a36833b``, was stopped after 1,510 s with every check
  so far passing, because a clean-checkout CI run of the same commit had
  failed three of the project's own checks. Scan shift failed on chain 11,
  where timing repair had put a ``CKINVDCx20`` on the chain, which the chain
  tracer did not know as an inverter. The stage slack check failed on the
  clock tree stage's -21.0 ps, which is now listed in the pending list. The
  equivalence run could not find the SRAM slow views, whose paths were
  relative to a folder that the checker leaves. CI passed 27 of 27 on
  ``b743c9e`` with these fixed.

The release run is the third attempt, on ``b743c9e``, in the clean clone's
folder ``build/signoff/oldmeldrum_ack`` (run ``oldmeldrum_ack`` in the
reports). It took 73.6 minutes from an empty ``build/``, synthesis and
layout included, and gave SIGNOFF PASS with the locked limits compared::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 734 s
   PASS  slack        36 of 36 items passed, 739 s
   PASS  ir           2 of 2 items passed, 1259 s
   PASS  mutants      2 of 2 items passed, 1491 s
   PASS  drc          3 of 3 items passed, 1513 s
   PASS  sdc          23 of 23 items passed, 4012 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oldmeldrum_ack: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are setup +39.0 ps and hold +10.1 ps (both modes, SS to FF),
IR drop 0.79% (5.51 mV) at 197.33 mW of virus power, ``core_clk`` skew
23.3 ps, port skew 11.1 ps, largest clock slew 25.9 ps, 92,583 synthesized
cells and a die of 73,934 um2. Mutants caught 29 of 30 and 17 of 20 in
control logic. The survivors are ``turn_snoop`` inverted, the receive
strip's enable stuck at 1, and two stuck-at-1 faults of the banks' new
wake flop and its inputs, each of which only keeps a clock running. The
project's own checks that ``make signoff`` runs after it passed 10 of 10:

========================  ==========================================
check                     result
========================  ==========================================
flow stage slack          pass, with the clock tree stage's -21.0 ps
                          listed in the pending list
router violations         0
floorplan                 pass, die 332.316 x 222.48 um
scan shift                16 of 16 chains
four-state                pass
SLVT share                8.02%
``core_clk`` skew         21.4 ps SS, 21.0 ps FF
idle against sustained    11.3% (8.16 / 72.36 mW)
power breakdown           written, sums match the power report
utilization               56.7% placed, 58.9% routed
========================  ==========================================

``runs/signoff.csv`` is written by this run. The layout checksums of the
hand-off views are 1d83026b for the GDS and 9769c269 for the netlist (first
eight digits of SHA-256). The sign-off pending list holds the clock tree
stage's slack and the planned cell count of the locked limits.

================  =============  =============  =============
check             full5          release1       release run
================  =============  =============  =============
electrical        pass           fail           pass
slack             pass           pass           pass
ir                pass           pass           pass
clocks and SDC    pass           stopped        pass
lock              pass           pass           pass
================  =============  =============  =============

Release 1.1 candidate run
-------------------------

``make signoff`` ran once in a clean clone of ``4af798e``, the candidate
for release 1.1, placed so that the locked limits are compared, with
``build/`` a link to an empty folder and ``SIGNOFF_JOBS=10``. The target
rebuilt release 1.0's layout, ran the IR ECO on it, and then ran, one after
the other, the release layout's sign-off and own checks and the ECO's
sign-off and own checks. The rebuilt release layout has the checksums of
release 1.0 (DEF ``b8bd6fec``, netlist ``9769c269``, GDS ``7e61dc73``).

The release layout's run ``oldmeldrum_ack`` took 8,013 s and gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 1000 s
   PASS  slack        36 of 36 items passed, 1006 s
   PASS  ir           2 of 2 items passed, 2157 s
   PASS  mutants      2 of 2 items passed, 3166 s
   PASS  drc          3 of 3 items passed, 3238 s
   PASS  clocks       16 of 16 items passed, 8012 s
   PASS  sdc          23 of 23 items passed, 8013 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS oldmeldrum_ack: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of the release 1.0 run, and ``runs/signoff.csv``
came out unchanged: setup +38.974 ps, hold +10.15 ps, 197.33 mW of virus
power, IR drop 5.51 mV (0.79%), ``core_clk`` skew 23.3 ps, 92,583 cells. The
checks took longer than in the release 1.0 run (the ``sdc`` check 8,013 s
against 4,012 s) on this build machine. The own checks passed 10 of 10,
with the figures of release 1.0.

The ECO's run ``oldmeldrum_ack_eco`` took 8,001 s on the ECO's layout and
gave::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 771 s
   PASS  slack        36 of 36 items passed, 970 s
   PASS  ir           2 of 2 items passed, 2284 s
   PASS  drc          3 of 3 items passed, 3102 s
   PASS  clocks       16 of 16 items passed, 8001 s
   PASS  sdc          23 of 23 items passed, 8001 s
   FAIL  goals        6 of 8 items passed, 0 s
   SIGNOFF FAIL oldmeldrum_ack_eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The two failed goals are ``setup_slack_ns`` (0.038897, at least 0.038974)
and ``hold_slack_ns`` (0.009992, at least 0.01015); virus power
(197.40 mW, at most 199.30) and the design goals passed. Its other figures
are IR drop 4.59 mV (0.66%), ``core_clk`` skew 32.8 ps, port skew 11.5 ps
and clock slew 25.9 ps. The run wrote its 23 figures to
``runs/signoff.csv`` under ``oldmeldrum_ack_eco``, so a later run of this
layout is compared with them. The ECO's own checks (the ECO stage's slack,
router and overflow checks, the drop aim on this run, and the release's
own checks again on the ECO's layout) follow in ``make eco-own``;
they passed 11 of 11: ECO stage slack +31.6 ps setup and +29.4 ps hold at
SS, 0 router violations, overflow 19, drop 4.59 / 4.40 mV against the aim
of 4.6 mV, scan shift 16 of 16 chains, four-state 4 of 4, SLVT share 8.02%,
``core_clk`` skew 29.3 ps SS and 21.9 ps FF, idle 11.3% of sustained (8.16 /
72.43 mW), the power breakdown, and utilization 56.7% placed and 58.9%
routed. ``make signoff`` exited 1 for the ECO's sign-off.

The run record IR ECO on the release 1.0 layout explains the two misses.
Release 1.1 is therefore not signed off.

ECO sign-off of ``64e3813``
---------------------------

``make eco-signoff SIGNOFF_JOBS=14`` ran once in a clean clone of
``64e3813`` (the ECO of trial T18), with ``build/`` a link to an empty
folder, on a build machine that is no longer there. It took 142 minutes,
the ``sdc`` check 7,805 s of them, and gave SIGNOFF PASS for level
``oldmeldrum_ack_eco``: 29 checks passed, ``frozen`` 9 of 9 and ``goals``
8 of 8, with setup +38.974 ps, hold +10.128 ps and 197.37 mW of virus
power. It wrote its figures to ``runs/signoff.csv``. Its log went with that
machine, so no excerpt of it is given here. The ECO's own checks failed
only the drop aim on VDD (4.75 mV against 4.6 mV); they gave ``core_clk``
skew 19.8 ps at SS and 20.8 ps at FF, idle 11.3% of sustained (8.158 /
72.395 mW), SLVT share 8.02% and utilization 56.7% placed and 58.9%
routed. The ECO of T18 is not a release: trial T20 replaced it (run record
IR ECO on the release 1.0 layout).

Interrupted run of ``96c57fc``
------------------------------

``make signoff SIGNOFF_JOBS=14`` ran once in a clean clone of ``96c57fc``
(the ECO of T18) with an empty ``build/``. It rebuilt release 1.0's layout,
and the release layout's sign-off gave SIGNOFF PASS, 28 checks, in 3,654 s,
with its own checks 10 of 10 and the figures of release 1.0. The ECO's
sign-off was then killed by the kernel for want of memory after 684 s, when
its ``gatesim`` check had passed, because a trial sign-off (``--only
ir,slack`` at 6 jobs, for trial T20) ran beside it on the same machine. The
ECO's own checks that followed found no voltage files in the killed run, so
``make eco-ir-aim`` failed, and ``make signoff`` exited 2 after 5,202 s.
This run signed off no ECO. The whole sign-off of the next run had the
machine to itself.

Interrupted run of ``c96f8dd``
------------------------------

``make signoff SIGNOFF_JOBS=14`` ran once in a clean clone of ``c96f8dd``
(the ECO of trial T20) with an empty ``build/``. The release layout's sign-off gave SIGNOFF PASS, 28 checks,
and its own checks passed 10 of 10 with release 1.0's figures. Its hand-off
views had the GDS checksum ``7e61dc73…`` and the netlist checksum
``9769c269…``, the same as those of the interrupted run of ``96c57fc``: two
builds from empty folders gave the same GDS byte for byte. The build
machine was shut down while the ECO's sign-off was running, and the run and
its log were lost with it; this record is written from the figures read
from the log before that. This run signed off no ECO.

Release 1.1 run
---------------

``make signoff SIGNOFF_JOBS=14`` ran once in a clean clone of ``c96f8dd``,
placed so that the locked limits are compared, with ``build/`` a link to an
empty folder on a new build machine, and nothing else running beside it.
The target rebuilt release 1.0's layout, ran the IR ECO on it, and then
ran, one after the other, the release layout's sign-off and own checks and
the ECO's sign-off and own checks. It ended with exit status 0 after
8,743 s. The rebuilt release layout has the checksums of release 1.0 (DEF
``b8bd6fec``, netlist ``9769c269``, GDS ``7e61dc73``), so three builds from
empty folders (this run and the two interrupted runs above) gave the same
GDS byte for byte. The ECO's layout has the DEF ``c6934e61`` of trial T20
and the GDS ``5df9a425``. A second build of both layouts' views from an
empty ``build/`` in the working folder (``make eco-view-checksums
view-checksums``, after the run) gave the same GDS and netlist checksums
for both.

The release layout's run ``oldmeldrum_ack`` took 4,101 s and gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  electrical   13 of 13 items passed, 558 s
   PASS  slack        36 of 36 items passed, 568 s
   PASS  mutants      2 of 2 items passed, 1003 s
   PASS  ir           2 of 2 items passed, 1222 s
   PASS  drc          3 of 3 items passed, 1275 s
   PASS  clocks       16 of 16 items passed, 4100 s
   PASS  sdc          23 of 23 items passed, 4101 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS oldmeldrum_ack: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of release 1.0: setup +38.974 ps, hold +10.15 ps,
197.33 mW of virus power, IR drop 5.51 mV (0.79%), port skew 11.1 ps and
92,583 cells, and its lines of ``runs/signoff.csv`` came out unchanged.
The own checks passed 10 of 10: clock tree stage setup -20.97 ps (pending)
and the ECO stage of the flow +31.76 ps setup and +10.47 ps hold at SS,
``core_clk`` skew 21.4 ps at SS and 21.0 ps at FF, idle 11.3% of sustained
(8.155 / 72.360 mW), SLVT share 8.02%, and utilization 56.7% placed and
58.9% routed.

The ECO's run ``oldmeldrum_ack_eco`` took 3,774 s and gave::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  mutants      2 of 2 items passed, 392 s
   PASS  frozen       9 of 9 items passed, 460 s
   PASS  electrical   13 of 13 items passed, 584 s
   PASS  slack        36 of 36 items passed, 598 s
   PASS  lvs          7 of 7 items passed, 666 s
   PASS  drc          3 of 3 items passed, 1146 s
   PASS  ir           2 of 2 items passed, 1216 s
   PASS  clocks       16 of 16 items passed, 3774 s
   PASS  sdc          23 of 23 items passed, 3774 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS oldmeldrum_ack_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its goals: setup 0.038974 ns (at least 0.038974), hold 0.010128 ns (at
least 0.0101), virus power 197.37 mW (at most 199.3), and the five design
goals of the release. Its IR check gave 4.59 mV (0.655%) on VDD at
``clkbuf_3_0_0__026093_`` (91.098, 104.49 um) and 4.56 mV (0.651%) on VSS at
``_109863_`` (15.309, 108 um); its clock check clock skew 23.4 ps
and port skew 11.8 ps. The worst setup path is the release's
(``bank_gen[4].u_bank.c2_free[19]``). Only the ``wire_length_um`` line of
``runs/signoff.csv`` changed, from 999,510 to 999,511 um, against the run
of ``64e3813``. The ECO's own checks passed 11 of 11: ECO stage slack
+31.62 ps setup and +29.38 ps hold, 0 router violations, overflow 19 (25 in
the release), the drop aim met on both rails (4.59 / 4.56 mV against
4.6 mV), scan shift 16 of 16 chains, four-state 4 of 4, SLVT share 8.02%,
``core_clk`` skew 19.8 ps at SS and 20.8 ps at FF, idle 11.3% of sustained
(8.16 / 72.39 mW), the power breakdown, and utilization 56.7% placed and
58.9% routed.

The IR maps, the hot-spot table ``runs/ir_spots_eco.txt`` and the three
reports of release 1.1 were made from this run's ECO sign-off afterwards
(``make eco-reports``, ``make ir-spots``). The first attempt stopped on two
faults of the report scripts, not of the run: on VSS, ``_109863_`` and the
filler beside it carry the same drop to the last digit of the voltage file,
and the map named the filler, which comes first in the file, where sign-off
names the cell, so the virus IR report refused the map; and the power
report took only a run with one DEF among its inputs, where the ECO's run
also reads release 1.0's layout, its ``frozen`` start. The map now names,
of tied points, the first that draws current, and the reports pick the DEF
that they are given by its path (fault cases in ``make
report-layout-fault``). Neither change touches a layout input.

Release 1.2 run
---------------

``make signoff SIGNOFF_LEVELS=quickack`` ran once in a clean clone of
``9135147``, placed so that the locked limits are compared, with ``build/``
a link to an empty folder and nothing else running beside it. It ended with
exit status 0 after 82 minutes (4,966 s). The target rebuilt release 1.0's
layout, release 1.1's IR ECO on it and release 1.2's quick-ACK ECO on that,
built the hand-off views of all three, and compared them with
``runs/release_checksums.txt``::

   release 1.0 oldmeldrum_ack.gds 7e61dc73739b7c16 matches
   release 1.0 oldmeldrum_ack.v 9769c269a3ef8f20 matches
   release 1.1 oldmeldrum_ack.gds 5df9a4258d5243bf matches
   release 1.1 oldmeldrum_ack.v 9769c269a3ef8f20 matches
   release 1.2 oldmeldrum_ack.gds 60eee57a8787ce83... built, not listed yet
   release 1.2 oldmeldrum_ack.v e73d5170c436e43f... built, not listed yet

Release 1.2's checksums were added to that list after the run. They equal
those of the ECO layout built in the working folder before it.

The run signed off release 1.2's layout only. Release 1.0's and 1.1's
layouts were rebuilt with their checksums but not signed off again; their
sign-off stands from the release 1.1 run above, and ``SIGNOFF_LEVELS=release
eco`` signs them off again.

Release 1.2's run ``oldmeldrum_ack_quickack`` took 4,180 s and gave::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  bench        16 of 16 items passed, 354 s
   PASS  frozen       8 of 8 items passed, 385 s
   PASS  coverage     3 of 3 items passed, 401 s
   PASS  lvs          7 of 7 items passed, 566 s
   PASS  slack        36 of 36 items passed, 599 s
   PASS  rtl          6 of 6 items passed, 601 s
   PASS  power        4 of 4 items passed, 888 s
   PASS  ir           2 of 2 items passed, 1347 s
   PASS  gatesim      24 of 24 items passed, 1420 s
   PASS  drc          3 of 3 items passed, 2069 s
   PASS  mutants      2 of 2 items passed, 2098 s
   PASS  clocks       16 of 16 items passed, 4179 s
   PASS  sdc          23 of 23 items passed, 4180 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS oldmeldrum_ack_quickack: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its goals: setup 0.039002 ns (at least 0.038974), hold 0.010179 ns (at
least 0.010128), virus power 197.4 mW (at most 199.3), latency 11 and
same-connection interval 2 cycles with ``QUICKACK`` set (at most 12 and
2), and the release's six design goals (latency 11, interval 2, sustained
1.00 events and 0.25 lines a cycle, die 73,934 um2). The worst setup path
is release 1.0's second (``bank_gen[4].u_bank.c2_free[20]``); the worst hold
path is release 1.1's (``u_snoop.in_word[216]`` to ``in_word[115]``, FF). The
IR check gave 4.59 mV (0.655%) on VDD and 4.56 mV (0.651%) on VSS, at the
cells of release 1.1; the clock check gave ``core_clk`` port skew 11.8 ps at
SS. ``frozen`` kept ports, pins, pin order, outline, placement, clock tree
and base layers, its exceptions allowing 2 clock tree changes (the two new
flops) and 367 base-layer changes. The size check counts the patched RTL's
own synthesis (90,869 cells), which is the reference of ``equiv``; the
layout's netlist is release 1.1's with 82 cells added. The mutant check drew
none in the new logic; its four survivors are those of the earlier
releases. With ``--record`` the run wrote the level's 28 figures into
``runs/signoff.csv``, so its ``record`` check compared nothing.

The own checks passed 13 of 13: the final stage +31.64 ps setup and
+29.38 ps hold at SS, 0 router violations, overflow 19 (see the run record
Quick-ACK ECO on the release 1.1 layout), the drop aim met on both rails
(4.59 / 4.56 mV against 4.6 mV), the frozen exceptions matching the layout
(123 names), both equivalence links (the patched synthesis against the
patched RTL, and the ECO netlist against that synthesis register by
register, each EQUIVALENT), scan shift 16 of 16 chains, four-state 4 of 4,
SLVT share 8.03%, ``core_clk`` skew 19.8 ps at SS and 20.8 ps at FF, idle
11.3% of sustained (8.158 / 72.422 mW), the power breakdown, and
utilization 56.7% placed and 58.9% routed.

The utilization check's sub-make reran the floorplan stage into the ECO's
layout folder to make its ``floorplan.def``, since only ``final.def`` is
marked as made there. The floorplan equals release 1.0's, so the figure
stands, but the step is wasted work.

The IR maps and the hot-spot table ``runs/ir_spots_quickack.txt`` were drawn
from this run afterwards (``make ir-map``). Not run in it: ``signoff
--release``, dynamic IR, current density and electromigration, and test
pattern generation.

Release 2.0 run
---------------

``make signoff`` ran once in a clean clone of ``9630b67``, with ``build/`` a
link to an empty folder, the locked limits compared and ``SIGNOFF_JOBS=8``.
CI's first run went beside it. It ended after 91 minutes (5,479 s) with
exit status 2, because sign-off failed one check. The layout is bit for bit
the integrated layout of the closure record (GDS ``d8f1b9ab``, netlist
``f582cae0``). Sign-off took 4,487 s and gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  placement    4 of 4 items passed, 57 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  crossings    7 of 7 items passed, 217 s
   PASS  lvs          7 of 7 items passed, 432 s
   PASS  parasitics   3 of 3 items passed, 791 s
   PASS  electrical   13 of 13 items passed, 791 s
   PASS  slack        36 of 36 items passed, 797 s
   PASS  corners      11 of 11 items passed, 797 s
   PASS  macros       11 of 11 items passed, 898 s
   PASS  rtl          7 of 7 items passed, 1024 s
   PASS  power        4 of 4 items passed, 1152 s
   PASS  routing      6 of 6 items passed, 1388 s
   PASS  gatesim      24 of 24 items passed, 1464 s
   PASS  ir           2 of 2 items passed, 1524 s
   PASS  drc          3 of 3 items passed, 2129 s
   PASS  mutants      2 of 2 items passed, 2197 s
   PASS  exceptions   3 of 3 items passed, 4486 s
   PASS  clocks       16 of 16 items passed, 4486 s
   PASS  constrained  19 of 19 items passed, 4486 s
   PASS  sdc          23 of 23 items passed, 4487 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF FAIL oldmeldrum_ack (not signed off): 27 passed; failed: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``equiv`` check proved outputs, clocks, resets and macro inputs equal to
the synthesized netlist, but left the next state of 13 of the 205 spare
flops undecided, and in that check an undecided point fails::

   registers error 13 of 23956 registers' next states are undecided: spare_channel_5_dff, spare_channel_6_dff, ...

All 13 were clocked from the root net of a small inferred clock gate (11
gates, one or two spares each, nets ``clknet_0__0261xx_``), whose enable is a
wide logic cone. The other 192 spare flops, on the leaves of the bank gates
and of the free clock, were decided. The project's own proof of the routed
netlist against the synthesis passed, with exactly the 205 spare flops as
unread registers.

The goals passed 10 of 10: setup +41.686 ps and hold +10.904 ps (at least
+38.974 and +10.128), virus power 195.88 mW (at most 199.30), latency 11
and interval 2 cycles with ``QUICKACK`` set and clear, sustained 1.00
events and 0.25 lines a cycle, die 73,934 um2. The worst setup path runs from
``ack_ready`` to ``u_arbiter.skid_data[112]`` at SS, and the worst hold path
from ``u_snoop.u_fifo.storage[4][76]`` to the scan input of
``u_snoop.in_word[238]`` at FF. The IR check gave 3.73 mV (0.53%) on VDD at
``clkbuf_0__026098_`` and 3.44 mV (0.49%) on VSS at ``_120455_``. The clock
check gave ``core_clk`` port skew 8.2 ps at SS. The size check counted
91,150 cells in the synthesized netlist. Four drawn mutants survived, the
same four as in the earlier releases. With ``--record`` the run wrote the
level's figures into ``runs/signoff.csv``.

The own checks then passed 15 of 15: the flow's stage slacks (final repair
+35.02 ps setup, +11.07 ps hold at FF), 0 router violations, overflow 4 at
the first global route, the floorplan check, the spare report (205 groups,
2,263 cells, 18.04 um placed and 18.85 um routed), scan shift through 16
chains, the four-state run, SLVT share 8.96%, ``core_clk`` skew 23.2 ps at SS
and 17.2 ps at FF, idle 10.9% of sustained (7.78 against 71.03 mW), the
power breakdown, utilization 56.5% at the floorplan and 58.7% routed with
the spares apart, the drop aim (3.73 and 3.44 mV against 4.6 mV) and the
proof of the routed netlist. The rebuild of releases 1.0, 1.1 and 1.2 at
``9135147`` (520 s) matched all six checksums::

   release 1.0 oldmeldrum_ack.gds 7e61dc73739b7c16 matches
   release 1.0 oldmeldrum_ack.v 9769c269a3ef8f20 matches
   release 1.1 oldmeldrum_ack.gds 5df9a4258d5243bf matches
   release 1.1 oldmeldrum_ack.v 9769c269a3ef8f20 matches
   release 1.2 oldmeldrum_ack.gds 60eee57a8787ce83 matches
   release 1.2 oldmeldrum_ack.v e73d5170c436e43f matches

Idle fell from release 1.2's 11.3% to 10.9%. The power breakdown puts the
clock tree at 3.18 mW at idle, against 3.67 mW in release 1.1's report,
most of the difference in the ``coh_clk`` trunk (0.36 against 0.87 mW),
which this layout's tree builds anew. The spare flops, nearly all behind
the bank gates, drew about 0.04 mW at idle on the trial layouts (run record
Spare cell insertion for release 2.0).

The IR maps, the hot-spot table ``runs/ir_spots_release20.txt`` and the
three reports were drawn from this run afterwards in the same clone
(``make ir-map ir-spots reports``).

Fix after the run
~~~~~~~~~~~~~~~~~

Spare flops now take only clock nets that carry at least 64 flops
(``spare_leaf_sinks``), so none sits behind a small inferred gate. On the
layout so built, ``signoff run --only equiv,slack`` passed ``equiv`` 6 of 6
and ``slack`` 36 of 36, setup +41.770 ps and hold +10.854 ps (commit
``12bf29a``). The whole sign-off of that layout was not run in this session.

Release 2.1 run
---------------

``make signoff`` ran once in a clean clone of ``c22b822``, with ``build/`` a
link to an empty folder, the locked limits compared (planned size 80,000
cells) and ``SIGNOFF_JOBS=8``. Nothing else ran beside it. It ended after 83
minutes (4,989 s) with exit status 0. The layout is bit for bit that of
trial tA in the closure record (the same final DEF), and its views are GDS
``8f0b02ce`` and netlist ``f38a0835``. Sign-off took 3,962 s and gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  placement    4 of 4 items passed, 57 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  bench        16 of 16 items passed, 138 s
   PASS  grid         7 of 7 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  crossings    7 of 7 items passed, 237 s
   PASS  coverage     3 of 3 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 546 s
   PASS  electrical   13 of 13 items passed, 546 s
   PASS  slack        36 of 36 items passed, 553 s
   PASS  corners      11 of 11 items passed, 554 s
   PASS  rtl          6 of 6 items passed, 566 s
   PASS  macros       11 of 11 items passed, 584 s
   PASS  lvs          7 of 7 items passed, 611 s
   PASS  power        4 of 4 items passed, 1467 s
   PASS  gatesim      24 of 24 items passed, 1575 s
   PASS  ir           2 of 2 items passed, 1827 s
   PASS  routing      6 of 6 items passed, 1832 s
   PASS  drc          3 of 3 items passed, 2186 s
   PASS  mutants      2 of 2 items passed, 2254 s
   PASS  exceptions   3 of 3 items passed, 3960 s
   PASS  constrained  19 of 19 items passed, 3961 s
   PASS  clocks       16 of 16 items passed, 3961 s
   PASS  sdc          23 of 23 items passed, 3962 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS oldmeldrum_ack: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals passed 10 of 10: setup +41.36 ps and hold +10.78 ps (at least
+38.974 and +10.128), virus power 196.61 mW (at most 199.30), latency 11
and interval 2 cycles with ``QUICKACK`` set and clear, sustained 1.00
events and 0.25 lines a cycle, die 73,934 um2. The worst setup path runs from
``rx_valid`` to ``u_rx.skid_data[115]`` at SS, and the worst hold path from
``u_snoop.in_word[225]`` to the scan input of ``u_snoop.in_word[241]`` at FF.
The IR check gave 4.13 mV (0.59%) on VDD at ``clkbuf_0__026095_`` and
3.48 mV (0.50%) on VSS at ``clkbuf_leaf_2__026093_``. The clock check gave
``core_clk`` port skew 10.0 ps. The size check counted 91,662 cells in the
synthesized netlist, against a bar of 120,000. The bench passed 16 of 16
items, with ``open_after_reset`` and ``mss_write`` among its runs. Four
drawn mutants survived: ``turn_snoop`` inverted, and three stuck-at-1 faults
in clock enables (``u_rx.head_valid`` in ``u_rx.clock_enable``, a term of
``wake_next`` and ``wake`` in a bank). With ``--record`` the run wrote the
level's figures into ``runs/signoff.csv``.

The own checks then passed 15 of 15: the flow's stage slacks (repair on
extracted wires +39.24 ps setup, +11.21 ps hold at FF), 0 router violations,
overflow 11 at the first global route, the floorplan check, the spare report
(200 groups, 2,208 cells, 18.31 um placed and routed), scan shift through 16
chains, the four-state run, SLVT share 7.47%, ``core_clk`` skew 20.2 ps at
SS and 14.9 ps at FF, idle 10.8% of sustained (7.74 against 71.77 mW), the
power breakdown, utilization 56.6% at the floorplan and 58.8% routed with
the spares apart, the drop aim (4.13 and 3.48 mV against 4.6 mV) and the
proof of the routed netlist, with the 200 spare flops as the only unread
registers. The rebuild of releases 1.0, 1.1 and 1.2 at ``9135147`` (513 s)
matched all six checksums::

   release 1.0 oldmeldrum_ack.gds 7e61dc73739b7c16 matches
   release 1.0 oldmeldrum_ack.v 9769c269a3ef8f20 matches
   release 1.1 oldmeldrum_ack.gds 5df9a4258d5243bf matches
   release 1.1 oldmeldrum_ack.v 9769c269a3ef8f20 matches
   release 1.2 oldmeldrum_ack.gds 60eee57a8787ce83 matches
   release 1.2 oldmeldrum_ack.v e73d5170c436e43f matches

Against release 2.0's run, setup is 0.33 ps lower and hold 0.12 ps lower,
virus power 0.73 mW higher, and the worst VDD drop 0.40 mV higher, at a
clock root buffer of bank 5, all within their goals and the aim. Overflow
rose from 4 to 11, at the same limit of 25.

The IR maps, the hot-spot table ``runs/ir_spots_release21.txt``, the three
reports, the pictures and the spare list were drawn from this run afterwards
in the same clone (``make ir-map reports ir-spots layout-images spare-list``,
with the image folder ``doc/images/release21``).

CI run of release 2.1
---------------------

``.ci/run`` ran once on ``3b0dc2f`` (the release 2.1 layout of ``c22b822``
with its documents and reports), in a clean clone with ``build/`` a link to
an empty folder and an empty home, after the release run had ended. It
passed all 36 targets in 987 s. The equivalence fault case ended in a
definite difference at a named point::

   gate _097013_ at the D pin of bank_gen[0].u_bank.c2_dl_hold$_DFF_P_ made an AND gate
   not equivalent at bank_gen[0].u_bank.g_context[1].u_sram.u_macro.we_in, as expected

``.ci/run`` ran again on ``2bad34a``, which adds to ``3b0dc2f`` the ECO
scripts of releases 1.1 and 1.2 in ``eco/`` and corrected documents and one
comment in ``rtl/snoop_ingress.sv``, in a clean clone with an empty
``build/`` and an empty home. It passed all 36 targets in 1,011 s (sum of
the targets' times), with the same named point in the equivalence fault
case. Its synthesized netlist has the SHA-256 ``37e729c3`` of release 2.1's
sign-off run.

CI runs of release 2.0
----------------------

``.ci/run`` ran twice, each in a clean clone with ``build/`` a link to an
empty folder and an empty home. The first ran on ``9630b67`` beside the
release run, the second on ``6c7c532``, which changes only documents and
records after it. Both passed all 36 targets, in 1,145 s and 1,142 s. The
equivalence fault case, which replaced release 1.2's, ended both times in a
definite difference at the same named point::

   gate _102012_ at the D pin of bank_gen[0].u_bank.c2_dl_hold$_DFF_P_ made an AND gate
   not equivalent at bank_gen[0].u_bank.g_context[1].u_sram.u_macro.we_in, as expected

The sign-off part of CI (``lock``, ``design`` and ``bench`` with coverage
and mutants) took 287 s, and the flow from an empty build to the final
database, the proofs and the checks the rest.

After the fix of the spare flops' clocks, ``.ci/run`` ran twice more on
``12bf29a``, side by side in two clean clones with empty ``build/`` folders.
Both passed all 36 targets, in 1,037 s and 1,020 s, with the same fault case
result and the spare report's largest distance at 18.04 um.
