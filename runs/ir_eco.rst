IR ECO on the release 1.0 layout
================================

Release 1.0 (commit ``b743c9e``) left its worst static drop at virus power at
5.51 mV on VDD and 5.38 mV on VSS, each at a clock buffer. The requirements'
scope asks that the hot spots be cleared with added straps and vias and by
spreading clock buffers, without giving back timing. This record follows an
ECO toward that on release 1.0's routed database: the diagnosis, the local
changes, the trials, and the result against the ECO's targets. The ECO
meets its drop aim and misses its timing goals by 0.08 ps of setup and
0.16 ps of hold, so it is not signed off and no release 1.1 is delivered.

The release layout is rebuilt by ``make final`` from commit ``4af798e``, whose design inputs, constraints, flow scripts and settings are
those of ``b743c9e``: the rebuild gives the same DEF (SHA-256 ``b8bd6fec...``),
netlist (``9769c269...``) and GDS (``7e61dc73...``). The ECO reads its
``final.odb`` and writes its own layout to ``build/eco`` (``make eco-final``).

Targets of the ECO
------------------

- worst static drop of each rail at virus power: at most 4.6 mV, about the
  level of the logic around the spots, so that no single cell stands above it
- sign-off setup slack at least +39.0 ps and hold at least +10.1 ps, both
  modes, SS and FF (release 1.0's +38.974 and +10.15 ps)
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

VDD, release 1.0 (``after`` is the ECO's sign-off run ``oldmeldrum_ack_eco``):

==== ============================================= ========= ===== ===== ============== ===== ===== ===== ======== ===== ============= ===== =====
rank instance                                      cell      uA    mV    region         stack strap bump  at stack local limit         after moved
==== ============================================= ========= ===== ===== ============== ===== ===== ===== ======== ===== ============= ===== =====
1    ``clkbuf_leaf_0__026090_``                    BUFx12f   21.5  5.51  spine          2.00  2.00  32.4  4.57     0.95  strap level   3.63  yes
2    ``clkbuf_2_0__f__026090_``                    BUFx12f   32.7  5.47  spine          1.19  1.19  36.9  4.92     0.56  bump distance 3.85  yes
3    ``u_arbiter.g_quad[0].head_data[50]``         SDFHx1    3.0   5.42  spine          1.27  1.27  37.0  4.92     0.51  bump distance 3.64
4    ``u_arbiter.g_quad[0].head_data[96]``         SDFHx1    3.2   5.29  spine          1.80  1.80  33.9  4.92     0.37  strap level   3.68
5    ``hold16226``                                 BUFx4     0.9   5.26  spine          2.30  2.30  38.0  4.92     0.34  bump distance 3.47
6    ``_156398_``                                  INVx1     0.1   5.25  spine          0.63  0.63  36.4  4.92     0.33  bump distance 3.75
7    ``u_arbiter.g_quad[0].head_data[51]``         SDFHx1    3.1   5.22  spine          2.35  2.35  38.1  4.92     0.30  bump distance 3.43
8    ``rebuffer11382``                             BUFx6f    0.0   5.22  spine          1.25  1.25  31.6  4.57     0.65  strap level   3.63  yes
9    ``clkbuf_2_2__f__026090_``                    BUFx12f   35.0  5.12  spine          1.68  1.68  38.7  4.20     0.92  bump distance 3.89
10   ``u_arbiter.g_quad[0].head_data[102]``        SDFHx1    3.0   5.06  spine          0.67  0.67  35.1  4.92     0.15  bump distance 3.73
11   ``u_arbiter.g_quad[0].head_data[98]``         SDFHx1    3.1   5.05  spine          2.23  2.23  38.9  4.23     0.82  bump distance 3.34
12   ``rebuffer11421``                             BUFx6f    19.9  5.02  spine          0.55  0.55  30.9  4.57     0.46  strap level   3.60
13   ``rebuffer11751``                             BUFx4     5.4   5.01  spine          2.03  2.03  38.3  4.20     0.81  bump distance 3.67
14   ``clkbuf_leaf_1__026090_``                    BUFx12f   21.4  4.96  spine          2.42  2.42  38.6  4.03     0.94  bump distance 3.61
15   ``rebuffer3239``                              INVx3     2.3   4.95  spine          0.14  0.14  35.9  4.92     0.03  bump distance 3.85
16   ``clkbuf_leaf_4__026090_``                    BUFx12f   21.7  4.92  spine          1.95  1.95  37.5  4.12     0.79  bump distance 3.71  yes
17   ``u_arbiter.g_quad[0].head_data[87]``         SDFHx1    3.2   4.92  spine          1.92  1.92  37.4  4.12     0.79  bump distance 3.66
18   ``_153792_``                                  OR2x2     0.6   4.92  spine          2.53  2.53  38.5  4.03     0.89  bump distance 3.52
19   ``_156824_``                                  OAI22x1   0.7   4.88  spine          2.44  2.44  37.9  4.20     0.68  bump distance 3.42
20   ``_157348_``                                  OAI22x1   0.2   4.82  spine          2.22  2.22  37.8  4.37     0.45  bump distance 3.51
==== ============================================= ========= ===== ===== ============== ===== ===== ===== ======== ===== ============= ===== =====

VSS, release 1.0:

==== ============================================= ========= ===== ===== ============== ===== ===== ===== ======== ===== ============= ===== =====
rank instance                                      cell      uA    mV    region         stack strap bump  at stack local limit         after moved
==== ============================================= ========= ===== ===== ============== ===== ===== ===== ======== ===== ============= ===== =====
1    ``clkbuf_leaf_99__026098_``                   BUFx12f   31.9  5.38  bank 2 column  2.03  0.79  26.9  3.41     1.97  M1/M2 rail    3.00
2    ``input12036``                                BUFx3     0.8   5.38  bank 2 column  2.03  0.79  26.9  3.41     1.97  M1/M2 rail    3.00
3    ``input12026``                                BUFx3     0.6   5.36  bank 2 column  2.35  0.55  26.6  3.41     1.95  M1/M2 rail    2.98
4    ``u_rx.stage_event[29]``                      SDFHx1    3.6   5.09  west strip     2.05  2.05  46.8  4.16     0.93  M1/M2 rail    3.36
5    ``clkbuf_2_0__f__026091_``                    BUFx12f   26.5  5.08  west strip     1.54  1.54  46.8  4.16     0.92  M1/M2 rail    3.45  yes
6    ``_109863_``                                  INVx1     1.3   5.06  spine          2.27  2.27  46.8  3.99     1.08  bump distance 3.41
7    ``u_rx.stage_event[34]``                      SDFHx1    3.8   5.05  spine          2.00  2.00  46.8  3.99     1.06  bump distance 3.40
8    ``clkbuf_leaf_10__026091_``                   BUFx8     16.0  4.99  spine          1.54  1.54  46.8  3.99     1.00  bump distance 3.32  yes
9    ``input12051``                                BUFx3     0.6   4.95  bank 2 column  1.70  1.08  27.3  3.41     1.54  M1/M2 rail    2.76
10   ``_109866_``                                  INVx1     0.9   4.84  spine          1.25  1.25  46.8  3.99     0.85  bump distance 3.30
11   ``input12031``                                BUFx3     0.7   4.75  bank 2 column  1.38  1.38  27.6  3.41     1.34  M1/M2 rail    2.75
12   ``input12206``                                BUFx3     0.7   4.75  bank 2 column  1.38  1.38  27.6  3.41     1.34  M1/M2 rail    2.75
13   ``clkbuf_leaf_9__026091_``                    BUFx8     16.1  4.61  west strip     2.68  2.68  50.0  3.84     0.77  M1/M2 rail    3.39
14   ``hold19407``                                 BUFx2     0.0   4.56  spine          0.81  0.81  46.8  3.99     0.57  bump distance 3.23
15   ``load_slew12634``                            BUFx3     0.0   4.52  spine          2.19  2.19  50.0  3.84     0.69  bump distance 3.38
16   ``u_rx.stage_event[79]``                      SDFHx1    3.6   4.52  spine          2.22  2.22  50.0  3.84     0.69  bump distance 3.38
17   ``_112595_``                                  INVx1     0.5   4.51  west strip     2.43  2.43  50.0  3.79     0.72  M1/M2 rail    3.28
18   ``clkbuf_0__026091_``                         BUFx16f   43.9  4.48  spine          0.95  0.95  36.2  3.79     0.69  bump distance 3.35  yes
19   ``clkbuf_leaf_2__026091_``                    BUFx8     17.0  4.43  west strip     2.51  2.51  50.2  3.35     1.07  M1/M2 rail    3.29
20   ``u_rx.skid_data[37]``                        SDFHx1    2.2   4.42  spine          0.54  0.54  46.8  3.99     0.44  bump distance 3.17
==== ============================================= ========= ===== ===== ============== ===== ===== ===== ======== ===== ============= ===== =====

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
the release database:

- **Straps in four spine windows.** Each window spans the spine from tier to
  tier (y = 87 to 135 um) and gets a second set of M5 and M6 straps halfway
  between the existing ones, for both rails, so that its pitch becomes the
  2.7 um of the columns. Each new strap crossing gets an M2-to-M5 via stack
  on the rails below and cuts to M6 and M7. The windows are x = 145 to 197 um
  (spot 1), 240 to 262 um (the east second-level buffer), 95 to 110 um
  (spot 4) and 1.5 to 30 um (spot 3).
- **One VSS strap piece** on M5 at x = 191.3 um, y = 217.3 to 221.2 um, with
  its stacks, between the strap pairs at bank 2's north edge (spot 2).
- **Eight buffers moved** each to the free site closest to the centre of a
  VDD and VSS M5 strap pair, whose stacks reach every rail row below it. The
  search takes the pairs within 3 um of the cell's centre, in its own row and
  up to two rows away, and the sites up to 24 either side of the pair. Fill
  cells under the new site are removed and the gaps filled again. The moves
  are 0.3 to 4.2 um:

  ============================ ==================== ==================== ==========
  cell                         from (um)            to (um)              to pair
  ============================ ==================== ==================== ==========
  ``clkbuf_leaf_0__026090_``   (182.682, 107.190)   (181.872, 106.920)   0.018 um
  ``clkbuf_2_0__f__026090_``   (178.092, 107.190)   (179.226, 107.190)   0.036 um
  ``clkbuf_leaf_4__026090_``   (177.336, 110.430)   (177.066, 110.430)   0.576 um
  ``rebuffer11382``            (183.654, 107.190)   (182.250, 107.190)   0.144 um
  ``clkbuf_2_1_0__026096_``    (154.656, 135.540)   (158.814, 135.270)   1.224 um
  ``clkbuf_2_0__f__026091_``   (13.230, 107.730)    (14.256, 107.730)    0.234 um
  ``clkbuf_leaf_10__026091_``  (15.714, 107.730)    (17.118, 108.270)    0.234 um
  ``clkbuf_0__026091_``        (102.438, 107.460)   (100.710, 108.000)   0.072 um
  ============================ ==================== ==================== ==========

  ``rebuffer11382`` draws almost no current at virus power; its move lowers
  its own drop, not its neighbours'. ``clkbuf_2_1_0__026096_`` is a bank 1
  tree buffer at the spine's north edge that became the VDD peak once the
  straps were in (trial T4 below).

The stage log (``build/eco/eco.log``) counts 39 M5 and 72 M6 strap pieces,
3,332 stacks and 1,325 cuts. The signal nets that cross the new metal are
rerouted by an incremental global and detailed route; the placement of every
other cell stays. Stacks of the bare vias left about 5,600 router violations
of M3's rectangle-only rule in a first try, so each stack carries an M3
patch of 0.09 x 0.034 um.

The windows were placed where the release's global route shows free tracks:
none of its 25 over-capacity gcell edges (``build/pnr/congestion.rpt``) lies
in a window. The nearest, at x = 186 to 188 um on bank 2's north edge, lies
3 um west of the VSS piece. The ECO's incremental global route ends with 19
over-capacity edges and the detailed route with 0 violations.

.. figure:: ../doc/images/eco_spine.png
   :width: 100%

   The spine window at x = 160 to 200 um, y = 95 to 125 um, before (left)
   and after (right): supply straps on M5 (blue) and M6 (green), cells as
   outlines, and the four cells moved there in red (``make eco-images``, from
   the layouts of ``4af798e``).

Trials
------

Each change was judged first on the ECO database with sign-off's IR check
alone (``signoff run ... --only ir``, each with its own out folder), at
global route where the ECO stopped there (``ECO_STOP=groute``). The trial
folders were on a build machine that is no longer there; the figures of T1
and T4 are those noted when they ran, and trials T2 and T3 are not recorded.

=====  ====================================================  ==============  ===========  ===========
trial  change                                                database        worst VDD    worst VSS
=====  ====================================================  ==============  ===========  ===========
rel.   release 1.0                                           routed          5.51 mV      5.38 mV
T1     the four strap windows only                           global route    4.57 mV      5.37 mV
T4     T1, the VSS piece and the buffer moves                global route    4.57 mV      4.40 mV
T5     T4 and the move of ``clkbuf_2_1_0__026096_``           routed          4.59 mV      4.40 mV
=====  ====================================================  ==============  ===========  ===========

T1 cleared the spine row but left spot 2, which no window covers. In T4 the
VDD peak moved to ``clkbuf_2_1_0__026096_`` at the spine's north edge
(155.1, 135.8 um), which T5 moved next to a stack pair. The moved buffers
fell 0.2 to 0.6 mV more than the straps alone gave them. T5 is the ECO as
committed. Its drop figures were measured again from this layout in two
sign-off runs: ``--only frozen,ir`` on the layout built in the working
folder, and the ECO's whole sign-off in the ``make signoff`` run on
``4af798e``; both gave 4.59 and 4.40 mV.

Result
------

The worst drop of the ECO's sign-off run ``oldmeldrum_ack_eco`` is 4.59 mV on
VDD, at ``clkbuf_0__026096_`` (141.16, 147.15 um), the root buffer of bank
1's tree in bank 1's column, and 4.40 mV on VSS, at
``clkbuf_4_6__f__026096_`` (162.22, 158.22 um) in the centre channel. Both
meet the aim of 4.6 mV; the VDD margin is 0.01 mV. Neither cell was moved or
lies in a window: bank 1's root stood at 4.56 mV in release 1.0 and rose by
0.03 mV.

.. figure:: ../doc/images/eco/ir_vdd.png
   :width: 100%

   Static drop on VDD at virus power after the ECO, from sign-off run
   ``oldmeldrum_ack_eco`` (``make ir-map IR_RUN=...
   IR_IMAGES=doc/images/eco``).

.. figure:: ../doc/images/eco/ir_vss.png
   :width: 100%

   Static drop on VSS at virus power after the ECO, from the same run.

Release 1.0's maps, from its release run, stay in the virus IR report.
The whole hot-spot tables of both runs, with the before and after
comparison, are ``runs/ir_spots_release10.txt`` and ``runs/ir_spots_eco.txt``
(``make ir-spots``, the latter with ``SPOTS_BEFORE``).

Every one of the 40 cells of the diagnosis fell, by 1.1 to 2.4 mV. By region
(the worst drop, the 99.9th percentile and the median over the cells that
draw current, and the count over 4.6 mV):

=============== ==== ============= ============= ============= ==========
region          rail worst mV      99.9% mV      median mV     over aim
=============== ==== ============= ============= ============= ==========
\               \    before after  before after  before after  before after
spine           VDD  5.51   4.19   4.65   3.61   2.35   2.28   55     0
bank 1 column   VDD  4.56   4.59   3.82   3.82   2.52   2.51   0      0
bank 5 column   VDD  4.20   4.20   3.54   3.54   2.54   2.53   0      0
bank 2 column   VDD  3.94   3.94   3.80   3.80   2.40   2.40   0      0
bank 6 column   VDD  3.62   3.62   3.33   3.33   2.30   2.30   0      0
centre channel  VDD  3.58   3.58   3.58   3.58   2.14   2.15   0      0
bank 7 column   VDD  3.32   3.32   3.01   3.01   2.05   2.05   0      0
bank 4 column   VDD  2.99   2.98   2.77   2.76   1.96   1.96   0      0
bank 3 column   VDD  2.83   2.82   2.59   2.58   1.87   1.87   0      0
bank 0 column   VDD  2.82   2.81   2.62   2.61   1.83   1.82   0      0
west strip      VDD  2.72   1.23   2.69   1.23   1.50   0.71   0      0
east strip      VDD  1.96   1.96   1.94   1.94   1.17   1.17   0      0
bank 2 column   VSS  5.38   3.67   3.78   3.34   2.37   2.35   6      0
west strip      VSS  5.09   3.48   5.06   3.48   3.62   3.01   3      0
spine           VSS  5.06   4.19   3.99   3.65   2.41   2.27   4      0
centre channel  VSS  4.41   4.40   4.03   4.02   2.29   2.26   0      0
east strip      VSS  4.10   4.10   4.10   4.10   3.29   3.29   0      0
bank 7 column   VSS  3.62   3.61   3.37   3.37   2.16   2.15   0      0
bank 0 column   VSS  3.60   3.60   3.40   3.39   2.20   2.19   0      0
bank 3 column   VSS  3.60   3.59   3.37   3.36   2.37   2.37   0      0
bank 6 column   VSS  3.57   3.52   3.26   3.25   2.41   2.40   0      0
bank 4 column   VSS  3.38   3.38   3.03   3.03   2.06   2.06   0      0
bank 1 column   VSS  3.26   3.26   3.10   3.10   2.15   2.14   0      0
bank 5 column   VSS  3.25   3.23   3.10   3.10   2.24   2.23   0      0
other           VSS  2.77   2.67   2.77   2.66   2.37   2.37   0      0
=============== ==== ============= ============= ============= ==========

This table counts the cells that draw current (``make ir-spots``). The IR
map's region table, which the virus IR report gives, counts every terminal,
fill and tap cells too, and so reads higher in some regions: the centre
channel's VDD worst is 4.64 mV there in release 1.0, at a terminal
(171.8, 111.5 um) that draws none.

Timing, power and the other targets
-----------------------------------

The ECO's sign-off run ``oldmeldrum_ack_eco`` (``make signoff`` in the clean
checkout of ``4af798e``) and the own checks on its layout give:

=======================================  ==================  ==================  ==========
figure                                   release 1.0         ECO                 target
=======================================  ==================  ==================  ==========
setup slack, worst of modes and corners  +38.974 ps          +38.897 ps          >= +38.974
hold slack, worst of modes and corners   +10.150 ps          +9.992 ps           >= +10.15
virus power                              197.33 mW           197.40 mW           <= 199.30
idle / sustained, TT                     11.3%               11.3% (8.16 /       <= 11.3%
                                                             72.43 mW)
``core_clk`` skew, own check, SS / FF    21.4 / 21.0 ps      29.3 / 21.9 ps      <= 60 ps
``core_clk`` skew, sign-off              23.3 ps             32.8 ps             <= 60 ps
router violations                        0                   0                   0
global route overflow                    25                  19                  <= 21
frozen items                             \                   8 of 8              all
=======================================  ==================  ==================  ==========

The ECO misses both timing goals, by 0.08 ps of setup and 0.16 ps of hold,
and its sign-off ends in SIGNOFF FAIL: 28 checks passed, and the goals check failed on those two items (6 of 8 passed). The two items stand in
``signoff/pending``. Both losses come from the moved clock buffers, on
input paths whose launch is outside the block:

- Setup: ``ack_ready`` to ``u_arbiter.skid_data[38]`` at SS fell from
  +40.06 to +38.90 ps and became the worst path, below release 1.0's worst
  (``bank_gen[4].u_bank.c2_free[19]``, still +38.974 ps). The arbiter's
  tree buffers moved by up to 1.1 um, and the register's capture clock now
  arrives earlier.
- Hold: ``rx_data[83]`` to ``u_rx.skid_data[83]`` at FF fell from +12.71 to
  +9.99 ps, after the receive tree's root, second-level buffer and a leaf
  moved; its capture clock arrives later. The scan path of release 1.0's
  worst hold (``u_snoop.in_word[216]`` to ``in_word[115]``) moved from
  +10.150 to +10.127 ps with the rerouted nets.

``core_clk``'s latest register arrival rose by 11.9 ps at SS with the moves
(the clock latency table of the timing models rose up to 9 ps), which
accounts for the skew.

Trial T6: the straps alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

To tell the moves' share from the straps', trial T6 ran the same ECO with
no cell moved (the straps of the four windows and the VSS piece only; an
override of ``eco_moves``, not committed) and was judged with sign-off's
``--only slack,ir`` (own out folder ``t6``):

===========================================  ==============  ==============  ==============
figure                                       release 1.0     ECO             T6
===========================================  ==============  ==============  ==============
setup slack, worst                           +38.974 ps      +38.897 ps      +38.974 ps
hold slack, worst                            +10.150 ps      +9.992 ps       +8.997 ps
hold, ``rx_data[78]`` to ``u_rx.skid_data``  +11.03 ps       +10.05 ps       +9.00 ps
hold, ``rx_data[83]`` to ``u_rx.skid_data``  +12.71 ps       +9.99 ps        +11.28 ps
hold, ``u_snoop.in_word[115]`` scan input    +10.150 ps      +10.127 ps      +10.127 ps
worst drop VDD / VSS                         5.51 / 5.38 mV  4.59 / 4.40 mV  4.56 / 4.40 mV
===========================================  ==============  ==============  ==============

Without the moves, the straps alone meet the drop aim (4.56 mV on VDD, at
bank 1's tree root as in release 1.0, and 4.40 mV on VSS) and keep release
1.0's setup, but hold is worse: the nets that the straps reroute in the
receive strip's window change the receive input paths' hold by up to 2 ps
either way, and the VSS piece's reroute at bank 2's north edge takes
0.02 ps from the snoop scan path. Release 1.0 keeps only 10 to 13 ps of
hold on these paths at FF, and the frozen netlist allows no hold buffer, so
any rerouting there moves the worst hold.

So the moves are not needed for the aim, and the next attempt starts from
T6. It has these choices, none of them tried: keep the receive strip's new
straps off the tracks of the receive input nets (the ECO script adds M5 and
M6 in every window and has no switch for one layer), or narrow that window
to the rows of the receive tree; leave the bank 2 piece's crossing nets on
their release routes; or let the ECO repair hold with buffers, which needs
``netlist`` out of the frozen ``keep`` and which the ECO's frame does not
allow.
