Scan shift and four-state runs
==============================

The project's two gate-level checks ran on the final netlist of the first full
layout (``build/pnr/final.v``, from the synthesized netlist of commit
``ef1a71f``), with the chain list that its placement stage wrote. Cells use
the kit's Verilog models without specify blocks, so every cell has zero delay.
The LVT and SLVT cells are renamed copies of the RVT models, and the SRAMs use
the models in ``sim/``. Every flop and SRAM word starts unknown.

Scan shift
----------

``make scan-sim`` writes a testbench from the netlist and the chain list,
simulates it and judges the log. ``scan_en`` and ``test_mode`` are held at 1,
the resets are inactive and both clocks run at the 10 ns shift period. Each
chain first shifts zeros for 1,649 cycles (the longest chain plus 128). That
flushes the unknown start state and shows the chain's polarity. A
pseudo-random pattern of the same length follows. A chain passes when these
conditions hold:

- Every output bit of the pattern phase equals the input bit one chain length
  earlier, with the polarity seen in the zero phase.
- Traced back from its ``scan_out`` through buffers, inverters and ``SI``
  pins, the chain reaches its ``scan_in`` through exactly the listed flops.
- The inversions counted on that trace give the same polarity.
- The clock of every flop on the chain traces back to the chain's clock port.

All 16 chains passed, 23,705 flops in all. Inversions count each flop's
``QN`` and every inverter on the path, and "inverted" means that
``scan_out`` gives the complement of the bit shifted in.

=====  ==========  =====  ==========  ========  ======
chain  clock       flops  inversions  polarity  result
=====  ==========  =====  ==========  ========  ======
0      core_clk    1,521  1,603       inverted  pass
1      core_clk    1,520  1,572       true      pass
2      core_clk    1,521  1,525       inverted  pass
3      core_clk    1,520  1,565       inverted  pass
4      core_clk    1,521  1,561       inverted  pass
5      core_clk    1,520  1,524       true      pass
6      core_clk    1,521  1,553       inverted  pass
7      core_clk    1,520  1,554       true      pass
8      core_clk    1,521  1,527       inverted  pass
9      core_clk    1,520  1,524       true      pass
10     core_clk    1,521  1,541       inverted  pass
11     core_clk    1,520  1,574       true      pass
12     core_clk    1,521  1,617       inverted  pass
13     core_clk    1,520  1,570       true      pass
14     coh_clk     1,209  1,213       inverted  pass
15     coh_clk     1,209  1,221       inverted  pass
=====  ==========  =====  ==========  ========  ======

The longest chains pass 129 pattern bits through every flop, and the
``coh_clk`` chains pass 441.

Four-state reset
----------------

``make four-state`` runs the project's testbench on the same netlist for the
latency run and the three reset runs. The bench's port checks fail an unknown
``rx_ready`` or ``ack_valid`` from the fifth ``core_clk`` edge of a core
reset on, and an unknown ``snp_credit`` from the fifth ``coh_clk`` edge of a
coherence reset. The netlist stays in functional mode with both test inputs
at 0.

===============  =======  ==================================  ======
run              cycles   what it covers                      result
===============  =======  ==================================  ======
``latency``      3,629    start from unknown, then traffic    pass
``reset_core``   8,802    18 core resets in traffic           pass
``reset_coh``    22,532   18 coherence resets in traffic      pass
``reset_both``   26,984   18 of each                          pass
===============  =======  ==================================  ======

The latency run gave ``FIGURE ack_latency_cycles 11``, as on the RTL. A probe
added to one latency run for this record showed all three outputs
unknown at time 0. ``rx_ready`` and ``ack_valid`` were 0 from the fourth
``core_clk`` edge, and ``snp_credit`` from the fourth ``coh_clk`` edge, the
latest that the specification allows for a reset to take effect. The other eight bench runs also passed on this netlist
in four states, in 58 s for all twelve.

Fault runs
----------

Each fault is planted in a copy of the netlist by
``tests/cases/netlist_faults.py``, and its make target passes only if the
check rejects the copy with the expected message.

====================  ============================================  ====================================
target                fault                                         result
====================  ============================================  ====================================
``scan-sim-fault``    ``SI`` of flop 760 of chain 5 takes the scan  chain 5 fails, the other 15 pass
                      input of flop 759, so one stage is skipped
``four-state-fault``  D of ``u_core_rst_sync.meta`` left            the first judged edge fails
                      unconnected
====================  ============================================  ====================================

The scan fault is seen by the simulation and by the trace::

  chain  5 FAIL 1520 flops: 64 of 1649 bits wrong, first in cycle 1520, output matches a chain of 1519 flops; structure: traced chain of 1519 flops departs from the list at flop 759
  15 passed, 1 failed

The reset fault leaves the core domain unknown::

  BENCH FAIL 3.6 ns: rx_ready or ack_valid unknown

The generator was also given a chain list in which chain 14 was listed on
``core_clk``, and the trace rejected all 1,209 of its flops as clocked from
another port.

Run times
---------

On 4 threads the scan run took 5.7 s, of which 2 s was the simulation and 3 s
reading the netlist. The four-state runs took 2.0, 3.4, 5.1 and 7.2 s. Each
fault run took about as long as its passing run. At these times no run needed
to be shortened.

Not checked
-----------

- The simulation has no delays, so shift timing (hold on the scan paths at
  FF) rests on static timing in the shift mode.
- Capture with ``scan_en`` at 0 and ``test_mode`` at 1, and fault coverage,
  were not run. No ATPG exists yet.
- Both clocks run in phase in the scan bench. Every chain holds a single
  domain, so no chain crosses between them.
- The four-state runs judge the three control outputs. ``ack_data`` and
  ``scan_out`` are not judged.
- The SRAMs are behavioural models, not the macros' own views.
- Only one fault of each kind was planted. An inverter added to a chain
  changes its polarity in both the trace and the simulation, so the check
  accepts it, which is intended.
