Trial synthesis
===============

The full RTL was synthesized at ``BANKS`` = 8 and 4 to settle the bank count.
Every run used the ASAP7 slow corner (SS, 0.63 V, 100 C), the functional
constraints, high effort and 8 threads. Registers keep their names and
polarity, ``DFFHQx4`` and the fractional sizes are barred, the clock gates of
the RTL stay, and enables of 16 bits or more that no RTL gate covers get an
inferred ``ICGx1``. All runs below read the same RTL working tree on top of
commit 0200052.

Results
-------

Cells count every instance, SRAMs included. Logic cells leave out buffers and
tie cells. Area is standard cells only, and the 24 SRAMs add 24,939 um2 in
every run. The estimate is the synthesis tool's own, with wires and a clock
tree. STA is OpenSTA on the netlist at SS with the functional SDC, ideal
clocks and no wire load.

=====  ======  ===========  ==========  ======  ===========  ====  ========  ========
BANKS  cells   logic cells  area (um2)  flops   clock gates  SLVT  estimate  STA WNS
=====  ======  ===========  ==========  ======  ===========  ====  ========  ========
8      81,912  81,660       12,297      21,305  198          7.4%  +1 ps     +24.6 ps
4      45,101  44,984       7,032       12,552  186          6.8%  +3 ps     +4.9 ps
=====  ======  ===========  ==========  ======  ===========  ====  ========  ========

The sizing rule takes the count nearer 80,000 cells. At 8 banks the count is 1,912
cells away and at 4 banks 34,899, so ``BANKS`` stays 8. That is also well
inside the 110,000 cells that sign-off fits on this machine. The SLVT share is
of standard cells, and repair in layout may add up to the limit of 28%.

Settings
--------

Two settings were compared at 8 banks on the same RTL.

=======================================  ======  ==========  ====  ========
run                                      cells   area (um2)  SLVT  STA WNS
=======================================  ======  ==========  ====  ========
chosen (RVT, LVT, SLVT, inferred gates)  81,912  12,297      7.4%  +24.6 ps
no inferred gates                        86,454  12,683      7.3%  -11.0 ps
RVT and LVT only                         84,001  12,589      0%    -31.1 ps
=======================================  ======  ==========  ====  ========

Without SLVT the bank's C1 to C2 logic misses by 31 ps even with ideal clocks
and no wires, so synthesis is offered all three thresholds and the share is measured. The
inferred gates take 2,931 register bits off the free-running clocks, 2,120 of
them in the snoop FIFO on ``coh_clk``. Only 183 bits then run ungated, against
3,114 without them. The gates also replace hold multiplexers, which saves
4,500 cells.

Port budgets in synthesis
-------------------------

The first runs (RVT and LVT at medium effort, on an earlier RTL tree) put the
latest path on the ACK outputs, which missed the estimate by 1 ps::

  FLOW-040 87723 cells ... the clock of 800 ps is missed by 1 ps
  FLOW-046 the latest path runs from u_arbiter.ack_data[88]$_DFFE_PP_/QN to ack_data[88]

The estimate moved every port delay by a modelled clock tree of 193 ps, so
inputs gained that time and outputs lost it. Sign-off counts port budgets from
the mean clock arrival at the registers, where the tree cancels. The synthesis
script now sets a zero clock latency after reading the SDC, which removes the
tree from the estimate. The output paths then had 115 ps to spare and the same
RTL met the estimate by 2 ps, with the bank pipeline as the latest logic.

Worst paths
-----------

The chosen netlist's latest paths are all inside the banks. The window
computation from C1 to C2 is the longest logic, as the specification expects::

  bank_gen[3].u_bank.c1_ctx_b/QN -> c2_free[19]/D          slack 24.6 ps (STA)
  bank_gen[3].u_bank.c1_ctx_b/QN -> c2_free_negative/D     slack 28.3 ps (STA)
  bank_gen[7].u_bank.c2_* -> u_ack_queue.entries[0][40]/D  slack 30.6 ps (STA)
  bank_gen[6].u_bank.c2_consumed[8] -> u_ack_queue.entries[1][86]/D  slack 1.3 ps (estimate)
  ack_ready -> u_arbiter.skid_data[83]/D                   slack 20.3 ps (estimate)

On the C1 to C2 path the forwarding select ``c1_ctx_b`` fans out to 42 loads
through one buffer (86 ps) before a full-adder chain. Two nets of 96 register
pins (``c2_threshold``) are left for layout to buffer.

Equivalence
-----------

The chosen netlist was proved equal to the RTL (exit 0, 21 s). The pass holds
with ``scan_en`` at 0, registers matched freely, no check for glitches on
clocks and resets, and the inferred clock gates read as enables.

What was not checked
--------------------

- Hold is not judged here. With ideal clocks the snoop and receive inputs miss
  hold at SS by up to 20 ps, which repair at the ports must cover.
- Neither timing figure includes routed wires or a built clock tree. The
  synthesis tool's own report, with fan-out wires and the two large nets
  unbuffered, gives -161 ps. It is listed only to show how much rests on
  buffering in layout.
- The SRAM timing comes from their typical-only views with a 10% derate, so
  paths through them are estimates.
- OpenSTA leaves the registers behind the RTL clock gates untimed in shift
  mode, since their test enable is held at 1 there. Sign-off times them.
- OpenSTA lists the reset inputs as having no input delay and their first
  synchronizer stages as unconstrained. Their only paths are bounded by
  ``set_max_delay``, which sign-off accepts.
