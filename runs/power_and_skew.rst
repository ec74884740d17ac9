Power, clock skew and utilization of the first layout
======================================================

This record measures the targets that sign-off does not judge on the first
full layout: idle against sustained standard-cell power, ``core_clk`` skew with the
SRAM clock advance beside it, and utilization. Every figure comes from the
database of that layout (``build/pnr/final.odb``, ``final.v`` and the SPEF of
its final stage, from the synthesized netlist of commit ``ef1a71f``), with the
bench of commit ``6ec0794``. The layout itself is described in the record
"First full layout".

Power
-----

Activity comes from gate-level simulation of the final netlist, not from the
RTL. The simulator runs the bench's ``+test=idle`` and ``+test=sustained`` on
``final.v`` with the kit's cell models at zero delay and seed 1. Each run goes
through once, must end in ``BENCH PASS`` and gives its window. It then runs
again with the simulator's own activity output started at the window's start,
and is stopped at the window's end. No file is written by the bench.

The simulator records activity by net. OpenROAD's ``read_saif`` matches pins
only, so ``scripts/pin_activity.py`` gives each net's activity to every cell
pin on it. All 456,606 pins were annotated and none was left to a default.
Power is then taken at the typical corner (the kit's TT Liberty) with the
functional constraints and the SPEF of the final stage. ASAP7 has one set of
extraction rules, so that SPEF holds at TT as well. Standard-cell power is
the sum of the sequential, combinational and clock groups. The SRAMs are left
out.

=========  ====================  ==========  =============  =====  ==============
run        window (ns)           sequential  combinational  clock  standard cells
=========  ====================  ==========  =============  =====  ==============
idle       378.4 to 4,538.4      5.38        0.30           4.16   9.84
sustained  4,352.8 to 12,352.8   34.95       16.37          17.24  68.55
=========  ====================  ==========  =============  =====  ==============

Powers are in mW. The last lines of ``make power-report``::

   workload    sequential  combinational    clock    cells   macros  (mW)
   idle              5.38           0.30     4.16     9.84    18.24
   sustained        34.95          16.37    17.24    68.55    84.29
   PASS: idle standard-cell power is 14.4% of sustained, limit 15%

Idle power is 14.4% of sustained, within the 15% limit by 0.6 points. About
0.4 mW more idle power in the cells would cross it, so every later layout
needs this run again. In the idle window the bank trees still run for the
sweep reads, and the clock group alone is 42% of the idle figure.

The sustained run prints its rates but not its window. The window taken is the
one in which the bench's own ``count_window`` is high (10,000 cycles). A scoped
activity run over exactly 4,352.8 to 12,352.8 ns shows that signal high for
all 8,000,000 ps of it, with one transition at the end. The figures above
were made with ``POWER_WINDOW_sustained="4352.8 12352.8"`` on the make line.
Without it ``make power-report`` stops with ``prints no FIGURE
sustained_start_ns``, and it will read the figures once the bench prints
them as it does for the idle and virus runs.

SRAM power view
---------------

``make sram-power-views`` writes copies of the kit's two SRAM Liberty files
to ``build/views/`` with their six ``internal_power`` groups removed. Pins,
timing arcs and the leakage (128.9 uW) are unchanged, and the generator
stops if any of them differs. The sign-off configuration names these views
for the typical corner only, so the stated SRAM figures of 6 and 2 mW are the
whole dynamic power of each macro there. Sign-off's macro check passed with
them (11 of 11 items), and its power check on the ``+test=virus`` run read
them at TT::

   PASS  power        4 of 4 items passed, 622 s
   figures: power_mw=193.1

Its macro power was 115.9 mW, which is the stated 112 mW (16 x 6 + 8 x 2)
plus 3.1 mW of leakage and the switching of the macro pins. Counted with the
kit's own internal power as well, the plan estimated 207 mW. The standard
cells drew 77.2 mW in the virus window, above the 68.6 mW of the sustained
run, as they should. IR drop was not run on this power.

Clock skew and SRAM advance
---------------------------

``flow/skew_report.tcl`` reads the routed database and SPEF in one session
per corner, takes off the OCV derates and reads the latest clock arrival at
each of the 21,287 register clock pins of ``core_clk``. Clock gates and SRAMs
are left out of the skew. The SRAM advance is the mean register arrival less
the arrival at each SRAM clock pin.

======  ============  ========  ===============  ====================
corner  mean latency  skew      early to late    SRAM advance
======  ============  ========  ===============  ====================
SS      439.2 ps      31.0 ps   53.3 ps          -6.0 to 10.6 ps
FF      243.2 ps      19.6 ps   29.8 ps          -4.5 to 8.2 ps
======  ============  ========  ===============  ====================

Skew is within the 60 ps limit at both corners. Early and late arrivals differ
even without derates, because the Liberty gives each pin's capacitance as a
range, and the spread of the earliest early against the latest late arrival is
given for comparison.

The SRAM clock pins get the clock at about the register mean, not 30 ps ahead
of it as the plan sets at FF. The tree builder treats them as ordinary sinks,
so the fix of finding 9 of the design review is not in the layout yet. Hold
into the SRAMs at FF then depends on the data paths alone, and the first
layout read +1.2 ps of hold at FF.

Utilization
-----------

``scripts/utilization.py`` counts cells (taps, fill and decap aside) and
macros over the core, which is the bounding box of the rows.

=========  ================  =========  ========  =========  ============
DEF        core              cells      taps      macros     utilization
=========  ================  =========  ========  =========  ============
floorplan  329.29 x 219.51   15,728     399       25,472     57.0%
final      329.29 x 219.51   16,885     399       25,472     58.6%
=========  ================  =========  ========  =========  ============

Areas are in um². With taps the figures are 57.6% and 59.2%.

Checks and what was not checked
-------------------------------

Each script was seen to fail on a bad input: the power check on a pair of
figures with idle at 25% of sustained, the skew check on a report with 75 ps
at SS, the view generator on a view that has no internal power left, and the
utilization script without the SRAM LEFs. The power flow also failed as
described above when the sustained window was missing. The skew measurement
stopped on a copy of the database with one SRAM clock pin cut::

   MISS: 24 SRAMs, 23 of them with a core_clk arrival

- Glitch power is not counted, because the simulation has no delays.
- Activity comes from one seed. Registers that the idle window never writes
  stay unknown from the start and count as static.
- The SPEF is the flow's extraction, not sign-off's.
- At FF the flow's library list read two versions of the RVT SIMPLE
  library, and delays came from the later one (``250407``). From commit
  ``16432b8`` the flow reads only the kit's own release, as sign-off does.
- Macro power in the table is the kit's Liberty, read by the flow's library
  list, and is not judged here.

Layout of commit 664abf8
------------------------

The same scripts ran on the layout of commit ``664abf8`` (RTL of
``c6101a7``, where ``OPEN`` is checked against the stored pointer), with the
bench of that commit. The idle and sustained windows start later because the
bench now opens connections through the host procedure.

====================================  ==============  ========================
figure                                first layout    layout of ``664abf8``
====================================  ==============  ========================
idle standard-cell power (mW)         9.84            10.03
sustained standard-cell power (mW)    68.55           68.48
idle over sustained                   14.4%           14.6%
core_clk skew at SS / FF (ps)         23.7 / 17.7     41.8 / 21.4
SRAM advance at FF (ps)               -6.2 to 8.5     -5.3 to 9.2
utilization, floorplan / final        57.0 / 58.6     56.9 / 58.6
SLVT share of cells                   9.9%            7.5%
====================================  ==============  ========================

The last lines of ``make power-report`` and ``make skew-report``::

   idle              5.69           0.53     3.81    10.03    18.24
   sustained        34.90          16.98    16.60    68.48    84.29
   PASS: idle standard-cell power is 14.6% of sustained, limit 15%
   SS          21343    397.9     41.8           57.5     24    -6.6 to  13.2
   FF          21343    220.7     21.4           29.2     24    -5.3 to   9.2

The idle figure is 0.4 points under its limit, so a change that adds
ungated registers or clock buffers in the always-on logic can break it.
The skew at SS grew with the new tree, whose builder reported 30.4 ps
against 19.1 ps before. It stays inside the 60 ps limit.
