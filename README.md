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

![Routed layout of release 1.2](doc/images/release12/layout_small.png)

The picture shows the routed layout of release 1.2 (commit `9135147`, GDS
`60eee57a`, `make qa-images`): the eight bank tiles in
two tiers, each tile two 256x128 context SRAMs around its logic column with
the 256x34 deadline SRAM at the spine end, the logic cells in blue with the
clock buffers and gates in orange, fill and decap in light grey, the M5, M6
and M7 supply straps and the 35 bump pads.

## Releases

**Release 1.2** is commit `9135147`: release 1.1's routed layout with a
functional ECO that adds the register `ACK_CTRL` at `0x05` and its
`QUICKACK` mode, in which every in-order segment gets an immediate ACK
(level `oldmeldrum_ack_quickack`). The RTL and bench change stands as
patches in `eco/quickack`, and the netlist edit is the script
`eco/quickack_eco.tcl` on release 1.1's database. `make signoff
SIGNOFF_LEVELS=quickack` in a clean checkout of that commit, with an empty
`build/` and the locked limits compared, gave **SIGNOFF PASS** for release
1.2's layout (29 checks, frozen 8 of 8, goals 10 of 10) and the own checks
13 of 13. The same run rebuilt the layouts of releases 1.0 and 1.1 and
their views with the checksums of their release notes, but did not sign
them off again; their sign-off stands from the release 1.1 run. After
`9135147` only documents, run records, pictures, the checksum list, the
CI install line and the checksum check's fault case changed; no input of a
layout did. It is the current release; its hand-off views
are `make qa-views`.

The ECO adds 82 cells, two of them scan flops on chain 6, takes out 118
fill and decap cells under them and gives one existing gate its SLVT
flavour to keep release 1.1's setup slack; nothing else moved. The
equivalence checker proves its netlist against the patched RTL (through
the patched RTL's own synthesis, register by register), and sign-off's
`rtl` and `equiv` checks agree. Setup is +39.002 ps and hold +10.179 ps,
both at least release 1.1's. The run record Quick-ACK ECO on the release
1.1 layout gives the trials, among them why the change is made at the C2
register of `data_send` and at write-back rather than on the C1 nets of
the plan.

![Windows around the ECO's cells](doc/images/release12/eco_cells.png)

Twelve windows around release 1.2's added cells (red), each in release 1.1
(left) and release 1.2 (right): the receive ingress, the copy in the top,
the spine buffers and the eight banks.

**Release 1.1** is commit `c96f8dd`: release 1.0's routed layout with an IR
ECO (`eco/`, level `oldmeldrum_ack_eco`). `make signoff` in a clean
checkout of that commit, with an empty `build/` and the locked limits
compared, gave **SIGNOFF PASS** for both layouts: release 1.0's (level
`oldmeldrum_ack`, 28 checks) and the ECO's (29 checks, its goals 8 of 8).
The project's own checks passed 10 of 10 on the release layout and 11 of 11 on
the ECO's. It is the current release; its hand-off views are the ECO's
(`make eco-views`). The [release note](doc/release.rst) lists what it
delivers, with the checksums of the GDS and netlist of both releases.

The ECO adds supply straps and via stacks in four spine windows and two
strap pieces, one on VSS at bank 2's north edge and one on VDD over the
arbiter tree's second-level buffer, kept clear of the clock and scan data
routes, and moves no cell. It lowers the worst static drop at virus power
from 5.51 to 4.59 mV on VDD and from 5.38 to 4.56 mV on VSS, within the aim
of 4.6 mV on both rails. Setup stays at release 1.0's +38.974 ps; hold is
+10.128 ps, 0.022 ps below release 1.0's and above the target of +10.1 ps.
The run record IR ECO on the release 1.0 layout gives the diagnosis, the
trials and the result.

**Release 1.0** is commit `b743c9e`, signed off by `make signoff` in a
clean checkout (28 checks). Its inputs are unchanged, and `make final`,
`make gds` and `make views` still rebuild its layout with the checksums in
the release note.

The ECO's layout looks as release 1.0's does at full size (Layout pictures
below); the window below shows what the ECO changed in the spine.

![Spine window before and after the IR ECO](doc/images/eco_spine.png)

The spine at x = 160 to 200 um, y = 95 to 125 um in release 1.0 (left) and
after the ECO (right): supply straps on M5 (blue) and M6 (green), cells as
outlines, and the arbiter tree's second-level buffer and first leaf, the
release's VDD peak, in red; the new VDD piece runs through the buffer.

## Layout pictures

`make release-images` draws both releases from their rebuilt layouts in
`build/pnr` and `build/eco`, and the pictures below come from layouts whose
GDS checksums are those of the release note. Each title names the layout
folder and the first 12 digits of its GDS checksum.

| release | layout folder | GDS sha256 | layout | routing density |
|---|---|---|---|---|
| 1.0 | `build/pnr` | `7e61dc73739b` | [layout](doc/images/release10/layout.png) | [routing](doc/images/release10/routing.png) |
| 1.1 | `build/eco` | `5df9a4258d52` | [layout](doc/images/release11/layout.png) | [routing](doc/images/release11/routing.png) |
| 1.2 | `build/quickack/layout` | `60eee57a8787` | [layout](doc/images/release12/layout.png) | [routing](doc/images/release12/routing.png) |

The layout is drawn by KLayout from the DEF's cells and macros and the GDS's
M5 to M7 straps (shapes at least 0.1 um wide). The density map divides the
routed signal wire length on M2 to M7 in each 2 um bin by the track length
of those layers in the bin. The spine and the logic columns reach about 40%,
and the SRAMs carry almost no signal wires.

`make qa-images` draws release 1.2 from `build/quickack/layout` (`QA_LAYOUT`)
into `doc/images/release12`: the same two pictures, and a grid of windows
around the cells listed in the layout's `eco_cells.tsv`, each window in
release 1.1 beside release 1.2 with the added cells in red. The release 1.2
pictures come from the layout of `9135147` (GDS `60eee57a`, the release
run's checksum). `make layout-images-fault` shows that a missing or cut
layout and a wrong cell list fail. The IR maps of release 1.2's run are
[VDD](doc/images/release12/ir_vdd.png) and [VSS](doc/images/release12/ir_vss.png).

## Targets and results

The release 1.0 and 1.1 columns come from the one clean-checkout run of
`make signoff` on `c96f8dd` (run record Sign-off runs, section Release 1.1
run): the release 1.0 column from the release layout's sign-off and own
checks, which gave release 1.0's figures again, and the release 1.1 column
from the IR ECO's. The release 1.2 column comes from the run on `9135147`
(section Release 1.2 run), whose goals are release 1.1's setup and hold. SRAM
timing rests on slow and fast views scaled from the kit's typical-only
placeholder, and SRAM power on the stated 6 and 2 mW, so those figures, the
IR drops and virus power among them, are estimates.

| target | limit | release 1.0 | release 1.1 | release 1.2 | by |
|---|---|---|---|---|---|
| setup slack, SS and FF with 5% OCV, both modes | >= 0; release 1.2 goal >= +38.974 ps | +38.974 ps | +38.974 ps | +39.002 ps | sign-off `slack` |
| hold slack, SS and FF, both modes | >= 0; goals >= +10.1 ps (1.1), +10.128 ps (1.2) | +10.150 ps | +10.128 ps | +10.179 ps | sign-off `slack` |
| SLVT share of cells | <= 28% | 8.02% | 8.02% | 8.03% | `make vt-share` |
| static IR drop at 1.2 times virus power | <= 3% | 0.95% | 0.79% | 0.79% | sign-off `ir` |
| worst static drop at virus power, VDD / VSS | ECO aim 4.6 mV | 5.51 / 5.38 mV | 4.59 / 4.56 mV | 4.59 / 4.56 mV | sign-off `ir`, `make eco-ir-aim` |
| virus power | ECO goal <= 199.30 mW | 197.33 mW | 197.37 mW | 197.4 mW | sign-off `power` |
| idle / sustained standard-cell power, TT | <= 15% | 11.3% | 11.3% | 11.3% | `make power-report` |
| core_clk skew over register clock pins | <= 60 ps | 21.4 ps SS, 21.0 FF | 19.8 ps SS, 20.8 FF | 19.8 ps SS, 20.8 FF | `make skew-report` |
| core_clk port skew over the port registers, func mode, sign-off | <= 40 ps | 11.1 ps | 11.8 ps | 11.8 ps | sign-off `clocks` |
| router violations / global route overflow | 0 / ECO <= 21 | 0 / 25 | 0 / 19 | 0 / 19 | router log, `make eco-overflow` |
| event to ACK, uncontended | <= 12 cycles | 11 | 11 | 11, and 11 with `QUICKACK` set | bench `+test=latency` |
| same-connection interval | <= 2 cycles | 2 | 2 | 2, and 2 with `QUICKACK` set | bench `+test=same_connection` |
| sustained load | >= 0.99 events, 0.2475 lines a cycle | 1.00, 0.25 | 1.00, 0.25 | 1.00, 0.25 (0.906, 0.130 with `QUICKACK` set, recorded) | bench `+test=sustained` |
| die area (frozen outline 332.316 x 222.48 um) | <= 74,000 um2 | 73,934 um2 | 73,934 um2 | 73,934 um2 | sign-off `goals` |
| cells (synthesized) | about 80,000 | 92,583 | 92,583 | 92,583 and 82 added by the ECO; sign-off counts 90,869 in the patched RTL's own synthesis | sign-off `size` |
| utilization, cells and macros over the core | 57% at the freeze | 56.7% placed, 58.9% routed | 56.7% placed, 58.9% routed | 56.7% placed, 58.9% routed | `make utilization` |

The ECO keeps release 1.0's netlist and cell places, so its area, cell
count and utilization are release 1.0's. Sign-off's bench, coverage, mutant
and gate-level checks ran on both levels; the bench figures are the RTL
bench's. Of the project's own bench runs, the gate-level latency and reset
tests (`make four-state`) and the scan shift test ran on both layouts.

The release 1.0 overflow of 25 is its global route's final congestion
report; 21 was the figure of an earlier layout, and the ECO is held to it.

## Status

These are closed in release 1.2:

- the quick-ACK mode as a functional ECO on release 1.1's routed database,
  signed off with release 1.1's setup and hold as goals, its netlist proved
  against the patched RTL, and its four design review findings covered
  (Design review, section Release 1.2 plan)
- the layout pictures, which now show cells, straps and routing density
- the drop-aim check, which no longer needs the plotting package: `make
  eco-ir-aim IR_PYTHON=python3` and `make qa-ir-aim IR_PYTHON=python3`,
  with a Python that lacks it, passed on the runs of releases 1.1 and 1.2
  (VDD 4.59 mV, VSS 4.56 mV)

These are closed in release 1.1:

- the virus IR hot spots of release 1.0, cleared by the IR ECO to 4.59 mV on
  VDD and 4.56 mV on VSS without giving back setup, and with hold above its
  target of +10.1 ps
- the outline, frozen with the RTL and held by the floorplan check
- SRAM timing at SS and FF from scaled views, closed in both modes with no
  exception added (run record SRAM slow and fast views)
- idle power, cut from 14.6% to 11.3% of sustained by registered root-gate
  enables (run record Closure with margin)
- the hand-off views, the three reports and the integration notes

These remain open or weak:

- The layout has no spare cells, so a metal-only change is not possible;
  release 1.2 is an all-layer ECO.
- Release 1.2's run signed off its own layout only; releases 1.0 and 1.1
  were rebuilt with their checksums in it, and their sign-off stands from
  the release 1.1 run (`make signoff` with the default `SIGNOFF_LEVELS`
  signs off all three, which takes about 4 hours).
- The quick-ACK ECO gives one existing gate (`_161682_`, the last gate of
  release 1.1's worst setup path) its SLVT flavour, a repair outside its
  own cells, because the new clock loads and wires cost that path 0.001 ps.
- The change enters each bank at the C2 register of `data_send` and at
  write-back, not only through flags registered at R as the plan had it,
  because synthesis built each bank's deadline logic differently (run
  record Quick-ACK ECO on the release 1.1 layout). C1 still writes the
  armed entry, which write-back stores invalid; that clear shows at the
  ports only in cycle timing.
- The ECO's incremental global route stored no congestion markers of its
  own; the overflow of 19 is release 1.1's report.
- The four-bank bench misses the eight-bank targets in the runs
  `sustained` and `virus`; the quick-ACK tests pass at that size.
- `make qa-equiv-fault` is not steady. In the CI run of `663f6fe` the
  equivalence checker ended release 1.1's netlist INCONCLUSIVE without its
  list of differing points, so the target failed, as a check that cannot
  show its points must (46 of 47 targets passed). In the run before it,
  the list named `wb_dl[16]` and `wb_dl[33]` of every bank and the two
  missing registers.

- Hold is 0.022 ps below release 1.0's, on the snoop's scan shift path,
  where new metal crosses a `coh_clk` tree net on another layer; it meets
  the ECO's goal of +10.1 ps.
- SRAM figures are estimates. Real SRAM views need a new sign-off.
- The locked limits plan 160,000 cells, twice the requirements' 80,000. The
  design meets either bar, and the item stands in `signoff/pending`.
- The clock tree stage ends at -21.0 ps of setup on `ack_ready`, which the
  routing stage recovers. The item stands in `signoff/pending`.
- Four mutants survive the bench: `turn_snoop` inverted, which changes only
  an order that the specification leaves free, and three clock-enable
  stuck-at-1 faults, which change no port behaviour.
- The scan check shifts patterns through every chain without timing, and no
  test patterns have been generated. Dynamic IR drop, current density and
  electromigration, the ECO's new straps among them, were not analysed.
- The ECO's router moved 1,367 signal nets that its new metal crosses, and
  23 of the clock and scan data nets that the new metal keeps clear of; 56
  clock nets changed load by more than 0.1 fF, by up to 1.1 fF. Sign-off's
  slack check is the measure of what that cost; no other analysis of it was
  made.
- The ECO's drops stand close to the aim: 4.59 mV on VDD at a bank 5 tree
  buffer in the spine that no window of the ECO reaches, and 4.56 mV on VSS
  in the receive strip's row.
- `OPEN` compares the stored pointer by value, so the host must open at a
  sequence outside the span of pointers that the slot carried for the
  earlier connection (Interface specification, section Opening a
  connection).

RTL freeze was declared at commit `ac8aa9c`. Two RTL changes followed:
commit `c6101a7` fixes finding 14 of the design review, and commit
`6b98d71` registers the root-gate enables, with the power report of the
layout of `664abf8` as its reason.

## Building

The build needs the installed EDA tools listed in [tools/README.rst](tools/README.rst),
KLayout 0.30.8 with its Python module, and the sign-off command `signoff`,
which is the project's sign-off. Results go to `build/`, which may be a link
to a cache folder.

`make signoff`, the report targets (`make ir-map reports`, `make
eco-reports`) and `make test` also need these Debian packages, which
`.ci/run` installs too:

    apt-get install make python3 python3-numpy python3-matplotlib bc tcl git patch

| package | used by |
|---|---|
| `make` | every target |
| `python3` (3.11 or later) | the project's scripts, with the standard library only, `tomllib` among it |
| `python3-numpy` | the IR map and hot-spot list (`scripts/ir_map.py`, `scripts/ir_spots.py`) |
| `python3-matplotlib` | drawing the IR maps and the layout pictures |
| `bc` | the run times printed by the simulator rules |
| `tcl` | `tclsh`, with which the floorplan check reads the flow settings |
| `git` | the commit that each report names |
| `patch` | release 1.2's RTL and bench patches (`make qa-src`) |

The IR map and the pictures run with the system Python (`IR_PYTHON` and
`PICTURE_PYTHON`, both `/usr/bin/python3`), which holds the plotting package
and KLayout's module. The IR map's table and the ECO's drop-aim check
(`make eco-ir-aim`) import no plotting package and run with either.
Shell tools from Debian's base system (coreutils, grep, sed, awk,
diffutils, findutils) are not listed.

| command | what it does |
|---|---|
| `make test` | what CI runs: sign-off function checks with coverage and mutants, synthesis, equivalence, placement, the floorplan, slack and threshold checks with their fault cases, the IR ECO stage with its slack, router and overflow checks, the reports' layout check with its fault cases, release 1.2's bench, function checks, ECO stage, frozen exceptions and both equivalence links with their fault cases, and the early constraint checks; it ends with one "N passed, N failed" line |
| `make bench` | the twelve testbench runs on the RTL, three of them with a directed review case after a core reset |
| `make synth`, `make place`, `make final`, `make gds`, `make images` | the flow stage by stage; each stage reruns only when its inputs' content changes |
| `make release-images`, `make qa-images` | the layout and routing density pictures of releases 1.0 and 1.1, and of release 1.2 with windows around its added cells (`make layout-images PICTURE_LAYOUT=...` for any layout folder) |
| `make scan-sim`, `make four-state` | scan shift through every chain and the four-state run on the routed netlist |
| `make signoff` | the rebuilt views of all three releases against `runs/release_checksums.txt`, then the whole sign-off of each level in `SIGNOFF_LEVELS` (`release eco quickack` by default), each recorded in `runs/signoff.csv` and followed by its own checks |
| `make eco-final`, `make eco-gds`, `make eco-images` | the IR ECO on the routed release 1.0 layout, in `build/eco/`, its GDS and the spine window |
| `make eco-signoff` | the ECO's sign-off (`signoff/oldmeldrum_ack_eco.toml`) and its own checks, the 4.6 mV drop aim among them |
| `make views`, `make eco-views` | the hand-off views of release 1.0 in `build/handoff/` and of the ECO's layout in `build/eco_handoff/`, with their checksums (`make view-checksums`, `make eco-view-checksums`) |
| `make ir-spots` | the 20 worst cells of each rail from a sign-off run (`IR_RUN`), with what limits each, and a comparison with an earlier run (`SPOTS_BEFORE`) |
| `make ir-map reports` | the IR maps and the three reports from a sign-off run (`SIGNOFF_RUN`, `IR_RUN`) |
| `make eco-reports` | the ECO's IR maps and the three reports of release 1.1 from the ECO's sign-off run (`ECO_RUN`) and own checks |
| `make qa-final`, `make qa-gds`, `make qa-views`, `make qa-signoff` | release 1.2's quick-ACK ECO on release 1.1's layout in `build/quickack/layout`, its GDS and views, and its sign-off (`signoff/oldmeldrum_ack_quickack.toml`) with its own checks |
| `make qa-equiv`, `make qa-equiv-fault` | the patched RTL's synthesis against the patched RTL and the ECO netlist against that synthesis, and where release 1.1's netlist differs |
| `make qa-bench` | release 1.2's quick-ACK patches applied to copies in `build/quickack/src` (`make qa-src`), and every run of `eco/quickack/design.json` on them; `BANKS=4` runs a four-bank build |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and derived sizes
- [doc/interface.rst](doc/interface.rst): ports, descriptors, registers and the update rules
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/virus_ir.rst](doc/virus_ir.rst), [doc/power.rst](doc/power.rst), [doc/slvt_share.rst](doc/slvt_share.rst): the virus IR, power and SLVT share reports of release 1.1
- [doc/release.rst](doc/release.rst): the release note
- [runs/](runs/): the runs table and the records of the runs that decided something
