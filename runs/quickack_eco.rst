Quick-ACK ECO on the release 1.1 layout
=======================================

Release 1.2 adds the register ``ACK_CTRL`` and its ``QUICKACK`` mode as a
functional ECO on release 1.1's routed database (``build/eco``). The RTL and
bench change stands as patches in ``eco/quickack``, and the netlist edit is
the script ``eco/quickack_eco.tcl`` (``make qa-final``), which writes its
layout to ``build/quickack/layout``. This record gives the trials that led
to the committed form, what each one showed, and the result.

The committed ECO adds 82 cells, two of them scan flops, takes out 118 fill
and decap cells under them and fills the gaps again. It gives one existing
cell its SLVT flavour in place. Every register's next state matches the
patched RTL: sign-off's ``rtl`` check passes, and the equivalence checker
proves the ECO's netlist against the patched RTL's own synthesis register by
register, and that synthesis against the patched RTL.

How the change is realised
--------------------------

The plan brings ``bank_quickack`` into each bank through the registered
flags at R. Only one flag can carry it: ``c1_len_ge_mss`` is forced, so an
armed in-order segment of any length is sent and its entry cleared by the
existing path. The open case (``dack`` 01) needs the context, which only C1
has, so the term joins ``data_send`` at the D pin of its C2 register. No
gate is added to the C1 cone of ``c2_free``.

C1 still computes the arm for that segment, writes the armed entry into the
deadline row and sets ``c2_data_arm``. C2 sends rather than arms, since the
send wins in ``final_dack``. Write-back clears the valid bit of the entry
when the update was written and sent but not armed
(``quick_clear = c2_dl_write && c2_data_send && !c2_dack[1]``), so the row is
written with the entry invalid and nothing is armed. The sweep and the timer
read only valid entries.

Trials
------

The trials were judged on the final stage's extracted timing, on
sign-off's ``slack``, ``rtl`` and ``frozen`` checks run alone on each trial
layout, and on the equivalence checker.

====  =============================================================  ====================================
try   change                                                         result
====  =============================================================  ====================================
1     ``data_arm`` gated at its source, every load moved, and the    -916 ps at global route: the
      bank gates placed at their neighbours' centre                  placer kept one row segment of each
                                                                     row and put bank cells up to 200 um
                                                                     away
2     all row segments searched                                      -315 ps: the bank gates followed the
                                                                     spine net to the middle of the die
3     spine nets left out of the centre; ``dl_write`` gated as       -40 ps, bank 1 ``c2_dl`` behind an
      well                                                           AO21x1 with 5 fF of wire
4     gates on ``dl_write``, ``data_send`` and the length flag as    +31.0 ps in the final stage
      SLVT cells of double drive beside their drivers                (release 1.1: +31.6); sign-off
                                                                     setup +38.973 ps, 0.001 ps short
5     spine buffers by quarter, clear of the core clock's first      sign-off setup +38.973 ps again, on
      trunk                                                          release 1.1's own worst path
6     the last gate of that path (bank 4, ``c1_ctx_b`` to            sign-off setup +38.874 ps with the
      ``c2_free[19]``) given its SLVT flavour                        dl_write gate still in place
====  =============================================================  ====================================

The equivalence checks then showed that gating ``data_arm`` and ``dl_write``
at their nets cannot be made right. Sign-off's ``rtl`` check found 246
registers of tries 4 to 6 whose next state differs from the patched RTL,
``c2_dl`` and ``c2_dl_write`` of every bank. The first cause was in the RTL:
``dl_write`` gated by the new term differs from the netlist's gate when
``c1_kind`` has two bits set, a state that never occurs but that a
register-by-register check allows. With that fixed, 156 registers still
differed, the deadline rows of six banks. Synthesis built each bank's C1
differently, and in several banks the row's select and its new entry come
from nets other than those behind ``c2_data_arm`` and ``c2_dl_write``. A
variant that wrote the entry empty left 72.

The committed form gates no C1 net of the deadline row. It adds one gate on
``data_send``, one on the length flag and two on the valid bits of ``wb_dl``,
whose paths start at C2 registers and have hundreds of picoseconds to spare.

====  =============================================================  ====================================
try   change                                                         result
====  =============================================================  ====================================
7     committed form, with the SLVT swap of try 6                    ``rtl`` passes; sign-off setup
                                                                     +39.002 ps, hold +10.179 ps; final
                                                                     stage +31.64 ps
8     the same without the swap                                      setup +38.973 ps on bank 4's
                                                                     ``c2_free[19]``, 0.001 ps short
====  =============================================================  ====================================

The swap stays, as the one repair outside the new cells and nets. The path is
release 1.1's worst (bank 4, ``c1_ctx_b`` to ``c2_free[19]``, +38.974 ps).
The two new flops' clock pins and the new wires change the caps of bank 4's
clock tree by 0.1 to 25 aF, which moves the path by 0.001 ps. The path's last
gate (``_161682_``, AO221x1, which drives that register alone) took the SLVT
flavour of the same footprint, and its routes stayed.

The new enable of the copy group's two clock gates (``clockgate$_35`` and
``clockgate$_36``) is timed by sign-off as a clock-gating check at the
gates' ``ENA`` pins. In the release 1.2 run its worst setup slack is
+85.9 ps at SS (from ``bank_mss[1]``, a path of release 1.1) and its worst
hold slack +100.4 ps at FF, from ``u_rx.quickack``. The cells were sized
by hand for their paths, and the stage runs no timing repair; the final
stage's timing and sign-off's slack check are the measure of that.

Release 1.1's netlist fails the same check (``make qa-equiv-fault``, in
CI). The checker cannot pair the two new registers, ``u_rx.quickack`` and
``bank_quickack``, and finds ``wb_dl[16]`` and ``wb_dl[33]`` of every bank
different, 16 registers, all named by the change. It also reports 292
points under pairings that it tried between unlike registers, which the
script leaves out, and the verdict is INCONCLUSIVE, not a pass. The
points that rest on the missing registers (``c2_data_send``, the length
flag, the response word's bit 0) are not compared in full, so they are
not listed.

Cells added
-----------

``runs/quickack_cells.tsv`` is the ECO's own list of its cells
(``eco_cells.tsv``, written by ``eco/quickack_eco.tcl``) with their lower-left
corners in um.

================  =====  ============================================================
unit              cells  kinds
================  =====  ============================================================
receive ingress   10     SDFHx1 (``u_rx.quickack``), AND4x1, AND3x1, 2 AND2x2,
                         2 NOR2x1, AO22x1, AO21x1, INVx2
top               3      SDFHx1 (``bank_quickack``), XOR2x1, OR2x2
spine             5      BUFx4 (root and one for each quarter)
each bank (8)     8      INVx2, AO21x2 SLVT (``data_send``), OR2x2 SLVT (length
                         flag), NOR3x1, NAND2x1, INVx1, 2 OA21x2 (``wb_dl`` valid
                         bits)
================  =====  ============================================================

In all, 82 cells: 16 OA21x2, 9 INVx2, 8 INVx1, 8 AO21x2 (SLVT), 8 OR2x2
(SLVT), 8 NOR3x1, 8 NAND2x1, 5 BUFx4, 2 SDFHx1, 2 AND2x2, 2 NOR2x1, and one
each of AND4x1, AND3x1, AO22x1, AO21x1, OR2x2 and XOR2x1. The 118 fill and
decap cells taken out are listed in the frozen table of
``signoff/oldmeldrum_ack_quickack.toml``.

The two new flops are stitched ahead of their nearest flop on the same clock
net, ``u_rx.mss[1]`` and ``bank_mss[1]``, both in chain 6, which grows from
1,525 to 1,527 flops. ``make scan-sim`` on the ECO's netlist passes all 16
chains, and ``make four-state`` passes its four runs.

Not done
--------

- The layout has no spare cells, so the ECO is an all-layer change.
- The incremental global route stored no congestion markers of its own. Its
  report holds the 19 of release 1.1, and ``make qa-overflow`` reads those.
- The valid-bit clear shows at the ports only in cycle timing, since a
  stale valid entry on an open connection is cleared by the timer without
  an ACK. The bench's case ``quickack_entry_cleared`` times a row-mate's
  delayed ACKs in an idle bank: with the clear taken out of a private copy
  of the RTL they leave 4,098 cycles apart instead of 4,096, and the case
  fails. That was run with the simulator only.
