SRAM slow and fast views
========================

The two SRAMs (``fakeram_256x128`` and ``fakeram7_256x34``) come with a
typical Liberty view only, and the block is timed at SS and FF. A slow and
a fast view of each are built by scaling the typical tables with ratios
measured on the kit's own cells between its SS, TT and FF libraries.
``make sram-corner-views`` writes them into ``build/views`` with
``scripts/sram_corner_view.py``, and ``make sram-corner-views-fault`` shows
the script refusing a view that it wrote and corner libraries given the wrong
way round.

Every figure that rests on these views is an estimate. The 10% derate that
the constraints put on the SRAM cells stays, and its ``*/`` library pattern
still matches the views, whose libraries are named ``<macro>_ss`` and
``<macro>_ff``.

Measurement
-----------

The comparison takes two RVT cells, each from the only release of its group in the
kit at all three corners (``INVBUF`` 220122 and ``SEQ`` 220123):

- ``BUFx4_ASAP7_75t_R``, arc A to Y: ``cell_rise``, ``cell_fall``,
  ``rise_transition`` and ``fall_transition``.
- ``DFFHQNx1_ASAP7_75t_R``, arc CLK to QN: the same four tables, and the
  ``setup_rising`` and ``hold_rising`` constraints of D (``rise_constraint``
  and ``fall_constraint``).

Each table is read at three points of the index ranges common to the three
corners: both indexes at the low end, at the geometric centre, and at the
high end. The kit's indexes double at each step, so the centre falls on a
table entry (input slew 40 ps, and 23.04 fF for the buffer or 5.76 fF for the
flop). Points are given as (index_1, index_2) in ps for slews and fF for loads.

A constraint entry is a difference of two internal delays, and near zero its
ratio means nothing. A constraint point is therefore used only where it is at
least 5 ps at all three corners. That leaves out the whole hold
``rise_constraint`` (negative at every point) and the setup
``fall_constraint``. At its low point the latter is 3.35 ps at TT and 4.49 ps
at FF, which would have been a ratio of 1.34 on the wrong side of 1. The
script refuses any used ratio that is not above 1 at SS or not below 1 at FF.

========  =======  ===============  ==================  =======  ========  ========
cell      arc      table            point               TT (ps)  SS/TT     FF/TT
========  =======  ===============  ==================  =======  ========  ========
BUFx4     A->Y     cell_rise        low (5, 2.88)       23.76    1.411     0.755
BUFx4     A->Y     cell_rise        centre (40, 23.04)  57.84    1.417     0.745
BUFx4     A->Y     cell_rise        high (320, 184.32)  262.29   1.529     0.684
BUFx4     A->Y     cell_fall        low (5, 2.88)       26.23    1.515     0.722
BUFx4     A->Y     cell_fall        centre (40, 23.04)  58.69    1.402     0.757
BUFx4     A->Y     cell_fall        high (320, 184.32)  245.97   1.396     0.735
BUFx4     A->Y     rise_transition  low (5, 2.88)       13.73    1.538     0.718
BUFx4     A->Y     rise_transition  centre (40, 23.04)  57.03    1.589     0.700
BUFx4     A->Y     rise_transition  high (320, 184.32)  416.81   1.603     0.691
BUFx4     A->Y     fall_transition  low (5, 2.88)       13.17    1.571     0.712
BUFx4     A->Y     fall_transition  centre (40, 23.04)  46.23    1.494     0.740
BUFx4     A->Y     fall_transition  high (320, 184.32)  320.31   1.468     0.742
DFFHQNx1  CLK->QN  cell_rise        low (5, 0.72)       46.89    1.469     0.720
DFFHQNx1  CLK->QN  cell_rise        centre (40, 5.76)   83.40    1.468     0.713
DFFHQNx1  CLK->QN  cell_rise        high (320, 46.08)   274.38   1.558     0.673
DFFHQNx1  CLK->QN  cell_fall        low (5, 0.72)       45.40    1.519     0.710
DFFHQNx1  CLK->QN  cell_fall        centre (40, 5.76)   82.01    1.483     0.714
DFFHQNx1  CLK->QN  cell_fall        high (320, 46.08)   247.91   1.486     0.703
DFFHQNx1  CLK->QN  rise_transition  low (5, 0.72)       17.90    1.567     0.704
DFFHQNx1  CLK->QN  rise_transition  centre (40, 5.76)   60.77    1.599     0.691
DFFHQNx1  CLK->QN  rise_transition  high (320, 46.08)   404.34   1.624     0.679
DFFHQNx1  CLK->QN  fall_transition  low (5, 0.72)       18.75    1.632     0.687
DFFHQNx1  CLK->QN  fall_transition  centre (40, 5.76)   53.16    1.537     0.720
DFFHQNx1  CLK->QN  fall_transition  high (320, 46.08)   313.70   1.483     0.736
DFFHQNx1  D setup  rise_constraint  low (5, 5)          10.24    2.008     0.999
DFFHQNx1  D setup  rise_constraint  centre (40, 40)     10.86    1.572     0.615
DFFHQNx1  D setup  rise_constraint  high (320, 320)     9.64     1.932     0.815
DFFHQNx1  D setup  fall_constraint  low (5, 5)          3.35     not used  not used
DFFHQNx1  D setup  fall_constraint  centre (40, 40)     0.00     not used  not used
DFFHQNx1  D setup  fall_constraint  high (320, 320)     -11.00   not used  not used
DFFHQNx1  D hold   rise_constraint  low (5, 5)          -2.10    not used  not used
DFFHQNx1  D hold   rise_constraint  centre (40, 40)     -3.98    not used  not used
DFFHQNx1  D hold   rise_constraint  high (320, 320)     -2.33    not used  not used
DFFHQNx1  D hold   fall_constraint  low (5, 5)          11.08    1.497     0.901
DFFHQNx1  D hold   fall_constraint  centre (40, 40)     15.62    1.420     0.807
DFFHQNx1  D hold   fall_constraint  high (320, 320)     36.77    1.752     0.659
========  =======  ===============  ==================  =======  ========  ========

Factors
-------

At SS every check takes the largest measured SS/TT ratio. At FF delay and
transition take the smallest FF/TT ratio, and setup and hold stay at the
typical values, since no constraint may fall below the typical view. The
clock's ``min_period`` follows the delay factor at SS and stays typical at
FF. Rounding to 0.1 ps goes towards the pessimistic side.

==========  ======  ======
check       SS      FF
==========  ======  ======
delay       1.5579  0.6732
transition  1.6324  0.6794
setup       2.0078  1.0000
hold        1.7517  1.0000
==========  ======  ======

The SS setup factor comes from the flop's setup of about 10 ps, which doubles
at its low point. Applied to the SRAM it gives 100.4 ps where the delay ratio
alone would give about 78 ps.

Figures
-------

The two macros have the same tables, so their figures are equal. They were read
in the router's timer beside the kit's cell libraries of the same corner,
with a clock slew of 20 ps and about 5 fF on ``rd_out[0]``, without derates.

=======  ========================  ===========  ===========  ==========  ===============
view     ``clk`` to ``rd_out``     output slew  setup (ps)   hold (ps)   ``min_period``
         (ps)                      (ps)                                  (ps)
=======  ========================  ===========  ===========  ==========  ===============
TT       218.0                     9.0          50.0         50.0        157.0
SS       339.7                     14.7         100.4        87.6        244.6
FF       146.7                     6.1          50.0         50.0        157.0
=======  ========================  ===========  ===========  ==========  ===============

With the 10% late derate the SS read arc is 373.7 ps.

Checks
------

- The timer read each view with its corner's cell libraries, with no
  warning beyond the one that no LEF was read, and ``report_lib_cell``, ``report_dcalc`` and ``report_checks``
  gave the figures above. A truncated view stopped it with a syntax error.
- The sign-off macro check, on the routed layout with the new views as
  ``slow`` and ``fast`` and the power views as ``typical``, passed 11 of 11
  items (``liberty/fakeram_256x128: 0 differences from the LEF``, and the
  same for ``fakeram7_256x34``).
- The script refused its own SS view, the power view (no internal power), a
  view with a table removed, a view with an unknown group, a view with a
  negative constraint entry, swapped SS and FF libraries and libraries
  without the flop.

The flow reads the views at SS and FF in every stage, synthesis reads the SS
views, and the sign-off configuration names them as the SRAMs' ``slow`` and
``fast`` Liberty.

Paths before and after
----------------------

The SRAM paths were timed on the routed layout of ``664abf8`` with its SPEF
at SS and FF, first with the typical view at every corner (as that layout
was built and signed off) and then with the scaled views, and the same on the
layout of ``50e5fb7``, which was synthesized, placed, routed and repaired with
the scaled views. The derates are those of the functional constraints. Slacks
are in ps.

==============================  ==============  ===============  ==============
path                            664abf8,        664abf8,         50e5fb7,
                                typical view    scaled views     scaled views
==============================  ==============  ===============  ==============
setup into an SRAM pin, SS      +84.4           +75.9            +69.6
setup from an SRAM output, SS   +51.1           +37.0            +37.6
hold into an SRAM pin, SS       +72.7           +45.8            +42.0
hold into an SRAM pin, FF       +13.6           +15.3            +15.6
==============================  ==============  ===============  ==============

The worst read path before, at SS with the typical view::

   415.4 ^ bank_gen[6].u_bank.g_deadline[0].u_sram.u_macro/clk (fakeram7_256x34)
   655.2 v bank_gen[6].u_bank.g_deadline[0].u_sram.u_macro/rd_out[22] (fakeram7_256x34)
  1099.3 ^ bank_gen[6].u_bank.u_sweep.second_valid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
  -28.5 library setup time, 51.1 slack (MET)

and after, with the SS view (clock to output 373.7 ps with the derate)::

   460.4   clock network delay (propagated)
   834.1 v bank_gen[6].u_bank.g_deadline[0].u_sram.u_macro/rd_out[7] (fakeram7_256x34)
  1137.2 ^ bank_gen[6].u_bank.wake$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  -37.1 library setup time, 37.6 slack (MET)

The worst path into an SRAM pin before::

  1044.0 v bank_gen[1].u_bank.g_deadline[0].u_sram.u_macro/addr_in[6] (fakeram7_256x34)
  1178.4 ^ bank_gen[1].u_bank.g_deadline[0].u_sram.u_macro/clk (fakeram7_256x34)
  -50.0 library setup time, 84.4 slack (MET)

and after, against the SS view's setup of 100.4 ps::

  1044.9 ^ bank_gen[2].u_bank.g_deadline[0].u_sram.u_macro/addr_in[4] (fakeram7_256x34)
  1214.8 ^ bank_gen[2].u_bank.g_deadline[0].u_sram.u_macro/clk (fakeram7_256x34)
  -100.4 library setup time, 69.6 slack (MET)

Both read and write paths keep margin at SS, and only the deadline SRAMs'
sweep and wake paths come within 50 ps, so no SRAM clock advance is built.
Every figure here rests on the scaled views and is an estimate.
