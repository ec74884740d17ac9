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

![Routed layout of release 2.1](doc/images/release21/layout_small.png)

The picture shows the routed layout of release 2.1's run (commit `c22b822`,
GDS `8f0b02ce`, `make layout-images`): the eight bank tiles in two tiers,
each tile two 256x128 context SRAMs around its logic column with the 256x34
deadline SRAM at the spine end, the logic cells in blue with the clock
buffers and gates in orange, the 200 spare cell groups framed in red, fill
and decap in light grey, the M5, M6 and M7 supply straps and the 35 bump
pads. A [full-size picture](doc/images/release21/layout.png) and a
[routing density map](doc/images/release21/routing.png) come from the same
layout.

## Release 2.1

**Release 2.1** is the current release: the layout of commit `c22b822`,
built from the source by the normal flow (`make final`). **It is signed
off.** `make signoff` ran once in a clean checkout of `c22b822` with an
empty `build/` and the locked limits compared. Sign-off gave **SIGNOFF
PASS** (28 checks, goals 10 of 10), the own checks passed 15 of 15, and the
rebuild of releases 1.0, 1.1 and 1.2 from their commit matched all six
checksums of their release notes (run record Sign-off runs, section Release
2.1 run). The figures, pictures and the three reports below come from that
run.

Release 2.1 is release 2.0's design with these changes, made as a new run of
the whole flow rather than an ECO on the spare cells:

- RTL. After a core reset an `OPEN` is refused until a line that carries
  its slot has been applied, because the init pass now marks every context
  with `dack` code 11, which no `OPEN` matches (Interface specification,
  sections Connection context and Resets). A segment now sees one `MSS` in
  its ACK choice and its threshold when a `REG_WRITE` of `MSS` meets it.
  Two bench cases cover these (`open_after_reset`, `mss_write`), and both
  fail on the RTL before the fix.
- Constraints. The functional mode always holds `scan_en` and `test_mode`
  at 0. The environment switch that could drop that is gone.
- Flow. The repair on extracted wires reads the constraints again on
  extracted wires, may size the port buffers but not remove them, and aims
  at 37 ps of setup (run record Timing closure of release 2.1).
- Locked limits. The planned size is the requirements' 80,000 cells, so
  sign-off's size bar is 120,000.

Release 2.0 (commit `9630b67`) was never signed off: its run failed
sign-off's `equiv` on 13 spare flops, which commit `12bf29a` fixed, and it is
superseded by release 2.1. Both carry release 1.2's quick-ACK mode in the
RTL, release 1.1's IR fix designed into the power grid, and spare cells for
metal-only fixes.

- Grid. The spine gets a second set of M5 and M6 straps, row ends beside the
  SRAM halos get M5 straps, and every large clock tree buffer gets short M5
  pieces with via stacks after the tree is built, all found by query (run
  record Power grid of release 2.0).
- Spare cells. 200 groups of eleven RVT cells (ties, NAND2, NOR2, AND2, OR2,
  AO21, XOR2, buffer, inverter, scan flop) and a spare clock gate in each
  tile column, 2,208 cells in all, made after global placement so that
  every logic cell lies within 20 um of a full group. The spare flops are on
  the scan chains. The specification, section Spare cells, derives the
  contents, count and spacing and says which layers a fix may change; run
  record Spare cell insertion for release 2.0.
- Timing aim. The repair on extracted wires aims past the sign-off goals,
  at 37 ps of setup and 11 ps of hold at FF, from the measured offsets
  between the flow and sign-off (Specification, section Repair margins).

## Targets and results

The release 2.1 column comes from the clean-checkout run of `make signoff` on
`c22b822` (run record Sign-off runs, section Release 2.1 run). The release
1.0 and 1.1 columns come from the run on `c96f8dd`, and the release 1.2
column from the run on `9135147`. SRAM timing rests on slow and fast views
scaled from the kit's typical-only placeholder, and SRAM power on the stated
6 and 2 mW, so those figures, the IR drops and virus power among them, are
estimates.

| target | limit or goal | release 1.0 | release 1.1 | release 1.2 | release 2.1 | by |
|---|---|---|---|---|---|---|
| setup slack, SS and FF with 5% OCV, both modes | >= 0; goal >= +38.974 ps | +38.974 ps | +38.974 ps | +39.002 ps | +41.36 ps | sign-off `slack`, `goals` |
| hold slack, SS and FF, both modes | >= 0; goal >= +10.128 ps | +10.150 ps | +10.128 ps | +10.179 ps | +10.78 ps | sign-off `slack`, `goals` |
| worst static drop at virus power, VDD / VSS | aim 4.6 mV | 5.51 / 5.38 mV | 4.59 / 4.56 mV | 4.59 / 4.56 mV | 4.13 / 3.48 mV | sign-off `ir`, `make ir-aim` |
| static IR drop at 1.2 times virus power | <= 3% | 0.95% | 0.79% | 0.79% | 0.71% | sign-off `ir` |
| virus power | goal <= 199.30 mW | 197.33 mW | 197.37 mW | 197.4 mW | 196.61 mW | sign-off `power`, `goals` |
| idle / sustained standard-cell power, TT | <= 15% | 11.3% | 11.3% | 11.3% | 10.8% | `make power-report` |
| SLVT share of cells | <= 28% | 8.02% | 8.02% | 8.03% | 7.47% | `make vt-share` |
| core_clk skew over register clock pins | <= 60 ps | 21.4 ps SS, 21.0 FF | 19.8 ps SS, 20.8 FF | 19.8 ps SS, 20.8 FF | 20.2 ps SS, 14.9 FF | `make skew-report` |
| core_clk port skew, func mode | <= 40 ps | 11.1 ps | 11.8 ps | 11.8 ps | 10.0 ps | sign-off `clocks` |
| router violations / overflow at the first global route | 0 / <= 25 | 0 / 25 | 0 / 19 (1.0's route) | 0 / 19 (1.0's route) | 0 / 11 | router log, `make overflow` |
| die area (frozen outline 332.316 x 222.48 um) | <= 74,000 um2 | 73,934 um2 | 73,934 um2 | 73,934 um2 | 73,934 um2 | sign-off `goals` |
| event to ACK, `QUICKACK` clear / set | <= 12 cycles | 11 | 11 | 11 / 11 | 11 / 11 | bench |
| same-connection interval, `QUICKACK` clear / set | <= 2 cycles | 2 | 2 | 2 / 2 | 2 / 2 | bench |
| sustained load, `QUICKACK` clear | >= 0.99 events, 0.2475 lines a cycle | 1.00, 0.25 | 1.00, 0.25 | 1.00, 0.25 | 1.00, 0.25 | bench `+test=sustained` |
| spare cells: groups, cells, largest distance to a full group | <= 20 um | none | none | none | 200, 2,208, 18.31 um | `make spare-report` |
| cells (synthesized), spares apart | planned 80,000, size bar 120,000 | 92,583 | 92,583 | 92,583 and 82 by the ECO | 91,662 and 2,208 spares | sign-off `size`, `make utilization` |
| utilization, cells and macros over the core | 57% at the freeze | 56.7% placed, 58.9% routed | same | same | 56.6% placed, 58.8% routed | `make utilization` |

Release 2.1 is a new layout and gives back none of the released figures: its
setup and hold are above release 1.2's, its drops are below the aim on both
rails, and idle is 10.8% of sustained against release 1.2's 11.3%. The
overflow of releases 1.1 and 1.2 was release 1.0's route's, since their
ECO's incremental routes stored no markers; release 2.1's is read from its
own first global route. Release 2.0's run, which was not signed off, read
setup +41.686 ps, hold +10.904 ps, 195.88 mW and overflow 4 (run record
Sign-off runs, section Release 2.0 run).

## Older releases

Releases 1.0 (commit `b743c9e`), 1.1 (`c96f8dd`) and 1.2 (`9135147`) were
built as release 1.0's flow and two ECOs on its routed database. The ECO
scripts and patches stay in `eco/` as they stood at `9135147`, and they run
only at that commit: they start from databases that this tree does not
build, so neither its build nor CI uses them, and their make rules and
sign-off levels are at that commit alone.
`make old-releases` extracts `9135147`, which holds all of them, rebuilds the
three releases' views there in `build/old_releases/`, and compares their GDS
and netlists with the six lines of `runs/release_checksums.txt`; a release
that the list lacks, or a view that differs, fails. Their sign-off stands
from their own runs (run record Sign-off runs, sections Release 1.1 run and
Release 1.2 run), and the [release note](doc/release.rst) keeps their
figures. Their pictures are in `doc/images/release10`, `release11` and
`release12`.

## Status

Closed in release 2.1 (layout of commit `c22b822`):

- the whole sign-off, SIGNOFF PASS with every goal met, from a clean
  checkout, with the views and checksums in the release note
- the two bank defects, each with a bench case that fails on the RTL before
  the fix and passes after it, and the functional constraints without the
  switch that could drop their case analysis
- sign-off's size check against the requirements' 80,000 cells (91,662
  synthesized against a bar of 120,000)
- spare cells for metal-only fixes, on the scan chains, with the project's
  own proof accepting exactly the 200 spare flops as unread registers
- overflow measured on release 2.1's own global route, and the three
  hand-off reports regenerated from its sign-off run
- CI (`.ci/run`, which calls `make test`) passed 36 of 36 targets in 987 s
  in a clean clone of `3b0dc2f`, and again in 1,011 s in a clean clone of
  `2bad34a`, each with an empty home and an empty build folder (run record
  Sign-off runs, section CI run of release 2.1). Since `c22b822` the
  commits change documents, bring back `eco/`, which neither the build nor
  CI reads, and change one comment in `rtl/snoop_ingress.sv`. The CI run on
  `2bad34a` synthesized a netlist identical to the one of release 2.1's
  sign-off run (SHA-256 `37e729c3`).

Open or weak:

- The four-bank bench misses the eight-bank targets in the runs `sustained`
  and `virus`; every other run passes at that size (`signoff/pending`).
- Two hand-made mutants of the quick-ACK logic survive and no port test can
  catch them: `!armed` stuck at 1 in `quick_send` differs only for an event
  already in the pipeline when the bank copy changes, which the
  specification lets see either value, and `!c2_dack[1]` stuck at 1 in
  `quick_clear` only clears an entry that is already zero. Four of sign-off's
  drawn mutants survive, of the same kinds as in the earlier releases:
  `turn_snoop` inverted, which changes only an order that the specification
  leaves free, and three clock-enable stuck-at-1 faults, which change no
  port behaviour.
- In `open_after_reset` the first `OPEN` response alone cannot show the old
  fault. The interface lets an `OPEN` and a pointer update apply in either
  order, so the bench rejects kind 4 only when the new line left the agent
  after the response. On the RTL before the fix the case fails one step
  later, when `consumed` jumps to the old line's pointer.
- `mss_write` shows the old mix only for a write from 100 to 9000. From 9000
  to 100 the old value sends nothing, so no threshold is used.
- The reference model is looser than the specification around an `MSS`
  write. An update counts as pending until an ACK or a quiet point confirms
  it, an update pending across two writes may see only its own value or the
  last, and timer events take the current `MSS`.
- The bench runs only the rated clocks (`coh_clk` at 1.25 `core_clk`
  periods). No run in this repository covers the edges of the clock band
  that the Interface specification gives, nor measures the delayed-ACK
  bound of about 64 cycles. No bench case checks the credit that comes back
  during a core reset for the one line moved into the fan-out's line
  register (Interface specification, section Resets).
- The clock tree stage's hold buffers on `u_rx.skid_data` stay, three on
  each bit, although the flow read +58 ps of hold at FF on one such path.
  No step removes hold buffers (run record Timing closure of release 2.1).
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

RTL freeze was declared at commit `ac8aa9c`. Four RTL changes followed:
commit `c6101a7` fixes finding 14 of the design review, commit `6b98d71`
registers the root-gate enables, with the power report of the layout of
`664abf8` as its reason, commit `574d8d7` takes release 1.2's quick-ACK
change into `rtl/`, with release 1.2's change request as its reason, and
commit `ef6af36` fixes two bank defects found at the ports (an `OPEN` that
matched the init value of `consumed` after a core reset, and an `MSS` write
that one segment could see half old and half new).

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
- [doc/virus_ir.rst](doc/virus_ir.rst), [doc/power.rst](doc/power.rst), [doc/slvt_share.rst](doc/slvt_share.rst): the virus IR, power and SLVT share reports of release 2.1
- [doc/release.rst](doc/release.rst): the release note
- [runs/](runs/): the runs table and the records of the runs that decided something
