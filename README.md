# Oldmeldrum-ACK

Oldmeldrum-ACK is the TCP receive-window and ACK engine of one 800 GbE port.
It keeps the receive context of 4,096 connections in eight SRAM banks,
takes receive events from the parser and snooped consumption pointers from
the coherence agent, recomputes each window with receiver silly-window
avoidance and sends immediate, delayed and window-update ACK descriptors to
the transmit header builder. It runs at 1.25 GHz and is built flat in ASAP7
with 24 SRAM macros. The chip carries two instances.

![Routed block](doc/images/layout.png)

The picture shows the routed block (run `final`, see below): the eight bank
tiles in two tiers, each tile two 256x128 context SRAMs around its logic
column with the 256x34 deadline SRAM at the spine end, and the bump pads as
red squares.

## Targets and results

Figures come from the design at commit `b36dd52` (RTL frozen at `ac8aa9c`),
synthesized and laid out by `make final`, and from the sign-off run
`full3` on that layout, unless marked otherwise. SRAM timing and power rest
on the kit's typical-only placeholder views, so those figures are estimates.

| target | limit | measured | by |
|---|---|---|---|
| setup slack, SS with 5% OCV, both modes | >= 0 | +49 ps | sign-off `slack` |
| hold slack, SS and FF, both modes | >= 0 | +3 ps (FF) | sign-off `slack` |
| SLVT share of cells | <= 28% | 9.9% | `make vt-share` |
| static IR drop at virus power (3% at 1.2x) | <= 2.5% | 1.16% per rail | sign-off `ir` |
| idle / sustained standard-cell power, TT | <= 15% | 14.1% (9.77 / 69.16 mW) | `make power-report` |
| core_clk skew over register clock pins | <= 60 ps | 23.7 ps SS, 17.7 ps FF | `make skew-report` |
| event to ACK, uncontended | <= 12 cycles | 11 | bench `+test=latency` |
| same-connection interval | <= 2 cycles | 2 | bench `+test=same_connection` |
| sustained load | >= 0.99 events, 0.2475 lines a cycle | 1.00, 0.25 | bench `+test=sustained` |
| cells (synthesized) | about 80,000 | 93,663 | sign-off `size` |
| utilization, cells and macros over the core | 57% at the floorplan | 57.0% (58.9% routed) | `make utilization` |
| SRAM clock advance at FF (plan) | >= 30 ps | -6.2 to 8.5 ps (open) | `make skew-report` |

## Status

The design is **not signed off**: no sign-off run has yet given SIGNOFF
PASS. Run `full3` on the layout of commit `b36dd52` passed every check that
had finished when this was written (function, logic, layout, decks and
slack in both modes at SS and FF, IR drop, DRC and LVS). Its checks of
clocks, constraints, exceptions, goals and the figure record had not
finished, and have no result yet. The results and what is still open are
in [runs/signoff_runs.rst](runs/signoff_runs.rst).

- RTL freeze is declared at commit `ac8aa9c`. Later RTL changes need a
  reason from a report, a review or a failing test.
- Open items stand in `signoff/pending` with their figures. The SRAM clock
  advance of the plan is not built (see the design review, finding 13).
- SRAM timing and power use the kit's typical-only placeholder views, and
  the SRAM power counts the stated 6 and 2 mW through a generated power
  view without the placeholder's internal power. These figures are
  estimates.
- The integration notes give the share of the IR-drop limit that the chip
  level must keep: this block uses 1.16% of the 2.5%.

## Building

The build needs the installed EDA tools listed in [tools/README.rst](tools/README.rst)
and the sign-off command `signoff`, which is the project's sign-off. Results go
to `build/`, which may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | what CI runs: sign-off function checks with mutants, synthesis, equivalence, placement, the floorplan, slack and threshold checks with their fault cases, and the early constraint checks; it ends with one "N passed, N failed" line |
| `make bench` | the twelve testbench runs on the RTL |
| `make synth`, `make place`, `make final`, `make gds` | the flow stage by stage; each stage reruns only when its inputs' content changes |
| `make scan-sim`, `make four-state` | scan shift through every chain and the four-state run on the routed netlist |
| `make signoff` | the whole sign-off on the routed design |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and derived sizes
- [doc/interface.rst](doc/interface.rst): ports, descriptors, registers and the update rules
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the runs table and the records of the runs that decided something
