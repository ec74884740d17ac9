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

The picture shows the routed block of commit `664abf8` (`make images`,
`build/pnr/routed.png`): the eight bank tiles in two tiers, each tile two
256x128 context SRAMs around its logic column with the 256x34 deadline SRAM
at the spine end, and the bump pads in red.

## Targets and results

Figures come from the design at commit `664abf8`, synthesized and laid out by
`make final`, from the sign-off run `full5` on that layout, and from the
project's own scripts on the same layout. SRAM timing and power rest on the
kit's typical-only placeholder views, so those figures are estimates.

| target | limit | measured | by |
|---|---|---|---|
| setup slack, SS and FF with 5% OCV, both modes | >= 0 | +29.1 ps | sign-off `slack` |
| hold slack, SS and FF, both modes | >= 0 | +7.0 ps | sign-off `slack` |
| SLVT share of cells | <= 28% | 7.5% | `make vt-share` |
| static IR drop at virus power (3% at 1.2x) | <= 2.5% | 1.07% | sign-off `ir` |
| idle / sustained standard-cell power, TT | <= 15% | 14.6% (10.03 / 68.48 mW) | `make power-report` |
| core_clk skew over register clock pins | <= 60 ps | 41.8 ps SS, 21.4 ps FF (sign-off: 36.5 ps) | `make skew-report`, sign-off `clocks` |
| event to ACK, uncontended | <= 12 cycles | 11 | bench `+test=latency` |
| same-connection interval | <= 2 cycles | 2 | bench `+test=same_connection` |
| sustained load | >= 0.99 events, 0.2475 lines a cycle | 1.00, 0.25 | bench `+test=sustained` |
| cells (synthesized) | about 80,000 | 95,666 (sign-off count 95,642) | sign-off `size` |
| utilization, cells and macros over the core | 57% at the floorplan | 56.9% (58.6% routed) | `make utilization` |
| SRAM clock advance at FF (plan) | >= 30 ps | -5.3 to 9.2 ps (open) | `make skew-report` |

## Status

Run `full5` of the sign-off command on the layout of commit `664abf8` gave
**SIGNOFF PASS** (28 checks passed, the locked limits compared). Its record is
the run record Sign-off runs, and its figures are in `runs/signoff.csv`,
which later runs compare against. These remain open or
weak:

- The SRAM clock advance of the plan is not built. Hold into the SRAMs is met
  by hold buffers. Seven ways of building it were tried (run
  record SRAM clock advance trials), and the item stands in
  `signoff/pending`.
- The locked limits plan 160,000 cells, twice the requirements' 80,000. The
  design meets either bar, and the item stands in `signoff/pending`.
- Idle power is 0.4 points under its limit.
- Three mutants survive the bench: two power-saving clock enables stuck at 1,
  which change no port behaviour, and `turn_snoop` inverted, which changes
  only an order that the specification leaves free.
- SRAM timing and power use the kit's typical-only placeholder views, and
  the SRAM power counts the stated 6 and 2 mW through a generated power view
  without the placeholder's internal power. These figures are estimates.
- The scan check shifts patterns through every chain without timing, and no
  test patterns have been generated.
- `OPEN` compares the stored pointer by value, so the host must open at a
  sequence outside the span of pointers that the slot carried for the
  earlier connection (Interface specification, section Opening a
  connection).

RTL freeze was declared at commit `ac8aa9c`. The one RTL change since,
commit `c6101a7`, fixes finding 14 of the design review.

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
| `make signoff` | the whole sign-off on the routed design |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and derived sizes
- [doc/interface.rst](doc/interface.rst): ports, descriptors, registers and the update rules
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the runs table and the records of the runs that decided something
