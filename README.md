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

## Release 1.0

Release 1.0 is commit `b743c9e`, signed off by `make signoff` in a clean
checkout: **SIGNOFF PASS** (28 checks, the locked limits compared), and the
project's own checks 10 of 10. The [release note](doc/release.rst) lists
what is delivered, with the checksums of the GDS and netlist.

## Targets and results

Every figure comes from that release run on the layout of `b743c9e`: the
sign-off run `oldmeldrum_ack` (recorded in `runs/signoff.csv`) and the own
checks that `make signoff` runs after it. SRAM timing rests on slow and fast
views scaled from the kit's typical-only placeholder, and SRAM power on the
stated 6 and 2 mW, so those figures are estimates.

| target | limit | measured | by |
|---|---|---|---|
| setup slack, SS and FF with 5% OCV, both modes | >= 0 | +39.0 ps | sign-off `slack` |
| hold slack, SS and FF, both modes | >= 0 | +10.1 ps | sign-off `slack` |
| SLVT share of cells | <= 28% | 8.02% | `make vt-share` |
| static IR drop at 1.2 times virus power | <= 3% | 0.95% (0.79% at 197.33 mW) | sign-off `ir` |
| idle / sustained standard-cell power, TT | <= 15% | 11.3% (8.16 / 72.36 mW) | `make power-report` |
| core_clk skew over register clock pins | <= 60 ps | 21.4 ps SS, 21.0 ps FF (sign-off: 23.3 ps) | `make skew-report`, sign-off `clocks` |
| event to ACK, uncontended | <= 12 cycles | 11 | bench `+test=latency` |
| same-connection interval | <= 2 cycles | 2 | bench `+test=same_connection` |
| sustained load | >= 0.99 events, 0.2475 lines a cycle | 1.00, 0.25 | bench `+test=sustained` |
| die area (frozen outline 332.316 x 222.48 um) | <= 74,000 um2 | 73,934 um2 | sign-off `goals` |
| cells (synthesized) | about 80,000 | 92,583 | sign-off `size` |
| utilization, cells and macros over the core | 57% at the freeze | 56.7% placed, 58.9% routed | `make utilization` |

## Status

These are closed in this release:

- the outline, frozen with the RTL and held by the floorplan check
- SRAM timing at SS and FF from scaled views, closed in both modes with no
  exception added (run record SRAM slow and fast views)
- idle power, cut from 14.6% to 11.3% of sustained by registered root-gate
  enables (run record Closure with margin)
- the virus IR map, with the bump array centred on the die and the worst
  drop down from 1.07% to 0.79% at virus power
- the hand-off views, the three reports and the integration notes

These remain open or weak:

- SRAM figures are estimates. Real SRAM views need a new sign-off.
- The locked limits plan 160,000 cells, twice the requirements' 80,000. The
  design meets either bar, and the item stands in `signoff/pending`.
- The clock tree stage ends at -21.0 ps of setup on `ack_ready`, which the
  routing stage recovers. The item stands in `signoff/pending`.
- The remaining IR peaks sit at single clock buffers. Spreading the tree
  (a smaller cluster diameter, padding, smaller tree roots) and added
  straps were tried and not kept, because none lowered the worst drop
  without giving back timing or power.
- Four mutants survive the bench: `turn_snoop` inverted, which changes only
  an order that the specification leaves free, and three clock-enable
  stuck-at-1 faults, which change no port behaviour.
- The scan check shifts patterns through every chain without timing, and no
  test patterns have been generated. Dynamic IR drop, current density and
  electromigration were not analysed.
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
| `make test` | what CI runs: sign-off function checks with coverage and mutants, synthesis, equivalence, placement, the floorplan, slack and threshold checks with their fault cases, and the early constraint checks; it ends with one "N passed, N failed" line |
| `make bench` | the twelve testbench runs on the RTL, three of them with a directed review case after a core reset |
| `make synth`, `make place`, `make final`, `make gds`, `make images` | the flow stage by stage; each stage reruns only when its inputs' content changes |
| `make scan-sim`, `make four-state` | scan shift through every chain and the four-state run on the routed netlist |
| `make signoff` | the whole sign-off on the routed design, recorded in `runs/signoff.csv`, then the own checks |
| `make views` | the hand-off views in `build/handoff/`, with their checksums |
| `make ir-map reports` | the IR maps and the three reports from a sign-off run (`SIGNOFF_RUN`, `IR_RUN`) |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and derived sizes
- [doc/interface.rst](doc/interface.rst): ports, descriptors, registers and the update rules
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/virus_ir.rst](doc/virus_ir.rst), [doc/power.rst](doc/power.rst), [doc/slvt_share.rst](doc/slvt_share.rst): the virus IR, power and SLVT share reports of the release
- [doc/release.rst](doc/release.rst): the release note
- [runs/](runs/): the runs table and the records of the runs that decided something
