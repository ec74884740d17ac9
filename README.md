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

![Routed block](doc/images/layout.png)

The picture shows the routed block of release 1.0 (commit `b743c9e`, `make
images`): the eight bank tiles in two tiers, each tile two 256x128 context
SRAMs around its logic column with the 256x34 deadline SRAM at the spine
end, and the 35 bump pads in red.

## Releases

**Release 1.0** is commit `b743c9e`, signed off by `make signoff` in a clean
checkout: **SIGNOFF PASS** (28 checks, the locked limits compared), and the
project's own checks 10 of 10. It is the signed-off release. The [release
note](doc/release.rst) lists what it delivers, with the checksums of the GDS
and netlist.

**Release 1.1 is not signed off.** Its candidate, commit `4af798e`, is
release 1.0's routed layout with an IR ECO (`eco/`, level
`oldmeldrum_ack_eco`): supply straps at half the pitch in four spine
windows, one VSS strap piece at bank 2's north edge, and eight buffers moved
next to via stack pairs, with the crossed nets rerouted. It lowers the worst
drop at virus power to 4.59 mV on VDD and 4.40 mV on VSS, within the aim of
4.6 mV, but it gives back 0.08 ps of setup and 0.16 ps of hold against
release 1.0, which its sign-off's goals forbid: SIGNOFF FAIL, with 28 checks passed and only the goals check failed, on those two items. The moves of
clock tree buffers shifted the capture clock of two input paths. A trial
with the straps alone (T6) meets the aim too, at 4.56 and 4.40 mV, and
keeps setup, but the nets rerouted around the new straps take 1.2 ps of
hold from a receive input path; the run record IR ECO on the release 1.0
layout gives both and the choices for the next attempt.

![Routed ECO layout](doc/images/layout_eco.png)

The ECO's layout (`make eco-images`, from the layout of `4af798e`) looks as
release 1.0's does at this scale; the window below shows what the ECO
changed in the spine.

![Spine window before and after the IR ECO](doc/images/eco_spine.png)

The spine at x = 160 to 200 um, y = 95 to 125 um in release 1.0 (left) and
after the ECO (right): supply straps on M5 (blue) and M6 (green), cells as
outlines, and the four buffers moved there in red.

## Targets and results

The figures come from one run of `make signoff` in a clean checkout of
`4af798e`: the sign-off runs `oldmeldrum_ack` (release 1.0's layout, rebuilt
with the same checksums) and `oldmeldrum_ack_eco` (the ECO's layout), and
the own checks that the target runs after each. The release 1.0 column
equals the figures of the release 1.0 run. SRAM timing rests on slow and
fast views scaled from the kit's typical-only placeholder, and SRAM power on
the stated 6 and 2 mW, so those figures, the IR drops among them, are
estimates.

| target | limit | release 1.0 | IR ECO, not signed off | by |
|---|---|---|---|---|
| setup slack, SS and FF with 5% OCV, both modes | >= 0 | +39.0 ps | +38.9 ps | sign-off `slack` |
| hold slack, SS and FF, both modes | >= 0 | +10.1 ps | +9.99 ps | sign-off `slack` |
| SLVT share of cells | <= 28% | 8.02% | 8.02% | `make vt-share` |
| static IR drop at 1.2 times virus power | <= 3% | 0.95% | 0.79% | sign-off `ir` |
| worst static drop at virus power, VDD / VSS | ECO aim 4.6 mV | 5.51 / 5.38 mV | 4.59 / 4.40 mV | `make eco-ir-aim` |
| virus power | ECO goal <= 199.30 mW | 197.33 mW | 197.40 mW | sign-off `power` |
| idle / sustained standard-cell power, TT | <= 15% | 11.3% | 11.3% (8.16 / 72.43 mW) | `make power-report` |
| core_clk skew over register clock pins | <= 60 ps | 21.4 ps SS, 21.0 ps FF | 29.3 ps SS, 21.9 ps FF | `make skew-report` |
| core_clk skew, sign-off | <= 60 ps | 23.3 ps | 32.8 ps | sign-off `clocks` |
| router violations / global route overflow | 0 / ECO <= 21 | 0 / 25 | 0 / 19 | router log, `make eco-overflow` |
| event to ACK, uncontended | <= 12 cycles | 11 | 11 | bench `+test=latency` |
| same-connection interval | <= 2 cycles | 2 | 2 | bench `+test=same_connection` |
| sustained load | >= 0.99 events, 0.2475 lines a cycle | 1.00, 0.25 | 1.00, 0.25 | bench `+test=sustained` |
| die area (frozen outline 332.316 x 222.48 um) | <= 74,000 um2 | 73,934 um2 | 73,934 um2 | sign-off `goals` |
| cells (synthesized) | about 80,000 | 92,583 | 92,583 | sign-off `size` |
| utilization, cells and macros over the core | 57% at the freeze | 56.7% placed, 58.9% routed | 56.7% placed, 58.9% routed | `make utilization` |

The release 1.0 overflow of 25 is its global route's final congestion
report; 21 was the figure of an earlier layout, and the ECO is held to it.

## Status

These are closed in release 1.0:

- the outline, frozen with the RTL and held by the floorplan check
- SRAM timing at SS and FF from scaled views, closed in both modes with no
  exception added (run record SRAM slow and fast views)
- idle power, cut from 14.6% to 11.3% of sustained by registered root-gate
  enables (run record Closure with margin)
- the virus IR map, with the bump array centred on the die and the worst
  drop down from 1.07% to 0.79% at virus power
- the hand-off views, the three reports and the integration notes

These remain open or weak:

- The IR ECO toward release 1.1 meets its drop aim (VDD by 0.01 mV, at bank
  1's tree root `clkbuf_0__026096_`, outside the ECO's windows) but not its
  setup and hold goals, which stand in `signoff/pending`. Release 1.0's
  worst drops of 5.51 and 5.38 mV sit at single clock buffers (run record
  IR ECO on the release 1.0 layout, section Diagnosis).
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
- Sign-off's frozen check does not count fill cells, so the fill that the
  ECO replaced under its moved cells is not compared with the start.
- `core_clk` skew rose from 21.4 to 29.3 ps at SS with the ECO's moved tree
  buffers, within the limit of 60 ps.
- `OPEN` compares the stored pointer by value, so the host must open at a
  sequence outside the span of pointers that the slot carried for the
  earlier connection (Interface specification, section Opening a
  connection).

RTL freeze was declared at commit `ac8aa9c`. Two RTL changes followed:
commit `c6101a7` fixes finding 14 of the design review, and commit
`6b98d71` registers the root-gate enables, with the power report of the
layout of `664abf8` as its reason.

## Building

The build needs the installed EDA tools listed in [tools/README.rst](tools/README.rst)
and the sign-off command `signoff`, which is the project's sign-off. Results go
to `build/`, which may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | what CI runs: sign-off function checks with coverage and mutants, synthesis, equivalence, placement, the floorplan, slack and threshold checks with their fault cases, the IR ECO stage with its slack, router and overflow checks, and the early constraint checks; it ends with one "N passed, N failed" line |
| `make bench` | the twelve testbench runs on the RTL, three of them with a directed review case after a core reset |
| `make synth`, `make place`, `make final`, `make gds`, `make images` | the flow stage by stage; each stage reruns only when its inputs' content changes |
| `make scan-sim`, `make four-state` | scan shift through every chain and the four-state run on the routed netlist |
| `make signoff` | the whole sign-off of release 1.0's layout and then of the ECO's, each recorded in `runs/signoff.csv` and followed by the own checks |
| `make eco-final`, `make eco-gds`, `make eco-images` | the IR ECO on the routed release 1.0 layout, in `build/eco/`, its GDS and pictures |
| `make eco-signoff` | the ECO's sign-off (`signoff/oldmeldrum_ack_eco.toml`) and its own checks, the 4.6 mV drop aim among them |
| `make views`, `make eco-views` | the hand-off views of release 1.0 in `build/handoff/` and of the ECO's layout in `build/eco_handoff/`, with their checksums (`make view-checksums`, `make eco-view-checksums`) |
| `make ir-spots` | the 20 worst cells of each rail from a sign-off run (`IR_RUN`), with what limits each, and a comparison with an earlier run (`SPOTS_BEFORE`) |
| `make ir-map reports` | the IR maps and the three reports from a sign-off run (`SIGNOFF_RUN`, `IR_RUN`) |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and derived sizes
- [doc/interface.rst](doc/interface.rst): ports, descriptors, registers and the update rules
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/virus_ir.rst](doc/virus_ir.rst), [doc/power.rst](doc/power.rst), [doc/slvt_share.rst](doc/slvt_share.rst): the virus IR, power and SLVT share reports of release 1.0
- [doc/release.rst](doc/release.rst): the release note
- [runs/](runs/): the runs table and the records of the runs that decided something
