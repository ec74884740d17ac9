IR ECO on the release 1.0 layout
================================

Release 1.0 (commit ``b743c9e``) left its worst static drop at virus power at
5.51 mV on VDD and 5.38 mV on VSS, each at a clock buffer. The requirements'
scope asks that the hot spots be cleared with added straps and vias and by
spreading clock buffers, without giving back timing. This record follows an
ECO toward that on release 1.0's routed database: the diagnosis, the local
changes, the trials, and the result against the ECO's targets.

The ECO as committed (``5da3b60``, trial T20) adds supply straps and stacks
only, clear of the clock and scan data routes, and one VDD strap piece over
the VDD peak. It meets the 4.6 mV aim on both rails: the worst drop falls
from 5.51 to 4.59 mV on VDD and from 5.38 to 4.56 mV on VSS. Setup is
release 1.0's (+38.974 ps); hold is +10.128 ps, 0.022 ps below release 1.0's
+10.150 ps and above the target of +10.1 ps. Of the trials behind it, those
that met the aim with straps running beside clock wires gave back 1.2 to
1.7 ps of hold, and those that kept clear of the clock wires missed the aim
on VDD until the piece over the peak cell was added.

The release layout is rebuilt by ``make final``; its design inputs,
constraints, flow scripts and settings are those of ``b743c9e``, and the
rebuild gives the same DEF (SHA-256 ``b8bd6fec...``), netlist
(``9769c269...``) and GDS (``7e61dc73...``). The ECO reads its
``final.odb`` and writes its own layout to ``build/eco`` (``make eco-final``).

Targets of the ECO
------------------

- worst static drop of each rail at virus power: at most 4.6 mV, about the
  level of the logic around the spots, so that no single cell stands above it
- sign-off setup slack at least +39.0 ps and hold at least +10.1 ps, both
  modes, SS and FF (release 1.0's +38.974 and +10.150 ps); the ECO's goals
  are setup no worse than +38.974 ps and hold at least +10.1 ps
- virus power at most 1% above 197.33 mW (199.30 mW); idle within 11.3% of
  sustained; ``core_clk`` skew within 60 ps; router violations 0; global
  route overflow no more than 21

The ECO's sign-off configuration (``signoff/oldmeldrum_ack_eco.toml``) holds
the setup, hold and power targets as goals on sign-off's figures. It includes
the same locked limits, so it can't tighten the drop limit; the IR map checks
the 4.6 mV aim on the ECO's sign-off run (``make eco-ir-aim``) and fails when
either rail is over it.

Diagnosis
---------

The tables list the 20 worst cells of each rail in release 1.0, from the
voltage files of sign-off run ``oldmeldrum_ack`` of the ``make signoff`` run
on ``4af798e`` (``make ir-spots``; the whole table, with the region statistics, is
``runs/ir_spots_release10.txt``). Current is the cell's virus power over the
supply. The distances are to the nearest M2-to-M5 via stack of the rail
along its row, to the nearest M5 strap and to the nearest bump pad centre of
the rail. ``at stack`` is the drop at that stack; ``local`` is the rest, the
drop along the M1/M2 rail from the stack to the cell.

The limit column follows one rule: the M1/M2 rail limits where the local part
is larger than the stack's drop above the region's median; otherwise the
strap level limits, named bump distance where the nearest bump is more than
35 um away. Both of the latter mean that the current reaches the stack with
too much drop already, over the M5 and M6 straps.

VDD, release 1.0 (``after`` is the ECO as committed, from the IR check of
the ECO's sign-off run, section Result):

==== ============================================= ========= ===== ===== ============== ===== ===== ===== ======== ===== ============= =====
rank instance                                      cell      uA    mV    region         stack strap bump  at stack local limit         after
==== ============================================= ========= ===== ===== ============== ===== ===== ===== ======== ===== ============= =====
1    ``clkbuf_leaf_0__026090_``                    BUFx12f   21.5  5.51  spine          2.00  2.00  32.4  4.57     0.95  strap level   3.85
2    ``clkbuf_2_0__f__026090_``                    BUFx12f   32.7  5.47  spine          1.19  1.19  36.9  4.92     0.56  bump distance 4.05
3    ``u_arbiter.g_quad[0].head_data[50]``         SDFHx1    3.0   5.42  spine          1.27  1.27  37.0  4.92     0.51  bump distance 4.03
4    ``u_arbiter.g_quad[0].head_data[96]``         SDFHx1    3.2   5.29  spine          1.80  1.80  33.9  4.92     0.37  strap level   3.62
5    ``hold16226``                                 BUFx4     0.9   5.26  spine          2.30  2.30  38.0  4.92     0.34  bump distance 4.04
6    ``_156398_``                                  INVx1     0.1   5.25  spine          0.63  0.63  36.4  4.92     0.33  bump distance 3.87
7    ``u_arbiter.g_quad[0].head_data[51]``         SDFHx1    3.1   5.22  spine          2.35  2.35  38.1  4.92     0.30  bump distance 4.03
8    ``rebuffer11382``                             BUFx6f    0.0   5.22  spine          1.25  1.25  31.6  4.57     0.65  strap level   3.74
9    ``clkbuf_2_2__f__026090_``                    BUFx12f   35.0  5.12  spine          1.68  1.68  38.7  4.20     0.92  bump distance 3.83
10   ``u_arbiter.g_quad[0].head_data[102]``        SDFHx1    3.0   5.06  spine          0.67  0.67  35.1  4.92     0.15  bump distance 3.70
11   ``u_arbiter.g_quad[0].head_data[98]``         SDFHx1    3.1   5.05  spine          2.23  2.23  38.9  4.23     0.82  bump distance 3.99
12   ``rebuffer11421``                             BUFx6f    19.9  5.02  spine          0.55  0.55  30.9  4.57     0.46  strap level   3.68
13   ``rebuffer11751``                             BUFx4     5.4   5.01  spine          2.03  2.03  38.3  4.20     0.81  bump distance 3.65
14   ``clkbuf_leaf_1__026090_``                    BUFx12f   21.4  4.96  spine          2.42  2.42  38.6  4.03     0.94  bump distance 3.68
15   ``rebuffer3239``                              INVx3     2.3   4.95  spine          0.14  0.14  35.9  4.92     0.03  bump distance 3.73
16   ``clkbuf_leaf_4__026090_``                    BUFx12f   21.7  4.92  spine          1.95  1.95  37.5  4.12     0.79  bump distance 4.00
17   ``u_arbiter.g_quad[0].head_data[87]``         SDFHx1    3.2   4.92  spine          1.92  1.92  37.4  4.12     0.79  bump distance 4.00
18   ``_153792_``                                  OR2x2     0.6   4.92  spine          2.53  2.53  38.5  4.03     0.89  bump distance 3.62
19   ``_156824_``                                  OAI22x1   0.7   4.88  spine          2.44  2.44  37.9  4.20     0.68  bump distance 3.43
20   ``_157348_``                                  OAI22x1   0.2   4.82  spine          2.22  2.22  37.8  4.37     0.45  bump distance 3.58
==== ============================================= ========= ===== ===== ============== ===== ===== ===== ======== ===== ============= =====

VSS, release 1.0:

==== ============================================= ========= ===== ===== ============== ===== ===== ===== ======== ===== ============= =====
rank instance                                      cell      uA    mV    region         stack strap bump  at stack local limit         after
==== ============================================= ========= ===== ===== ============== ===== ===== ===== ======== ===== ============= =====
1    ``clkbuf_leaf_99__026098_``                   BUFx12f   31.9  5.38  bank 2 column  2.03  0.79  26.9  3.41     1.97  M1/M2 rail    3.89
2    ``input12036``                                BUFx3     0.8   5.38  bank 2 column  2.03  0.79  26.9  3.41     1.97  M1/M2 rail    3.89
3    ``input12026``                                BUFx3     0.6   5.36  bank 2 column  2.35  0.55  26.6  3.41     1.95  M1/M2 rail    3.87
4    ``u_rx.stage_event[29]``                      SDFHx1    3.6   5.09  west strip     2.05  2.05  46.8  4.16     0.93  M1/M2 rail    4.55
5    ``clkbuf_2_0__f__026091_``                    BUFx12f   26.5  5.08  west strip     1.54  1.54  46.8  4.16     0.92  M1/M2 rail    4.53
6    ``_109863_``                                  INVx1     1.3   5.06  spine          2.27  2.27  46.8  3.99     1.08  bump distance 4.56
7    ``u_rx.stage_event[34]``                      SDFHx1    3.8   5.05  spine          2.00  2.00  46.8  3.99     1.06  bump distance 4.56
8    ``clkbuf_leaf_10__026091_``                   BUFx8     16.0  4.99  spine          1.54  1.54  46.8  3.99     1.00  bump distance 4.51
9    ``input12051``                                BUFx3     0.6   4.95  bank 2 column  1.70  1.08  27.3  3.41     1.54  M1/M2 rail    3.46
10   ``_109866_``                                  INVx1     0.9   4.84  spine          1.25  1.25  46.8  3.99     0.85  bump distance 4.37
11   ``input12031``                                BUFx3     0.7   4.75  bank 2 column  1.38  1.38  27.6  3.41     1.34  M1/M2 rail    3.26
12   ``input12206``                                BUFx3     0.7   4.75  bank 2 column  1.38  1.38  27.6  3.41     1.34  M1/M2 rail    3.26
13   ``clkbuf_leaf_9__026091_``                    BUFx8     16.1  4.61  west strip     2.68  2.68  50.0  3.84     0.77  M1/M2 rail    4.30
14   ``hold19407``                                 BUFx2     0.0   4.56  spine          0.81  0.81  46.8  3.99     0.57  bump distance 4.11
15   ``load_slew12634``                            BUFx3     0.0   4.52  spine          2.19  2.19  50.0  3.84     0.69  bump distance 4.22
16   ``u_rx.stage_event[79]``                      SDFHx1    3.6   4.52  spine          2.22  2.22  50.0  3.84     0.69  bump distance 4.22
17   ``_112595_``                                  INVx1     0.5   4.51  west strip     2.43  2.43  50.0  3.79     0.72  M1/M2 rail    4.18
18   ``clkbuf_0__026091_``                         BUFx16f   43.9  4.48  spine          0.95  0.95  36.2  3.79     0.69  bump distance 4.04
19   ``clkbuf_leaf_2__026091_``                    BUFx8     17.0  4.43  west strip     2.51  2.51  50.2  3.35     1.07  M1/M2 rail    4.08
20   ``u_rx.skid_data[37]``                        SDFHx1    2.2   4.42  spine          0.54  0.54  46.8  3.99     0.44  bump distance 3.98
==== ============================================= ========= ===== ===== ============== ===== ===== ===== ======== ===== ============= =====

Distances are in um and drops in mV. Register names leave out the
``$_DFFE_PP_`` suffix of the netlist. All VDD cells are RVT but
``rebuffer11382`` (LVT) and ``rebuffer11421`` (SLVT); the snoop input
buffers ``input*`` are SLVT.

The 40 cells fall into four spots:

1. **Spine, arbiter tree row at y = 107.2 um (VDD ranks 1 to 20).** The
   arbiter's gated clock tree (``_026090_``) has its second-level buffer and
   two leaves in one row with the quad 0 ``head_data`` registers. The stacks
   of that row already sit at 4.6 to 4.9 mV, 2.2 to 2.6 mV above the spine's
   median of 2.35 mV, while the rail from the stack to the cell adds only 0.2
   to 1.0 mV. The limit is the strap level: the spine between the tiers
   (y = 85.1 to 137.4 um) has M5 and M6 straps at a pitch of 5.4 um, against
   2.7 um over the logic columns and the tiers, and its nearest VDD bumps are
   32 to 39 um away. The second-level buffer of the east half
   (``clkbuf_2_2__f__026090_``, 253.7 um) is the same case.
2. **Bank 2 column, north edge (VSS ranks 1 to 3, 9, 11, 12).** A leaf buffer
   of bank 2's tree and the snoop data input buffers fill the top rows of the
   column at y = 220.9 um. The SRAM halo stops the VSS strap west of them, so
   their only stack is 2 um east, and the rail from it carries 2.0 of the
   5.4 mV: the M1/M2 rail limits.
3. **West end of the spine and the receive strip (VSS ranks 4 to 8, 10, 13 to
   17, 19, 20).** The receive ingress's gated clock tree (``_026091_``) has
   its second-level buffer and leaves in rows y = 108.0 and 111.2 um with the
   ``stage_event`` registers. The nearest VSS bump is 47 to 50 um away and
   the stacks sit at 3.8 to 4.2 mV; the rail adds about 1 mV. Both the strap
   level and the rail limit here.
4. **Receive tree root (VSS rank 18).** ``clkbuf_0__026091_`` (BUFx16f, the
   largest current of the list) stands alone in the spine at x = 103 um.

Changes
-------

All are in ``eco/settings.tcl`` and made by ``eco/ir_eco.tcl`` on a copy of
the release database. No cell is moved, added or removed.

- **Straps in four spine windows.** Each window spans the spine from tier to
  tier (y = 87 to 135 um) and gets new M5 and M6 straps halfway between the
  existing ones, for both rails, so that its pitch approaches the 2.7 um of
  the columns. Each new M5 strap crossing a rail of its net gets an M2-to-M5
  via stack, and cuts join the new straps to the M5, M6 and M7 straps. The
  windows are x = 145 to 197 um (spot 1), 240 to 262 um (the east
  second-level buffer), 95 to 110 um (spot 4) and 1.5 to 30 um (spot 3).
- **One VSS strap piece** on M5 near x = 191.3 um, y = 217.3 to 221.2 um,
  with its stacks, between the strap pairs at bank 2's north edge (spot 2).
- **One VDD strap piece** on M5 near x = 179.3 um, y = 104.0 to 110.5 um,
  over the arbiter tree's second-level buffer (spot 1). Its stacks land on
  the VDD rails of the buffer's row and the rows around it, at the cells,
  where the window straps had left the nearest stacks 1.2 um and more away.
- **Routes kept.** New metal keeps a clearance from the wires and vias of
  the clock nets and of the scan data nets into SI pins (0.018 um on M2 to
  0.12 um on M6, by the layers' spacing rules), and a clock wire on M4 to M7
  keeps 0.5 um, except the arbiter's gated tree (``_026090_``), whose
  second-level buffer is the VDD peak. A strap is cut into pieces around the
  wires it must keep clear of; a stack or cut that would come too near one
  is left out; a piece that no chain of cuts joins to the grid is dropped.
  Each new M5 strap stands on the M5 track, within 8 tracks of the halfway
  place, that leaves room for the most stacks, and the bank 2 piece within
  20 tracks of its place. The router moves the other signal nets that the
  new metal crosses.

The stage log (``build/eco/eco.log``) counts 105 M5 and 85 M6 strap
pieces, 1,945 stacks and 900 cuts, with 844 stacks left out. The piece at
bank 2 stands at x = 192.116 um, with 6 stacks, and the piece in the spine
at x = 178.628 um, with 10 stacks. The router moved 1,367 of the 21,148
signal nets with wires near the windows, 238 of them clock, scan data or
input cone nets, and 23 of the nets that the new metal kept clear of; it
ends with 0 violations. Compared with release 1.0's SS parasitics, 56 clock
nets changed load by more than 0.1 fF, by at most 1.1 fF
(``clknet_2_2__f__026090_``), and 464 changed at all.
The ECO's incremental global route report holds 19 over-capacity gcell
edges, which the router says come from the global route stored in the
release database; release 1.0's own final global route report has 25.

.. figure:: ../doc/images/eco_spine.png
   :width: 100%

   The spine window at x = 160 to 200 um, y = 95 to 125 um, before (left)
   and after (right): supply straps on M5 (blue) and M6 (green), cells as
   outlines, and the arbiter tree's second-level buffer and first leaf, the
   release's VDD peak, in red; the VDD piece runs through the buffer on the
   left (``make eco-images``, from the layouts of ``5da3b60``).

Trials
------

Each change was judged on the ECO database with sign-off's checks alone
(``signoff run signoff/oldmeldrum_ack_eco.toml -D layout=... --only ...``,
each with its own out folder): ``ir`` for the drops and ``slack`` for
timing, with ``grid`` and ``frozen`` on some. Trial settings were given by an
override file (``ECO_SETTINGS``), not committed; the committed settings
are those of T20. T1 to T4 ran on a build machine that is no longer there;
T1 and T4 are the figures noted when they ran, and T2 and T3 are not
recorded. T5 is the previous ECO (commit ``4af798e``), whose figures are
from its whole sign-off, and T6 its variant without moves; both ran on this
machine before T7 to T19a.

=====  ==========================================================  ===========  ===========  ==========  ==========
trial  change                                                      worst VDD    worst VSS    setup       hold
=====  ==========================================================  ===========  ===========  ==========  ==========
rel.   release 1.0                                                 5.51 mV      5.38 mV      +38.974 ps  +10.150 ps
T1     the four strap windows, every net free to move (global      4.57 mV      5.37 mV      \           \
       route)
T4     T1, the VSS piece and seven buffer moves (global route)     4.57 mV      4.40 mV      \           \
T5     T4 and an eighth move (the previous ECO)                    4.59 mV      4.40 mV      +38.897 ps  +9.992 ps
T6     T5 without the moves                                        4.56 mV      4.40 mV      +38.974 ps  +8.997 ps
T7     every route kept, M6 clearance 0.04 um                      \            \            \           \
T8     every route kept, M6 clearance 0.12 um                      IR refused   IR refused   +38.974 ps  +10.150 ps
T9     T8 with the M5 columns searched                             IR refused   IR refused   \           \
T10    T9 with pieces joined by cuts                               5.49 mV      5.38 mV      +38.974 ps  +10.150 ps
T11    T10 with M5 columns at a quarter of the pitch               5.47 mV      5.38 mV      \           \
T12    spine windows free, receive strip and piece keep the        4.56 mV      5.37 mV      +38.974 ps  +9.371 ps
       timing nets
T13    T12 with the piece's column searched: no stack fits         \            \            \           \
T14    spine windows and piece keep clock and scan nets, the       4.56 mV      4.87 mV      +38.974 ps  +9.325 ps
       receive strip the timing nets
T15    T14 with a 0.5 um clock halo on every layer                 \            \            +38.974 ps  +10.127 ps
T16    T15 with quarter-pitch columns in the receive strip         5.17 mV      5.36 mV      +38.974 ps  +10.127 ps
T17    every window keeps clock and scan nets, halo on M4 to M7    5.12 mV      4.56 mV      +38.974 ps  +10.128 ps
T18    T17 without the halo around the arbiter tree                4.75 mV      4.56 mV      +38.974 ps  +10.128 ps
T19a   T18 with a halo of 0.25 um                                  4.68 mV      5.34 mV      +38.974 ps  +10.128 ps
T20    T18 with a VDD piece over the arbiter tree's second-level   4.59 mV      4.56 mV      +38.974 ps  +10.128 ps
       buffer
=====  ==========================================================  ===========  ===========  ==========  ==========

The timing nets are the clock nets, the scan data nets into SI pins and
every net from an input port up to the first register (30,086 nets, 4,464 of
them in input cones). A blank is not measured. What each step showed:

- **T5, T6: the moves and the free reroutes take hold.** T5 met the aim but
  its moved tree buffers shifted the capture clocks of two input paths. T6,
  the straps alone with every crossed net free to move, met the aim too but
  cost 1.2 ps of hold on ``rx_data[78]`` to ``u_rx.skid_data[78]``.
- **T7 to T11: keeping every route keeps timing and clears nothing.** With
  every signal route kept, no net moved and sign-off's slack came out equal
  to release 1.0's. T7's M6 clearance of 0.04 um left 49 spacing violations
  that moved 45 nets; 0.12 um left none. T8's IR check refused the layout
  (``VDD is not in one piece``), because pieces whose cuts were left out
  floated; T10 drops them. T9's layout passed sign-off's frozen check
  with ``base_layers`` and ``clock_tree`` kept (9 of 9). But over the spine's rows the M6 tracks are
  taken by signal routes, so almost no M6 strap fits, and M5 with stacks
  alone lowers the peaks by 0.02 to 0.04 mV, even with three times the
  stacks (T11).
- **T12: keeping the timing nets leaves the input cones' rows over.** The
  receive strip (VSS 4.85 mV) and the snoop buffers at bank 2's north edge
  (5.37 mV, where no piece fit) are full of input cone nets. The free spine
  windows cleared VDD but added 1.6 and 1.9 fF to the receive tree's root
  net and the ``core_clk`` trunk (pin loads of the timing report), by new
  straps beside them, and the receive input path lost 1.6 ps of hold.
- **T14 to T16: a clearance around the clock wires.** T14 kept the clock
  wires at the layers' clearance, which still let straps run beside them
  (hold +9.325 ps; the same two nets carried 3.1 and 1.9 fF more in the
  extracted parasitics). A halo of 0.5 um took those loads off
  (T15: the worst clock load change fell to 0.9 fF) and hold came back to
  +10.127 ps, but it also kept new metal out of the arbiter row at the VDD
  peak (T16: 5.17 mV), and quarter-pitch columns did not help the receive
  strip while its input cones were kept (4.89 mV).
- **T17, T18: input cones free, the arbiter tree without halo.** Letting
  the input cone nets move cleared the receive strip and bank 2 (VSS
  4.56 mV). Dropping the halo for the arbiter tree alone (T18) took VDD to
  4.75 mV, with timing unchanged against T17. A smaller halo for the other
  trees (T19a) moved the bank 2 piece's column and lost its stacks (VSS
  5.34 mV) for 0.07 mV on VDD.
- **T20: a piece over the peak cell.** In T18 the cells over the aim were
  the buffer ``clkbuf_2_0__f__026090_`` (4.75 mV) and two registers and a
  hold buffer beside it in the same row, each 1.2 to 2.3 um along the rail
  from its nearest stack, with 0.5 to 0.7 mV of its drop on that rail. The
  window straps stand on the base strap columns' halfway places, none over
  these cells. One M5 piece over the buffer, found on the column with room
  for the most stacks as the bank 2 piece is, takes 10 stacks onto the VDD
  rails of its row and the rows beside it and cuts to the M6 straps it
  crosses; it needs no M6 track over the row. The buffer fell to 4.05 mV,
  and the worst VDD cell is now a third-level buffer of bank 5's gated tree,
  ``clkbuf_3_0_0__026093_`` in the spine at x = 91.1 um, at 4.59 mV, which
  no window or piece of this ECO reaches (4.59 mV in T18 too). Timing came
  out equal to T18's.

The 0.022 ps of hold that T15 to T20 give back is on the snoop's scan shift
path (``u_snoop.in_word[216]`` to ``in_word[115]``, shift and func modes at
FF): the ``coh_clk`` tree net ``clknet_2_1_0_coh_clk`` carries 0.03 fF more,
from new metal crossing it on another layer, which the halo does not cover.

Three attempts that kept timing (every route kept, T10 and T11; the timing
nets kept, T12 and T16; clock and scan nets kept with a halo, T17 to T19a)
each missed the VDD aim for its own reason, given above. T18's spot table
named the buffer's limit the bump distance, since its stacks sat at
4.07 mV with 36.9 um to the nearest VDD bump, and the M6 tracks over its
row are taken by the ``core_clk`` trunk and the receive tree's root and
branch nets (``clknet_0__026091_``, ``clknet_2_2__f__026091_``,
``clknet_2_3__f__026091_``, 22 to 25 um of M6 each within 15 um of the
spot), so that no M6 strap fits there without running beside them. The
rail part of 0.5 to 0.7 mV at each cell over the aim was the part that an
M5 piece alone could take off, and T20 shows that it took off more than
that, since the stacks at the cells also carry the row's current up
directly. The committed ECO is T20.

Result
------

The drops below are from the IR check of the ECO's sign-off run
(``oldmeldrum_ack_eco``) in the clean-checkout ``make signoff`` of release
1.1 (run record Sign-off runs, section Release 1.1 run), on the layout that
``make eco-final`` builds from ``5da3b60`` (DEF SHA-256 ``c6934e61...``,
the same bytes as trial T20's). The worst drop is 4.59 mV on VDD, at
``clkbuf_3_0_0__026093_`` (91.10, 104.49 um) in the spine, and 4.56 mV on
VSS, at ``_109863_`` (15.31, 108.00 um) in the receive strip's row. Both
are within the aim of 4.6 mV (``make eco-ir-aim``). The whole tables of the
20 worst cells of each rail before and after, with the region statistics,
are ``runs/ir_spots_release10.txt`` and ``runs/ir_spots_eco.txt`` (``make
ir-spots``, the latter with ``SPOTS_BEFORE``).

Every one of the 40 cells of the diagnosis fell, by 0.3 to 1.7 mV. By region
(the worst drop, the 99.9th percentile and the median over the cells that
draw current, and the count over 4.6 mV):

=============== ==== ============= ============= ============= ==========
region          rail worst mV      99.9% mV      median mV     over aim
=============== ==== ============= ============= ============= ==========
\               \    before after  before after  before after  before after
spine           VDD  5.51   4.59   4.65   4.03   2.35   2.31   55     0
bank 1 column   VDD  4.56   4.56   3.82   3.82   2.52   2.51   0      0
bank 5 column   VDD  4.20   4.20   3.54   3.54   2.54   2.54   0      0
bank 2 column   VDD  3.94   3.94   3.80   3.80   2.40   2.40   0      0
bank 6 column   VDD  3.62   3.62   3.33   3.33   2.30   2.30   0      0
centre channel  VDD  3.58   3.58   3.58   3.58   2.14   2.14   0      0
bank 7 column   VDD  3.32   3.32   3.01   3.01   2.05   2.05   0      0
bank 4 column   VDD  2.99   2.98   2.77   2.77   1.96   1.96   0      0
bank 3 column   VDD  2.83   2.82   2.59   2.58   1.87   1.87   0      0
bank 0 column   VDD  2.82   2.82   2.62   2.61   1.83   1.82   0      0
west strip      VDD  2.72   2.14   2.69   2.11   1.50   0.90   0      0
east strip      VDD  1.96   2.05   1.94   2.03   1.17   1.18   0      0
bank 2 column   VSS  5.38   3.89   3.78   3.43   2.37   2.36   6      0
west strip      VSS  5.09   4.55   5.06   4.52   3.62   3.11   3      0
spine           VSS  5.06   4.56   3.99   3.73   2.41   2.33   4      0
centre channel  VSS  4.41   4.41   4.03   4.03   2.29   2.27   0      0
east strip      VSS  4.10   4.10   4.10   4.10   3.29   3.30   0      0
bank 7 column   VSS  3.62   3.61   3.37   3.37   2.16   2.16   0      0
bank 0 column   VSS  3.60   3.60   3.40   3.40   2.20   2.20   0      0
bank 3 column   VSS  3.60   3.60   3.37   3.36   2.37   2.37   0      0
bank 6 column   VSS  3.57   3.55   3.26   3.25   2.41   2.40   0      0
bank 4 column   VSS  3.38   3.38   3.03   3.03   2.06   2.06   0      0
bank 1 column   VSS  3.26   3.26   3.10   3.10   2.15   2.15   0      0
bank 5 column   VSS  3.25   3.25   3.10   3.10   2.24   2.24   0      0
other           VSS  2.77   2.68   2.77   2.68   2.37   2.37   0      0
=============== ==== ============= ============= ============= ==========

.. figure:: ../doc/images/eco/ir_vdd.png
   :width: 100%

   Static drop on VDD at virus power after the ECO, from the IR check of the
   ECO's sign-off run in the release 1.1 run (``make eco-ir-report``).

.. figure:: ../doc/images/eco/ir_vss.png
   :width: 100%

   Static drop on VSS at virus power after the ECO, from the same run.

The virus IR report of release 1.1 shows these maps, with release 1.0's
region drops as its before column; release 1.0's own maps stay in
``doc/images``.

This table counts the cells that draw current (``make ir-spots``). The IR
map's region table, which the virus IR report gives, counts every terminal,
fill and tap cells too, and so reads higher in some regions.

Timing
------

The slack check of the ECO's sign-off run gives setup +38.974 ps, release
1.0's figure and path (``bank_gen[4].u_bank.c2_free[19]`` at SS), and hold
+10.128 ps on the snoop's scan shift path at FF. The receive input path
``rx_data[78]`` to ``u_rx.skid_data[78]`` holds at +10.7 ps (+11.0 ps in
release 1.0), and the arbiter's input paths from ``ack_ready`` gained setup
(+42.8 ps against +39.0 ps), since the straps beside the arbiter tree delay
its registers' clock. These are T18's figures too: the VDD piece of T20
changed no reported path.
