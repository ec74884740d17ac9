Timing closure of release 2.1
=============================

Release 2.1 is release 2.0's flow run on the RTL with two bank fixes
(``OPEN`` refused on the init value of ``consumed``, and one ``MSS`` per
update) and the functional constraints without their environment switch. It
is a new run of the whole flow, not an ECO on the spare cells, and its goals
are release 2.0's: setup at least +38.974 ps and hold at least +10.128 ps.
Every trial below ran the flow at 8 threads from an empty or copied build
folder and was judged by ``signoff run --only slack`` (or ``equiv,slack``)
in a folder of its own.

First layout
------------

On the first layout (flow inputs of commit ``9ce2cfa``, run ``trial1``)
sign-off's ``equiv`` passed 6 of 6, but setup read +29.66 ps, while the
flow's final stage read +36.00 ps. The five worst paths ran from
``rx_valid`` and ``ack_ready`` into ``u_rx.skid_data`` and
``u_arbiter.skid_data``::

   0.0297 rx_valid u_rx.skid_data[115]$_DFFE_PP_
   0.0300 rx_valid u_rx.skid_data[116]$_DFFE_PP_
   0.0322 ack_ready u_arbiter.skid_data[36]$_DFFE_PP_

The two bank fixes add no gate to these paths. A session on the final
database showed the cause. The port delays count from the register nearest
the mean clock arrival, and the constraints pick that register when they are
read. The ECO read them before any extraction, on unloaded clock nets, and
the register it chose arrived about 10 ps earlier at SS than the one that
sign-off picks on extracted wires. Read again after the SPEF, the same
database gave +28.24 ps on the worst path, against sign-off's +29.66 ps.

Fixes and trials
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - run
     - change
     - flow final stage
     - sign-off setup / hold
   * - trial1
     - none (first layout)
     - +36.00 ps
     - +29.66 / +10.85 ps
   * - trial2
     - ECO extracts, then reads the constraints again; final stage reads
       them again after its SPEF
     - +34.43 ps
     - +37.30 / +10.8 ps
   * - trial3
     - as trial2, aim 37 ps
     - +37.17 ps
     - +38.20 / +10.78 ps
   * - trial4
     - as trial2, aim 40 ps
     - +34.83 ps
     - stopped
   * - tA
     - as trial3, port buffers sized by the ECO (not removed)
     - +38.86 ps
     - +41.36 / +10.78 ps
   * - tB
     - as tA, aim 38 ps
     - +40.17 ps
     - +42.78 / +10.78 ps

After trial2 the worst path was the enable of the receive strip's clock gate,
``rx_valid`` through its port buffer and one OR3 to ``u_rx.u_clock_gate.u_icg``.
The gate sits at the root of the tree, about 280 ps ahead of the register
from which the port delays count, so the path has about 100 ps. The port
buffer was a BUFx3 driving 86 um of wire to the strip's skid logic at
x = 37 um and to the gate at x = 87 um, and ``set_dont_touch`` (placement
stage) kept it from every later repair. A higher aim alone made the path
worse (trial4), because the repair sped up the skid branch and loaded the
buffer further.

The ECO now clears ``dont_touch`` on the port buffers and runs the setup
repair with ``-skip_buffer_removal``, so that they can be sized but every
port keeps its buffer. In tA all 537 port buffers remain, and the one of
``rx_valid`` became a BUFx6f. The aim stays at 37 ps (tA), since port paths,
now the worst, read about 3 ps better at sign-off than at the flow's final
stage. tB showed that 38 ps would add 1.4 ps more.

The release run's clean build reproduces tA (run record Sign-off runs,
section Release 2.1 run).

Not done
--------

- The other hold buffers on ``u_rx.skid_data`` (three per bit from the clock
  tree stage's repair) were left in place. At FF the flow read +58 ps of
  hold on one of those paths, so some may not be needed, but no step removes
  hold buffers.
- The fast-corner pass of the ECO holds both corners in one session, so its
  reference register is a compromise between the SS and FF means. Sign-off
  picks one per corner.
