# Oldmeldrum-ACK

Oldmeldrum-ACK is the TCP receive-window and ACK engine of one 800 GbE port.
It keeps the receive context of 4,096 connections in eight SRAM banks,
takes receive events from the parser and snooped consumption pointers from
the coherence agent, recomputes each window with receiver silly-window
avoidance and sends immediate, delayed and window-update ACK descriptors to
the transmit header builder. A connection is opened only at its current
consumption pointer, and each open request is answered on the same output.
It runs at 1.25 GHz and is built flat in ASAP7 with 24 SRAM macros. The chip
carries two instances.

![Routed layout of release 2.0](doc/images/release20/layout_small.png)

The picture shows the routed layout of release 2.0's run (commit `9630b67`, GDS
`d8f1b9ab`, `make layout-images`): the eight bank tiles in two tiers, each
tile two 256x128 context SRAMs around its logic column with the 256x34
deadline SRAM at the spine end, the logic cells in blue with the clock
buffers and gates in orange, the 205 spare cell groups framed in red, fill
and decap in light grey, the M5, M6 and M7 supply straps and the 35 bump
pads. A [full-size picture](doc/images/release20/layout.png) and a
[routing density map](doc/images/release20/routing.png) come from the same
layout.

## Release 2.0

**Release 2.0** is the layout of commit `9630b67`, built from the source by
the normal flow (`make final`), with release 1.2's quick-ACK mode in the
RTL, release 1.1's IR fix designed into the power grid, and 205 groups of
spare cells placed for metal-only fixes. **It is not signed off.** `make
signoff` ran once in a clean checkout with an empty `build/` and the locked
limits compared. Sign-off passed 27 of its 28 checks and all 10 goals, but
ended **SIGNOFF FAIL** on `equiv`: it left the next state of 13 of the 205
spare flops undecided, those clocked from the root nets of small inferred
clock gates. The own checks passed 15 of 15, and the rebuild of releases
1.0, 1.1 and 1.2 from their commit matched all six checksums of their
release notes (run record Sign-off runs, section Release 2.0 run).

Commit `12bf29a` lets spare flops join only clock nets of 64 flops or more.
On the layout that it builds, sign-off's `equiv` passed 6 of 6 and its
`slack` 36 of 36 (setup +41.770 ps, hold +10.854 ps) in a partial run, but
the whole sign-off of that layout has not been run. It is the next step, and until it passes release 2.0 stays
open. Release 1.2 (commit `9135147`) remains the signed-off release. The
figures below are those of the run on `9630b67`, and the pictures and the
three reports come from that layout.

- Source. `rtl/` is exactly the copy that release 1.2's patch produced, so
  the ports and registers behave as release 1.2's, cycle for cycle, and
  `tb/` took release 1.2's bench patch (commit `574d8d7`). This is an RTL change after the freeze, made for release 1.2's
  change request (the `ACK_CTRL` register and its `QUICKACK` mode), and no
  other RTL change came with it. The main design file runs the three
  quick-ACK tests, so the main level's bench, coverage and mutants set
  `QUICKACK`. Two bench cases were then added (commit `4b39f6c`) for
  quick-ACK faults that hand-made mutants showed the bench missed.
- Grid. The spine gets a second set of M5 and M6 straps, row ends beside the
  SRAM halos get M5 straps, and every large clock tree buffer gets short M5
  pieces with via stacks after the tree is built, all found by query (run
  record Power grid of release 2.0).
- Spare cells. 205 groups of eleven RVT cells (ties, NAND2, NOR2, AND2, OR2,
  AO21, XOR2, buffer, inverter, scan flop) and a spare clock gate in each
  tile column, 2,263 cells in all, made after global placement so that
  every logic cell lies within 20 um of a full group. The spare flops are on
  the scan chains. The specification, section Spare cells, derives the
  contents, count and spacing and says which layers a fix may change; run
  record Spare cell insertion for release 2.0.
- Timing aim. The repair on extracted wires aims at the sign-off goals, 33 ps
  of setup and 11 ps of hold at FF, from the measured offset between the
  flow and sign-off (Specification, section Repair margins).

## Targets and results

The release 2.0 column comes from the clean-checkout run of `make signoff` on
`9630b67` (run record Sign-off runs, section Release 2.0 run), whose
sign-off failed only `equiv`. The release
1.0 and 1.1 columns come from the run on `c96f8dd`, and the release 1.2
column from the run on `9135147`. SRAM timing rests on slow and fast views
scaled from the kit's typical-only placeholder, and SRAM power on the stated
6 and 2 mW, so those figures, the IR drops and virus power among them, are
estimates.

| target | limit or goal | release 1.0 | release 1.1 | release 1.2 | release 2.0 | by |
|---|---|---|---|---|---|---|
| setup slack, SS and FF with 5% OCV, both modes | >= 0; 2.0 goal >= +38.974 ps | +38.974 ps | +38.974 ps | +39.002 ps | +41.686 ps | sign-off `slack`, `goals` |
| hold slack, SS and FF, both modes | >= 0; 2.0 goal >= +10.128 ps | +10.150 ps | +10.128 ps | +10.179 ps | +10.904 ps | sign-off `slack`, `goals` |
| worst static drop at virus power, VDD / VSS | aim 4.6 mV | 5.51 / 5.38 mV | 4.59 / 4.56 mV | 4.59 / 4.56 mV | 3.73 / 3.44 mV | sign-off `ir`, `make ir-aim` |
| static IR drop at 1.2 times virus power | <= 3% | 0.95% | 0.79% | 0.79% | 0.64% | sign-off `ir` |
| virus power | 2.0 goal <= 199.30 mW | 197.33 mW | 197.37 mW | 197.4 mW | 195.88 mW | sign-off `power`, `goals` |
| idle / sustained standard-cell power, TT | <= 15% | 11.3% | 11.3% | 11.3% | 10.9% | `make power-report` |
| SLVT share of cells | <= 28% | 8.02% | 8.02% | 8.03% | 8.96% | `make vt-share` |
| core_clk skew over register clock pins | <= 60 ps | 21.4 ps SS, 21.0 FF | 19.8 ps SS, 20.8 FF | 19.8 ps SS, 20.8 FF | 23.2 ps SS, 17.2 FF | `make skew-report` |
| core_clk port skew, func mode | <= 40 ps | 11.1 ps | 11.8 ps | 11.8 ps | 8.2 ps | sign-off `clocks` |
| router violations / overflow at the first global route | 0 / <= 25 | 0 / 25 | 0 / 19 (1.0's route) | 0 / 19 (1.0's route) | 0 / 4 | router log, `make overflow` |
| die area (frozen outline 332.316 x 222.48 um) | <= 74,000 um2 | 73,934 um2 | 73,934 um2 | 73,934 um2 | 73,934 um2 | sign-off `goals` |
| event to ACK, `QUICKACK` clear / set | <= 12 cycles | 11 | 11 | 11 / 11 | 11 / 11 | bench |
| same-connection interval, `QUICKACK` clear / set | <= 2 cycles | 2 | 2 | 2 / 2 | 2 / 2 | bench |
| sustained load, `QUICKACK` clear | >= 0.99 events, 0.2475 lines a cycle | 1.00, 0.25 | 1.00, 0.25 | 1.00, 0.25 | 1.00, 0.25 | bench `+test=sustained` |
| spare cells: groups, cells, largest distance to a full group | <= 20 um | none | none | none | 205, 2,263, 18.85 um | `make spare-report` |
| cells (synthesized), spares apart | planned 80,000, size bar 120,000 | 92,583 | 92,583 | 92,583 and 82 by the ECO | 91,150 and 2,263 spares | sign-off `size`, `make utilization` |
| utilization, cells and macros over the core | 57% at the freeze | 56.7% placed, 58.9% routed | same | same | 56.5% placed, 58.7% routed | `make utilization` |

Release 2.0 is a new layout and gives back none of the released figures: its
setup and hold are above release 1.2's, its drops are below the aim on both
rails, and idle fell from 11.3% to 10.9% of sustained, because the rebuilt
clock tree draws 0.49 mW less at idle than in release 1.1's power report,
most of it in the `coh_clk` trunk. The overflow of releases 1.1 and 1.2 was
release 1.0's route's,
since their ECO's incremental routes stored no markers; release 2.0's is
read from its own first global route.

## Older releases

Releases 1.0 (commit `b743c9e`), 1.1 (`c96f8dd`) and 1.2 (`9135147`) were
built as release 1.0's flow and two ECOs on its routed database. Their ECO
scripts, patches and sign-off levels left main with release 2.0, since they
start from databases that 2.0 does not build, and CI no longer builds them.
`make old-releases` extracts `9135147`, which holds all of them, rebuilds the
three releases' views there in `build/old_releases/`, and compares their GDS
and netlists with the six lines of `runs/release_checksums.txt`; a release
that the list lacks, or a view that differs, fails. Their sign-off stands
from their own runs (run record Sign-off runs, sections Release 1.1 run and
Release 1.2 run), and the [release note](doc/release.rst) keeps their
figures. Their pictures are in `doc/images/release10`, `release11` and
`release12`.

## Status

Closed in release 2.0 (layout of commit `9630b67`):

- both ECO changes designed into a layout that the source builds, with every
  goal of release 1.2 met or bettered (above)
- spare cells for metal-only fixes, on the scan chains, with the project's
  own proof accepting exactly the spare flops as unread registers
- the five findings of the release 2.0 plan's review (Design review, section
  Release 2.0 plan)
- CI steady on four clean-clone runs, two of `9630b67` and `6c7c532` and
  two of `12bf29a`, each passing 36 of 36 targets in 17 to 19 minutes, with
  an equivalence fault case that ends in a definite difference at a named
  point (run record Sign-off runs, section CI runs of release 2.0)
- overflow measured on release 2.0's own global route, and the three
  hand-off reports regenerated from release 2.0's sign-off run

Open or weak:

- Release 2.0 is not signed off. Its run failed sign-off's `equiv` on 13
  undecided spare flops. The fix (commit `12bf29a`) passed `equiv` and
  `slack` in a partial run. The whole sign-off of its layout, its own checks
  and its views and checksums are still to be run, and the release note,
  pictures and reports then to be taken from that run. The hand-off views
  listed in the release note are those of `9630b67`.
- The four-bank bench misses the eight-bank targets in the runs `sustained`
  and `virus`; every other run passes at that size (`signoff/pending`).
- Two hand-made mutants of the quick-ACK logic survive and no port test can
  catch them: `!armed` stuck at 1 in `quick_send` differs only for an event
  already in the pipeline when the bank copy changes, which the
  specification lets see either value, and `!c2_dack[1]` stuck at 1 in
  `quick_clear` only clears an entry that is already zero. Four of sign-off's
  drawn mutants survive, as in the earlier releases: `turn_snoop` inverted,
  which changes only an order that the specification leaves free, and three
  clock-enable stuck-at-1 faults, which change no port behaviour.
- The equivalence checker accepts the spare flops as unread only in a run
  that starts from both resets, with the synthesized netlist as the golden
  design. The spare clock gates are dropped from its copy of the netlist
  after their outputs are checked open. With the spares in, a netlist with a
  changed gate ends REJECTED naming the spares, so the fault case ties the
  spare flops off.
- Clock buffer spreading, the plan's other remedy for the drop, was tried
  and left out: it lowered no drop and cost 0.76 ps of setup.
- Repair reports that the spare tie outputs hold too many pins; they are
  kept whole because they are dont_touch.
- SRAM figures are estimates. Real SRAM views need a new sign-off.
- The scan check shifts patterns through every chain without timing, and no
  test patterns have been generated. Dynamic IR drop, current density and
  electromigration were not analysed.
- `OPEN` compares the stored pointer by value, so the host must open at a
  sequence outside the span of pointers that the slot carried for the
  earlier connection (Interface specification, section Opening a
  connection).

RTL freeze was declared at commit `ac8aa9c`. Three RTL changes followed:
commit `c6101a7` fixes finding 14 of the design review, commit `6b98d71`
registers the root-gate enables, with the power report of the layout of
`664abf8` as its reason, and commit `574d8d7` takes release 1.2's quick-ACK
change into `rtl/`, with release 1.2's change request as its reason.

## Building

The build needs the installed EDA tools listed in [tools/README.rst](tools/README.rst),
KLayout 0.30.8 with its Python module, and the sign-off command `signoff`,
which is the project's sign-off. Results go to `build/`, which may be a link
to a cache folder.

`make signoff`, the report targets and `make test` also need these Debian
packages, which `.ci/run` installs too:

    apt-get install make python3 python3-numpy python3-matplotlib bc tcl git patch

| package | used by |
|---|---|
| `make` | every target |
| `python3` (3.11 or later) | the project's scripts, with the standard library only, `tomllib` among it |
| `python3-numpy` | the IR map and hot-spot list (`scripts/ir_map.py`, `scripts/ir_spots.py`) |
| `python3-matplotlib` | drawing the IR maps and the layout pictures |
| `bc` | the run times printed by the simulator rules |
| `tcl` | `tclsh`, with which the floorplan check reads the flow settings |
| `git` | the commit that each report names, and `make old-releases` |
| `patch` | the rebuild of release 1.2 at its commit, which applies its RTL and bench patches |

The IR map and the pictures run with the system Python (`IR_PYTHON` and
`PICTURE_PYTHON`, both `/usr/bin/python3`), which holds the plotting package
and KLayout's module. Shell tools from Debian's base system (coreutils,
grep, sed, awk, diffutils, findutils) are not listed.

| command | what it does |
|---|---|
| `make test` | what CI runs: sign-off's function checks with coverage and mutants, synthesis and its equivalence, the flow to the final database, the floorplan, spare, slack, router, overflow and threshold checks, the proof of the routed netlist with its spares, scan shift and the four-state run, skew and utilization, each project check's fault cases, and the early constraint checks; it ends with one "N passed, N failed" line |
| `make bench` | the twelve testbench runs on the RTL, nine of them followed by a directed case after a core reset (`BANKS=4` for four banks) |
| `make synth`, `make place`, `make final`, `make gds` | the flow stage by stage; each stage reruns only when its inputs' content changes |
| `make spare-report`, `make spare-list` | the spare groups by kind and region and the largest distance to a full group; the list of groups in `doc/spare_groups.txt` |
| `make equiv`, `make equiv-final` | the synthesized netlist against the RTL, and the routed netlist against the synthesized one |
| `make scan-sim`, `make four-state` | scan shift through every chain and the four-state run on the routed netlist |
| `make signoff` | the whole sign-off of the layout, recorded in `runs/signoff.csv`, its own checks, and `make old-releases` |
| `make views` | the hand-off views in `build/handoff/` with their checksums (`make view-checksums`) |
| `make old-releases` | releases 1.0, 1.1 and 1.2 rebuilt from `9135147` and compared with `runs/release_checksums.txt` |
| `make layout-images` | the layout and routing density pictures of `build/pnr` |
| `make ir-map reports` | the IR maps and the three reports from a sign-off run (`SIGNOFF_RUN`, `IR_RUN`) |
| `make ir-spots` | the 20 worst cells of each rail from a sign-off run, with what limits each |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking, spares and derived sizes
- [doc/interface.rst](doc/interface.rst): ports, descriptors, registers and the update rules
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with `ACK_CTRL`, the chains and the spares
- [doc/virus_ir.rst](doc/virus_ir.rst), [doc/power.rst](doc/power.rst), [doc/slvt_share.rst](doc/slvt_share.rst): the virus IR, power and SLVT share reports of release 2.0
- [doc/release.rst](doc/release.rst): the release note
- [runs/](runs/): the runs table and the records of the runs that decided something
