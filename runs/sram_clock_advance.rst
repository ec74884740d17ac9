SRAM clock advance trials
=========================

The plan hangs the SRAM clock pins early on the ``core_clk`` tree, at least
30 ps ahead of the registers' mean at FF (about 60 ps at SS), so that the
SRAMs' 50 ps input hold is met without delay cells. The clock tree stage
builds them as ordinary sinks, and the advance of the first layout is -6 to
10 ps. Four ways of building it were tried first, on the placed database of commit
``74e1e39``. Each trial ran the clock tree stage alone from an edit of
``flow/cts.tcl`` or of the SRAM Liberty that the stage reads, and none of
these edits is committed.

Arrivals were measured after the stage's repairs, with placement-estimated
wires and the derates taken off, as ``make skew-report`` does. Advance is the
registers' mean arrival less each SRAM's.

==========================  =============  ==============  =============  ===============  =========
run                         register mean  advance at SS   advance at FF  tree buffers      setup SS
                            at SS (ps)     (ps)            (ps)                             (ps)
==========================  =============  ==============  =============  ===============  =========
``cts_base``                403.9          -6.3 to 9.7     -8.4 to 8.2    1,097            +22.9
``cts_insertion_65``        452.5          52.8 to 72.2    26.9 to 38.1   1,329            -4.6
``cts_leaf_up``             410.5          26.5 to 60.3    5.5 to 30.8    1,097            +15.6
``cts_leaf_up_at_root``     407.8          -28.2 to 54.8   -50.1 to 24.3  1,097            +17.9
``cts_leaf_up_midway``      407.8          6.0 to 55.3     -17.5 to 25.1  1,097            +12.3
==========================  =============  ==============  =============  ===============  =========

- ``cts_insertion_65`` gives each SRAM clock pin a clock tree insertion
  delay of 65 ps in the Liberty that the stage reads, and lets the tree
  balance it. The SRAM pins arrive no earlier than before. The tree instead
  delays every register by about 48 ps, adds two levels and 232 buffers, and
  the input paths from ``ack_ready`` lose 27 ps of setup.
- The other three move each SRAM's own leaf buffer up one level, onto the
  net above its parent, in ``cts_leaf_up`` at its old place, in
  ``cts_leaf_up_at_root`` beside the bank's root buffer and in
  ``cts_leaf_up_midway`` widened to the root buffer's size halfway between.
  The SRAM clock pins lie 18 to 111 um (Manhattan) from the buffer above
  their parent, against 2 to 6 um from their own leaf buffer, and the long
  wire that is left to one stage eats much of the stage that was saved. The
  spread over the 24 SRAMs grows to 30 to 75 ps at SS.

A branch of their own
---------------------

Three more trials, on the placed database of commit ``664abf8``, gave the
SRAMs of each bank a branch of their own from the bank's clock gate, built
after the tree and before its repairs.

==============================  =============  ==============  ===============  ========
run                             register mean  advance at SS   advance at FF    setup SS
                                at SS (ps)     (ps)            (ps)             (ps)
==============================  =============  ==============  ===============  ========
``cts_base_664abf8``            402.8          -7.5 to 11.2    -7.4 to 7.7      +7.8
``cts_branch_x12``              424.0          48.3 to 82.6    18.3 to 44.9     +10.6
``cts_branch_x2_x12``           407.5          13.8 to 49.2    1.1 to 28.2      +1.9
``cts_branch_direct``           407.5          -90.9 to 44.8   -115.2 to 15.8   +18.5
==============================  =============  ==============  ===============  ========

- ``cts_branch_x12`` hangs one BUFx12f beside the clock gate and moves the
  SRAMs' leaf buffers onto it. The gate is an ICGx1 and already drives its
  bank's root buffer, and the added load made every register of the bank
  about 21 ps later, so the register spread grew to 50 ps.
- ``cts_branch_x2_x12`` puts a BUFx2 first, which keeps the registers where
  they were, but the extra stage takes most of the advance back.
- ``cts_branch_direct`` drives the SRAM clock pins from that chain with no
  leaf buffers. Some SRAM clocks then arrived up to 91 ps late, after the
  stage's slew repair had buffered the long branch nets.

On the first layout 310 of the 2,584 SRAM input pins are driven by buffers,
most of them hold buffers, and the worst hold into an SRAM at FF is
+14.9 ps. The worst setup into an SRAM at SS is +96.5 ps, so the SS budget
would allow the advance.

The tree stays as built, and the hold into the SRAMs is met by hold
buffers at every corner. Since hold into the SRAMs closes that way at both
corners, the advance is no longer a requirement of the block and has left
the pending list. The SRAM clock arrival is still reported beside the skew
by ``make skew-report``. A stronger
clock gate per bank (the design's wrapper instantiates ICGx1), or a branch
whose buffers are sized and placed by distance to each SRAM, would be the
next things to try.
