Release 1.0
===========

Release 1.0 of ``oldmeldrum_ack`` is the design of commit ``b743c9e``,
signed off by ``make signoff`` in a clean checkout with an empty
``build/``. The sign-off command gave SIGNOFF PASS with the locked limits
compared, and the project's own checks that the target runs after it passed
10 of 10. The run is recorded in the run record Sign-off runs (section
Release runs) and its figures in ``runs/signoff.csv``. After ``b743c9e``
only documents, run records, the wording of one pending row, the report
generators with their fault cases and the dates that the GDS writer puts
in the GDS changed, so the layout and netlist are those of the release run.
The IR ECO added since builds into a folder of its own and changes none of
release 1.0's inputs: the run of ``make signoff`` on ``4af798e`` rebuilt
release 1.0's layout with the checksums below and signed it off again.

Delivered
---------

``make views`` builds these into ``build/handoff/`` from the release
layout. The integration notes say what each is for.

===========================  ====================================================================
view                         SHA-256
===========================  ====================================================================
``oldmeldrum_ack.gds``       7e61dc73739b7c167307d0ebe30ab526d0ccbe784deeae7b306548da0d8393bc
``oldmeldrum_ack.v``         9769c269a3ef8f2035ee4b39b376e70c2678efd402d10ddfb9029a1c706b4474
===========================  ====================================================================

The folder also holds the LEF abstract, the SDC of the ``func`` and
``shift`` modes, a SPEF and a Liberty timing model at SS, TT and FF, and
``SHA256SUMS`` over all of them. A rebuild at the pinned thread count can be
compared with the two lines above (``make view-checksums``).

The GDS is written with zero dates in its library and cell headers, so a
rebuild from the release layout at the pinned thread count gives the same
bytes. It differs from the GDS of the release run only in those dates, and
every shape and instance is the same.

The reports of this release are the virus IR report, the power report and
the SLVT share report, each generated from the release run.

Figures
-------

=============================================  ==============  ====================
target                                         limit           release
=============================================  ==============  ====================
setup slack, SS to FF, both modes              >= 0            +39.0 ps
hold slack, SS to FF, both modes               >= 0            +10.1 ps
static IR drop at 1.2 times virus power        <= 3%           0.95%
idle against sustained standard-cell power     <= 15%          11.3%
SLVT share of cells                            <= 28%          8.02%
``core_clk`` skew over register clock pins     <= 60 ps        21.4 ps SS, 21.0 FF
die area                                       <= 74,000 um2   73,934 um2
=============================================  ==============  ====================

Open items
----------

- SRAM timing and power rest on the kit's typical-only placeholder views,
  scaled to SS and FF, and on the stated SRAM power figures. All such
  figures are estimates, and the block must be signed off again with real
  SRAM views.
- The locked limits plan 160,000 cells, twice the 80,000 of the
  requirements. The release has 92,583 in sign-off's count, which leaves
  out the 24 SRAM macros that synthesis counts in its 92,607, and meets
  either bar.
- The clock tree stage ends at -21.0 ps of setup on one input path, which
  the routing stage recovers. It stands in the pending list.
- Four mutants survive: ``turn_snoop`` inverted, which changes only an
  order that the specification leaves free, and three clock-enable
  stuck-at-1 faults, which keep a clock running and change no port.
- Scan shift is checked without timing, and no test patterns exist.
  Dynamic IR drop, current density and electromigration were not analysed.
- ``OPEN`` compares the stored pointer by value, so the host must open at a
  sequence outside the pointer span of the slot's earlier connection.

Toward release 1.1: not signed off
----------------------------------

An IR ECO on release 1.0's routed layout (commit ``64e3813``, level
``oldmeldrum_ack_eco``, configuration ``signoff/oldmeldrum_ack_eco.toml``)
adds supply straps and via stacks, kept clear of the clock and scan data
routes, and moves no cell. Sign-off's ``ir`` and ``slack`` checks alone on
its layout give a worst static drop at virus power of 4.75 mV on VDD (from
5.51 mV), over the aim of 4.6 mV, and 4.56 mV on VSS (from 5.38 mV), within
it; setup +38.974 ps, release 1.0's figure, and hold +10.128 ps, 0.022 ps
below release 1.0's and above the target of +10.1 ps. ``make eco-signoff``
in a clean clone of ``64e3813`` gave SIGNOFF PASS for the ECO's level (29
checks, virus power 197.37 mW), and its own checks failed only the VDD aim.
A clean-checkout ``make signoff`` of both layouts has not been run, so no
release 1.1 is delivered and release 1.0 above stays the
release. The run record IR ECO on the release 1.0 layout gives the
diagnosis, the trials and what limits the VDD drop, which stands in the
pending list.
