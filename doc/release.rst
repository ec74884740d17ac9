Releases
========

Release 2.1
-----------

Release 2.1 of ``oldmeldrum_ack`` is the layout of commit ``c22b822``,
built from the source by the normal flow (``make final``). It is the
current release and it is signed off. ``make signoff`` ran once in a clean
checkout of ``c22b822`` with an empty ``build/`` and the locked limits
compared. Sign-off gave SIGNOFF PASS with 28 checks and its goals 10 of 10,
the own checks passed 15 of 15, and the rebuild of releases 1.0, 1.1 and 1.2
from ``9135147`` matched all six checksums of this note (run record Sign-off
runs, section Release 2.1 run).

It holds release 2.0's design and these changes:

- After a core reset an ``OPEN`` is refused until a line that carries its
  slot has been applied. The init pass writes ``dack`` code 11, which no
  ``OPEN`` matches (Interface specification, sections Connection context,
  Opening a connection and Resets).
- A segment sees one ``MSS`` in its ACK choice and its threshold when a
  ``REG_WRITE`` of ``MSS`` meets it (Specification, section Slot schedule).
- The functional constraints always hold ``scan_en`` and ``test_mode`` at 0.
- The repair on extracted wires reads the constraints on extracted wires,
  may size the port buffers, and aims at 37 ps of setup (run record Timing
  closure of release 2.1).
- 200 groups of spare cells, 2,208 cells, listed in ``doc/spare_groups.txt``.

===========================  ====================================================================
view                         SHA-256
===========================  ====================================================================
``oldmeldrum_ack.gds``       8f0b02ce587fd4d3350850625360f3a74c66255206f22d3444306554f77983c5
``oldmeldrum_ack.v``         f38a0835d18c4895afaf04d68730d78fad3554150df359cca744fbd1d1df3a99
===========================  ====================================================================

``make views`` builds these and the other hand-off views into
``build/handoff/``, with every checksum in ``SHA256SUMS``. The three
reports are those of the release run: the virus IR map and report with its
power assumptions (``doc/virus_ir.rst``), idle and full-load power
(``doc/power.rst``) and the SLVT share (``doc/slvt_share.rst``).

Figures of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

From the run on ``c22b822``. SRAM timing and power, and with them the IR
drops and virus power, are estimates.

=============================================  ======================  ====================
target                                         limit or goal           release 2.1
=============================================  ======================  ====================
setup slack, SS to FF, both modes              >= +38.974 ps           +41.36 ps
hold slack, SS to FF, both modes               >= +10.128 ps           +10.78 ps
worst static drop at virus power, VDD / VSS    <= 4.6 mV               4.13 / 3.48 mV
static IR drop at 1.2 times virus power        <= 3%                   0.71%
virus power                                    <= 199.30 mW            196.61 mW
idle against sustained standard-cell power     <= 15%                  10.8%
SLVT share of cells                            <= 28%                  7.47%
``core_clk`` skew over register clock pins     <= 60 ps                20.2 ps SS, 14.9 FF
``core_clk`` port skew                         <= 40 ps                10.0 ps
router violations / overflow, first route      0 / <= 25               0 / 11
die area                                       <= 74,000 um2           73,934 um2
cells, synthesized (size bar 120,000)          planned 80,000          91,662
latency, interval, ``QUICKACK`` clear and set  <= 12 and 2 cycles      11 and 2, both
sustained load, ``QUICKACK`` clear             >= 0.99 and 0.2475      1.00 and 0.25
spare groups, cells, reach to a full group     <= 20 um                200, 2,208, 18.31 um
=============================================  ======================  ====================

Open items
~~~~~~~~~~

The README's Status section lists what stays open, among it the four-bank
rates, the surviving mutants, the limits of the two new bench cases and of
the reference model around an ``MSS`` write, and the estimated SRAM figures.

Release 2.0
-----------

Release 2.0 of ``oldmeldrum_ack`` is the first layout since release 1.0
that the source builds by the normal flow (``make final``). It holds both
earlier changes and spare cells:

- release 1.2's ``ACK_CTRL`` register and ``QUICKACK`` mode, now in ``rtl/``
  (Interface specification, section Registers)
- release 1.1's IR fix, designed into the grid (Specification, section Power
  grid)
- 205 groups of spare cells for metal-only fixes, 2,263 cells, listed in
  ``doc/spare_groups.txt`` (Specification, section Spare cells)

Release 2.0 was never signed off and is superseded by release 2.1.
``make signoff`` ran once in a clean checkout of ``9630b67`` with an empty
``build/`` and the locked limits compared. Sign-off passed 27 of 28 checks and its goals 10 of 10, and failed
``equiv``, which left 13 spare flops' next states undecided. The own checks
passed 15 of 15, and the rebuild of releases 1.0, 1.1 and 1.2 from
``9135147`` matched all six checksums of this note (run record Sign-off runs,
section Release 2.0 run). Commit ``12bf29a`` moves the spare flops off the
small inferred clock gates, and a partial run on its layout passed ``equiv``
and ``slack``. The views below are those of ``9630b67``'s run.

===========================  ====================================================================
view                         SHA-256
===========================  ====================================================================
``oldmeldrum_ack.gds``       d8f1b9ab015a7ac65ed283f75fe1d7b4a2ce464cc826ef74bea4f307ba737c30
``oldmeldrum_ack.v``         f582cae0223f604f593312e6239e1b42aa4c1c4c69b1e814412bd22e24eab1c6
===========================  ====================================================================

Figures of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

From the run on ``9630b67``. SRAM timing and power, and with them the IR
drops and virus power, are estimates.

=============================================  ======================  ====================
target                                         limit or goal           release 2.0
=============================================  ======================  ====================
setup slack, SS to FF, both modes              >= +38.974 ps           +41.686 ps
hold slack, SS to FF, both modes               >= +10.128 ps           +10.904 ps
worst static drop at virus power, VDD / VSS    <= 4.6 mV               3.73 / 3.44 mV
static IR drop at 1.2 times virus power        <= 3%                   0.64%
virus power                                    <= 199.30 mW            195.88 mW
idle against sustained standard-cell power     <= 15%                  10.9%
SLVT share of cells                            <= 28%                  8.96%
``core_clk`` skew over register clock pins     <= 60 ps                23.2 ps SS, 17.2 FF
router violations / overflow, first route      0 / <= 25               0 / 4
die area                                       <= 74,000 um2           73,934 um2
latency, interval, ``QUICKACK`` clear and set  <= 12 and 2 cycles      11 and 2, both
sustained load, ``QUICKACK`` clear             >= 0.99 and 0.2475      1.00 and 0.25
spare groups, cells, reach to a full group     <= 20 um                205, 2,263, 18.85 um
=============================================  ======================  ====================

Idle fell from release 1.2's 11.3% of sustained to 10.9% (7.78 against
71.03 mW). The rebuilt clock tree draws 3.18 mW at idle against 3.67 mW in
release 1.1's report, most of the difference in the ``coh_clk`` trunk; the
spare flops add about 0.04 mW at idle.

Releases 1.0, 1.1 and 1.2 are rebuilt at their commit
------------------------------------------------------

The sections below describe the earlier releases as they were delivered. The
make targets that they name (``make qa-views``, ``make eco-views`` and the
rest) stand in their commits, not in this tree. ``make
old-releases`` extracts ``9135147`` and runs them there.

Release 1.2
-----------

Release 1.2 of ``oldmeldrum_ack`` is commit ``9135147``: release 1.1's
routed layout with a functional ECO that adds the register ``ACK_CTRL`` and
its quick-ACK mode (Interface specification, sections Registers and Data
segments). The RTL and bench change stands as patches in ``eco/quickack``,
applied by ``make qa-src`` to copies, and the netlist edit is the script
``eco/quickack_eco.tcl`` on release 1.1's database (level
``oldmeldrum_ack_quickack``, configuration
``signoff/oldmeldrum_ack_quickack.toml``). ``make signoff
SIGNOFF_LEVELS=quickack`` ran once in a clean checkout of that commit with
an empty ``build/``. It rebuilt the layouts and views of releases 1.0 and
1.1 with their checksums and signed off release 1.2's layout, the locked
limits compared: SIGNOFF PASS, 29 checks, its ``frozen`` table 8 of 8 and
its goals 10 of 10, and the own checks 13 of 13 (run record Sign-off runs,
section Release 1.2 run). Releases 1.0 and 1.1 were not signed off again in
that run; their sign-off stands from the release 1.1 run.

The ECO adds 82 cells: the register and its read-back in the receive
ingress, the banks' copy in the clock-gated group of ``bank_mss``, five
spine buffers, and eight cells in each bank. It takes out 118 fill and decap
cells under them, fills the gaps beside them again, and reroutes the nets
whose pins changed. One existing gate, the last of release 1.1's worst setup
path, took its SLVT flavour in place to keep that path's slack. No other
cell moved or changed, which the ``frozen`` check shows. The equivalence
checker proves the ECO's netlist against the patched RTL's own synthesis
register by register, and that synthesis against the patched RTL, both with
scan held off. The run record Quick-ACK ECO on the release 1.1 layout gives
the trials and the cells by kind and unit.

``make qa-views`` builds the hand-off views into
``build/quickack/handoff/``:

===========================  ====================================================================
view                         SHA-256
===========================  ====================================================================
``oldmeldrum_ack.gds``       60eee57a8787ce83f5b34fded9da53c64e2ec0ff7af1db925997c643d0eac507
``oldmeldrum_ack.v``         e73d5170c436e43f826d188050de776dd1f1febea243f00f4c1ec58a6a650e89
===========================  ====================================================================

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

From the release 1.2 run; SRAM timing and power, and with them the IR drops
and virus power, are estimates.

=============================================  ===================  ====================
target                                         limit                release 1.2
=============================================  ===================  ====================
setup slack, SS to FF, both modes              >= +38.974 ps        +39.002 ps
hold slack, SS to FF, both modes               >= +10.128 ps        +10.179 ps
worst static drop at virus power, VDD / VSS    <= 4.6 mV            4.59 / 4.56 mV
virus power                                    <= 199.30 mW         197.4 mW
idle against sustained standard-cell power     <= 11.3%             11.3%
``core_clk`` skew over register clock pins     <= 60 ps             19.8 ps SS, 20.8 FF
router violations / global route overflow      0 / <= 21            0 / 19
event to ACK, ``QUICKACK`` set and clear       <= 12 cycles         11, 11
same-connection interval, set and clear        <= 2 cycles          2, 2
sustained load, ``QUICKACK`` clear             >= 0.99, 0.2475      1.00, 0.25
sustained load, ``QUICKACK`` set               recorded             0.906, 0.130
SLVT share of cells                            <= 28%               8.03%
cells added                                    recorded             82
=============================================  ===================  ====================

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- The layout has no spare cells, so a later metal-only change is not
  possible; release 1.2 is an all-layer ECO.
- The incremental global route stored no congestion markers of its own,
  and the overflow of 19 is release 1.1's report.
- The bench's four-bank build misses the eight-bank targets in the
  existing runs ``sustained`` and ``virus``; the quick-ACK tests pass at
  that size. One run of ``sustained`` (``make bench BANKS=4``, the bench's
  uniform load at seed 1) gave 0.886 events and 0.126 lines a cycle, and
  the figure moves with the mix and the seed.
- The valid-bit clear of write-back shows at the ports only in cycle
  timing, and one directed case catches its removal.
- The open items of release 1.1 below hold for release 1.2 too, the hold
  path on the snoop's scan shift among them (+10.179 ps).

Release 1.1
-----------

Release 1.1 of ``oldmeldrum_ack`` is commit ``c96f8dd``: release 1.0's
routed layout with an IR ECO on it (``eco/``, level ``oldmeldrum_ack_eco``,
configuration ``signoff/oldmeldrum_ack_eco.toml``). ``make signoff`` ran
once in a clean checkout of that commit with an empty ``build/``. It rebuilt
release 1.0's layout with release 1.0's checksums, ran the ECO on it, and
signed off both layouts, the locked limits compared: SIGNOFF PASS for
level ``oldmeldrum_ack`` (28 checks) and for level ``oldmeldrum_ack_eco``
(29 checks, its ``frozen`` table 9 of 9 and its goals 8 of 8). The
project's own checks that the target runs after each passed 10 of 10 and
11 of 11. The run is recorded in the run record Sign-off runs (section
Release 1.1 run) and its figures in ``runs/signoff.csv``. After
``c96f8dd`` only documents, run records, the reports generated from the
run, and the report scripts with their make targets and a fault case
changed; no input of either layout did.

The ECO adds supply metal only: M5 and M6 straps with their via stacks in
four spine windows, and two M5 strap pieces, one on VSS at bank 2's north
edge and one on VDD over the arbiter tree's second-level buffer. The new
metal keeps clear of the clock and scan data routes, the router moved the
other signal nets that it crosses, and no cell was moved, added or
removed. The netlist, ports, pins, outline and placement are release
1.0's, which the ECO's ``frozen`` check shows. The run record IR ECO on the
release 1.0 layout gives the diagnosis, the trials and the result.

Delivered
~~~~~~~~~

``make eco-views`` builds these into ``build/eco_handoff/`` from the ECO's
layout. The integration notes say what each is for.

===========================  ====================================================================
view                         SHA-256
===========================  ====================================================================
``oldmeldrum_ack.gds``       5df9a4258d5243bfb114dea89c99f3c150e8fb5be70b6aaa3537f0acd951dbe5
``oldmeldrum_ack.v``         9769c269a3ef8f2035ee4b39b376e70c2678efd402d10ddfb9029a1c706b4474
===========================  ====================================================================

The folder also holds the LEF abstract, the SDC of the ``func`` and
``shift`` modes, a SPEF and a Liberty timing model at SS, TT and FF, and
``SHA256SUMS`` over all of them. A rebuild at the pinned thread count can be
compared with the two lines above (``make eco-view-checksums``). The
netlist is release 1.0's byte for byte, since the ECO changed no cell or
connection.

The reports of this release are the virus IR report, the power report and
the SLVT share report, each generated from the ECO's sign-off run of the
release run (``make eco-reports``).

Figures
~~~~~~~

Release 1.1's figures come from the ECO's sign-off and own checks in the
release run; release 1.0's from the release layout's sign-off and own
checks in the same run, which equal those of the release 1.0 run. SRAM
timing and power, and with them the IR drops and virus power, are
estimates.

=============================================  ==============  ====================  ====================
target                                         limit           release 1.0           release 1.1
=============================================  ==============  ====================  ====================
setup slack, SS to FF, both modes              >= 0            +38.974 ps            +38.974 ps
hold slack, SS to FF, both modes               >= 0            +10.150 ps            +10.128 ps
worst static drop at virus power, VDD / VSS    ECO aim 4.6 mV  5.51 / 5.38 mV        4.59 / 4.56 mV
static IR drop at 1.2 times virus power        <= 3%           0.95%                 0.79%
virus power                                    ECO <= 199.30   197.33 mW             197.37 mW
idle against sustained standard-cell power     <= 15%          11.3%                 11.3%
SLVT share of cells                            <= 28%          8.02%                 8.02%
``core_clk`` skew over register clock pins     <= 60 ps        21.4 ps SS, 21.0 FF   19.8 ps SS, 20.8 FF
router violations / global route overflow      0               0 / 25                0 / 19
die area                                       <= 74,000 um2   73,934 um2            73,934 um2
=============================================  ==============  ====================  ====================

Open items
~~~~~~~~~~

- SRAM timing and power rest on the kit's typical-only placeholder views,
  scaled to SS and FF, and on the stated SRAM power figures. All such
  figures are estimates, and the block must be signed off again with real
  SRAM views.
- Hold is 0.022 ps below release 1.0's, on the snoop's scan shift path, and
  meets the ECO's goal of +10.1 ps.
- The ECO's drops stand close to the aim of 4.6 mV: 4.59 mV on VDD and
  4.56 mV on VSS.
- The design has 92,583 cells in sign-off's count, which leaves out the 24
  SRAM macros that synthesis counts in its 92,607. The size bar is 120,000,
  1.5 times the planned 80,000.
- The clock tree stage ends at -21.0 ps of setup on one input path, which
  the routing stage recovers. It stands in the pending list.
- Four mutants survive: ``turn_snoop`` inverted, which changes only an
  order that the specification leaves free, and three clock-enable
  stuck-at-1 faults, which keep a clock running and change no port.
- Scan shift is checked without timing, and no test patterns exist.
  Dynamic IR drop, current density and electromigration were not analysed,
  the ECO's new straps among them.
- ``OPEN`` compares the stored pointer by value, so the host must open at a
  sequence outside the pointer span of the slot's earlier connection.

Release 1.0
-----------

Release 1.0 is the design of commit ``b743c9e``, signed off by ``make
signoff`` in a clean checkout with an empty ``build/`` (SIGNOFF PASS, 28
checks, the locked limits compared; own checks 10 of 10; run record
Sign-off runs, section Release runs). Its inputs have not changed since:
``make final``, ``make gds`` and ``make views`` rebuild its layout, and the
release 1.1 run rebuilt it with the checksums below and signed it off
again.

``make views`` builds its views into ``build/handoff/``:

===========================  ====================================================================
view                         SHA-256
===========================  ====================================================================
``oldmeldrum_ack.gds``       7e61dc73739b7c167307d0ebe30ab526d0ccbe784deeae7b306548da0d8393bc
``oldmeldrum_ack.v``         9769c269a3ef8f2035ee4b39b376e70c2678efd402d10ddfb9029a1c706b4474
===========================  ====================================================================

The GDS is written with zero dates in its library and cell headers, so a
rebuild from the release layout at the pinned thread count gives the same
bytes. It differs from the GDS of the release 1.0 run, which carried the
build's date, only in those dates; every shape and instance is the same.
Release 1.0's reports, generated from its release run with the bump table
of the virus IR report corrected, stand in the history at ``96c57fc``.
