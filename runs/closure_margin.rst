Closure with margin
===================

Sign-off run ``full5`` passed on the layout of ``664abf8``, but parts of
that pass rested on a kind SRAM model or on thin margins. This record
follows the changes made since, in the order in which each one moved the
baseline of the next: the frozen outline, SRAM timing from slow and fast
views, idle power, and the virus IR hot spots. The layout before is the
one of ``664abf8``, rebuilt from that commit for its flow figures (the flow
repeats exactly at eight threads, and the rebuild gave the same ECO slacks
of +26.3 ps setup and +5.6 ps hold). The layout after is that of
``15fc602``, whose design inputs are those of the release commit
``08562e1``.

Outline
-------

The outline is frozen with the RTL. The settings give the die as
332.316 x 222.48 um and the core four rows in from each edge, in place of
an outline computed from each netlist's area at 3:2 and 57%. The die area is
73,934 um2, within the 74,000 um2 of the locked limits, and the floorplan
check holds the floorplan and placed DEFs to it (a die grown by 10 um is
rejected). Later netlists land in it as they are:

=====================  ===========  ===========
figure                 664abf8      15fc602
=====================  ===========  ===========
cell area, floorplan   15,942 um2   15,765 um2
utilization, placed    56.9%        56.7%
utilization, routed    58.6%        58.4%
=====================  ===========  ===========

SRAM timing
-----------

The SRAMs are now timed at SS and FF from views scaled from the kit's
typical one (run record SRAM slow and fast views). At SS the clock to
``rd_out`` rises from 218 to 339.7 ps and the setup from 50 to 100.4 ps. The
10% derate on the SRAM cells and the 5% OCV stay, and no exception was
added. The worst read path and the worst path into an SRAM pin are given
with their lines in that record. Both stay positive at SS (+37.6 and
+69.6 ps) and hold into the SRAMs is +42.0 ps at SS and +15.6 ps at FF, so
no SRAM clock advance is built. The advance is no longer a requirement and
has left the pending list.

Idle power
----------

``make power-breakdown`` splits the standard-cell power of the idle and
sustained runs by unit and by clock network. On the layout of ``664abf8``
the banks took 5.9 of the 10.0 mW of idle power and the clock tree
buffers 3.7 mW, of which the eight tile trees were 2.6 mW. Each bank's
gate was open in 3 of every 16 idle cycles (18.75%), for its sweep visit.
The strips' gates were shut in idle. The distribution copies of
``now_tick``, ``mss`` and ``dack_timeout`` in the top were clocked every
cycle.

The fix is in the RTL (commit ``6b98d71``), with this power report as its
reason. Each bank's gate enable now comes from a flop on the root clock,
set a cycle ahead by the early dispatch, snoop and row strobe signals, the
sweep's next state and every queue and stage with work. The sweep reads its
row in the strobe's cycle, so a visit takes two edges. The distribution
copies load only when their source changes. The bench (with the new
``wake_on_sweep`` case), coverage and mutants pass, and sign-off's
equivalence runs on the new netlist.

==========================  ===============  ===============
figure (typical, mW)        664abf8          15fc602
==========================  ===============  ===============
idle, sequential            5.38             3.84
idle, combinational         0.30             0.53
idle, clock                 4.16             3.02
idle, standard cells        10.03            7.39
sustained, standard cells   68.48            68.47
idle against sustained      14.6%            10.8%
bank gate open in idle      18.75%           12.5%
``core_clk`` skew, SS / FF  41.8 / 21.4 ps   23.0 / 16.5 ps
mean insertion at SS        439 ps           442 ps
==========================  ===============  ===============

Idle is 10.8% of sustained, within the aim of 13% and the limit of 15%.
The skew stays within 60 ps. The tree was not shortened at its root: the
trunk from the south centre to the gates is most of the 442 ps, and a
trial with a smaller root buffer (below) gave no gain that would pay for
its risk.

Virus IR hot spots
------------------

Sign-off computes the static drop at the typical corner (0.70 V) from the
``+test=virus`` run, counted from 2,004 to 4,004 ns. Each 256x128 counts
6 mW and each 256x34 2 mW, as estimates, in place of the placeholder
view's internal power. The limit is 3% at 1.2 times virus power, which is
2.5% at virus power, since static drop scales with current. ``make ir-map``
draws each rail's drop from sign-off's own voltage files.

On ``full5`` the two worst spots were the east strip with the east end of
the spine (VDD 7.24 mV) and the east SRAM of bank 3 (VSS 7.51 mV). Both
were 57 to 64 um from the nearest bump of their rail, because the bump
array started 25 um from the south-west corner and left 57 um on the east
and 47 um on the north with no bump. The north end of bank 1's column (VDD
7.09 mV) lay in that north band as well.

The array is now centred on the die: 7 x 5 = 35 bumps from (16.16,
11.24) um, 18 VDD and 17 VSS, against 6 x 4 = 24 before. The integration
notes give the rule by which the chip places each instance on its own bump
grid with the rails kept.

=============================  ==========================  ==========================
figure                         before (``full5``,          after (``15fc602``,
                               664abf8)                    sign-off ``--only``)
=============================  ==========================  ==========================
worst drop, VDD                7.24 mV (1.03%)             5.18 mV (0.74%)
worst drop, VSS                7.51 mV (1.07%)             4.88 mV (0.70%)
at 1.2 times virus power       1.29%                       0.89%
virus power                    193.45 mW                   193.35 mW
bumps, VDD / VSS               12 / 12                     18 / 17
rail current                   276.4 mA                    276.2 mA
largest bump current           31.3 mA                     21.7 mA
setup slack, sign-off          +29.1 ps                    +40.4 ps
hold slack, sign-off           +7.0 ps                     +7.1 ps
global route overflow          21                          21
router violations              0                           0
=============================  ==========================  ==========================

The setup and hold figures are those of sign-off's ``slack`` check. The
``after`` IR and slack figures come from ``signoff run --only
slack,corners,power,ir`` on the layout of ``15fc602`` (folder ``check8``).
The rail currents are the sums of the grid currents out of each rail's
bump shapes in sign-off's current files.

The drop per region of the map, in mV, VDD / VSS:

==============  ===============  ===============
region          before           after
==============  ===============  ===============
bank 0 column   4.32 / 4.18      2.78 / 3.47
bank 1 column   7.09 / 4.55      4.96 / 3.18
bank 2 column   4.93 / 5.36      4.28 / 4.06
bank 3 column   4.93 / 7.28      3.04 / 3.78
bank 4 column   3.30 / 3.23      2.95 / 3.77
bank 5 column   4.30 / 3.70      5.17 / 3.52
bank 6 column   3.56 / 4.03      3.79 / 4.88
bank 7 column   5.59 / 5.06      3.01 / 3.67
spine           6.87 / 6.86      4.80 / 4.81
west strip      4.00 / 4.48      2.54 / 4.65
east strip      7.24 / 7.26      1.86 / 3.89
centre channel  5.18 / 5.75      4.52 / 4.87
==============  ===============  ===============

The after column is from the layout of ``50e5fb7`` (folder ``ir7``), whose
grid, placement and tree are those of ``15fc602``; only hold buffers
differ, and the worst figures agree to 0.01 mV.

After centring, the worst point of each rail is a single clock buffer: a
tile tree buffer at the spine end of bank 5's column for VDD
(``clkbuf_3_6__f__026093_``) and a leaf buffer in bank 6's column for VSS.
Bank 5 and bank 6 rose by about 0.9 mV for that reason, while every region
that was limited by its distance to a bump fell. The changes that the
requirements name for the remaining spots were tried, each on the same
netlist, and none was kept:

==========================  ================  ===========  ==========  ========
trial                       worst VDD / VSS   setup (ECO)  hold (ECO)  overflow
==========================  ================  ===========  ==========  ========
as built (``50e5fb7``)      5.17 / 4.88 mV    +35.1 ps     +7.9 ps     21
cluster diameter 20 um      5.02 / 4.71 mV    +16.5 ps     +7.9 ps     27
tree buffer padding         5.38 / 5.05 mV    +28.6 ps     +7.8 ps     18
BUFx12f tree roots          5.21 / 5.11 mV    +38.8 ps     +11.0 ps    20
==========================  ================  ===========  ==========  ========

The padding trial put two sites on each side of every tree buffer. The
BUFx12f trial ran on ``15fc602``, with the FF hold margin of 10 ps, and drew
198.2 mW at virus power against 193.35 mW.

- A cluster diameter of 20 um (from 30) spread the upper tree levels and
  lowered the worst drop by 0.15 mV, but gave back 18.6 ps of setup.
- Padding moved the worst point to the first buffer below a bank's gate,
  which the padding did not spread, and raised it.
- A smaller root buffer for every tree, the gates' trees included, needed
  more buffers and 4.9 mW more virus power.
- Extra M7 or M5 straps over the logic columns, tried on the placed design
  with the fast estimate, lowered the column drops by 0.1 to 0.6 mV at a
  cost of 10 to 23 points of the M7 tracks over each column, and raised
  the spine's drop as placement moved cells out of the strapped columns.
  Tripling the M5 straps over the columns, and with them the M2 to M5 via
  stacks, moved the column drops by about 0.1 mV, so the vias are not the
  limit.

The worst drop is 0.89% at 1.2 times virus power, against 3%. What remains
peaks at single clock buffers, on the M1 and M2 rails under them.

Release layout
--------------

The clean-checkout sign-off found that setup repair had removed the port
buffer of ``ack_ready`` (``electrical``), so the port buffers are now kept
from design repair on (``a36833b``). The layout of the release run, on
``b743c9e``, is therefore not byte for byte the one measured above. The
synthesis inputs did not change, and synthesis counts 92,607 cells as
before. Sign-off's ``size`` figure is 92,583 because it leaves out the 24
SRAM macros, just as an earlier netlist gave 95,666 against 95,642. Its
figures, from the release run and the own checks that ``make signoff`` runs
after it:

===============================  ===============  ===============
figure                           664abf8          release run
===============================  ===============  ===============
setup slack, sign-off            +29.1 ps         +39.0 ps
hold slack, sign-off             +7.0 ps          +10.1 ps
worst drop at virus power        1.07%            0.79%
worst drop at 1.2 times          1.29%            0.95%
virus power                      193.45 mW        197.33 mW
largest bump current             31.3 mA          22.2 mA
idle against sustained           14.6%            11.3%
idle, standard cells             10.03 mW         8.16 mW
sustained, standard cells        68.48 mW         72.36 mW
``core_clk`` skew, own SS / FF   41.8 / 21.4 ps   21.4 / 21.0 ps
``core_clk`` skew, sign-off      36.5 ps          23.3 ps
router violations                0                0
===============================  ===============  ===============

The release layout's worst drop sits on a leaf clock buffer in the spine
(VDD 5.51 mV) and one at the north end of bank 2's column (VSS 5.38 mV),
the same kind of spot as above. The virus IR report gives its map, the
drop per region before and after, and the current of every bump.

Not checked
-----------

- Dynamic drop, current density and electromigration were not analysed.
- Power and IR rest on the stated SRAM figures and zero-delay activity, and
  the SRAM timing on the scaled views. All are estimates.
- The hot-spot trials were judged on one netlist each, and the strap trials
  on the fast estimate and not on sign-off's analysis.
