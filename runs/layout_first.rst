First full layout
=================

The synthesized netlist of commit ``ef1a71f`` (93,663 cells with
the 60 ps synthesis reserve, ``BANKS`` = 8) went through every layout stage
with ``make final``. Each stage took under two minutes on 8 threads.

Placement
---------

The first placement met the floorplan (57.0% utilization, core
329.3 x 219.5 um) but read -58 ps of setup before any repair. The worst paths
ran from the bank ACK queue heads to the first-level registers of the ACK
arbiter, across the spine::

   Startpoint: bank_gen[4].u_bank.u_ack_queue.head[1]
   Endpoint: u_arbiter.g_quad[1].head_data[33]
   -58.22   slack (VIOLATED)

The queue head bit (the ACK kind) fans out into the round-robin select of
its quad, and the placement had only slew buffers on it. Setup repair was
added to the placement stage, which buffered the fanout and sized 24,813
cells, and placed timing went to +22.7 ps.

An earlier clock-tree run on the trial netlist had read -156 ps because the
flow left ``scan_en`` free at the functional period, so that repair spent
itself on the 21,000 scan-enable pins. The stages now hold the functional
case analysis, and a separate hold repair under the shift constraints covers
the chain inputs.

Routing
-------

The first detailed route left 24 violations, all "Port Not Drawn" on the
M9 bump pins, which had pin shapes and no metal. Each bump now gets an M9
square on its own net, and the second route was clean. Filler placement had
also stopped on the LVT rows until fillers and decaps of all three
thresholds were listed.

=====================  ===========  ===========  ==========
stage                  setup (ps)   hold (ps)    notes
=====================  ===========  ===========  ==========
placed, no repair      -58.2                     ideal clocks
placed, repaired       +22.7                     ideal clocks
clock tree             +20.3        +15.2        estimated wires
global route           +20.8        +17.2        18 gcell edges over adjusted capacity
routed, SS extracted   +24.2        +17.5        functional mode
routed, FF extracted   +187.2       +1.2         functional mode
=====================  ===========  ===========  ==========

The builder reported a core_clk tree skew of 22 ps (latency 436 to 458 ps)
and a coh_clk skew of 15 ps. The root clock gates of the banks get the clock
about 250 ps before the registers, so their enables have that much less
time, and the timer's ``report_clock_skew`` shows that as 267 ps of setup
skew. This is not register skew, which the project's own skew report measures.

Not checked in this run: sign-off's own extraction, the shift mode at the
fast corner beyond the reports above, and IR drop on the routed grid.
