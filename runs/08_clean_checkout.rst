First sign-off from a clean checkout
====================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit 3b646d6, which carries the fixes of run 07: upper straps at 10.8 um,
a shift-mode hold repair after the tree, the ring clock mux on the clk_core
tree, a buffer on each scan_out port, the ring domain inside a chain and the
lockup latches listed under ``[[allow]]``. It rebuilt the block from
synthesis to GDS and ran the whole of ``signoff`` and the project's own
scripts in 2 h 0 min 35 s, with 17.1 GB at the peak (detailed routing).

The run ends in ``SIGNOFF FAIL`` with 24 checks passed. Every item of run
07 that failed on the layout now passes:

.. list-table::
   :header-rows: 1

   * - item
     - run 07
     - run 08
   * - ir drop/VDD, drop/VSS (limit 2.5%)
     - 4.85%, 5.28%
     - 2.22%, 2.39%
   * - slack hold/shift, worst corner
     - -37.1 ps (FF), 74 endpoints
     - +1.4 ps (FF), ``ring_in_data[5]`` to ``u_ring/sample[5]``
   * - electrical port_buffers
     - 5 ports
     - 0
   * - crossings unlisted/func
     - 1 (``u_ring.ring_out_data[5]`` to ``scan_out[7]``)
     - 0
   * - structure latch
     - 3 unlisted
     - 0 unlisted

Three checks fail, all on one net:

.. code-block:: none

   FAIL  structure    5 of 7 items passed
           fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (scan_out_7__buffer)
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[7]
   FAIL  equiv        4 of 7 items passed
           fail registers: 1 of 4397 registers' next states differ from the synthesised netlist: u_hist.lanes[1].forward_data[57]
   FAIL  rtl          4 of 7 items passed
           fail registers: 10 of 4750 registers' next states differ from the RTL: u_hist.lanes[1].forward_data[57], ...

The project's scan shift simulation fails on the same chain:

.. code-block:: none

   chain 7: walking one after None cycles, traced 547, 2256 of 2256 samples wrong
   check_scan_shift: FAIL: chain 7: scan_out wrong at 2256 cycles, first at cycle 547 (seen x, expected 1)

Chain 7 ends on ``u_hist/lanes[1].forward_data[57]``, whose output net was
named ``scan_out[7]`` after stitching. The scan_out buffer of run 07 moved
the port to a new net and left the flop and its loads on that old net. In
the database the two nets are distinct, so timing, routing and LVS pass. In
the written netlist the old net keeps the port's name and merges with the
port, which the buffer now drives, so the buffer drives its own input and
the flop's net has two drivers. The fix (commit d0a509c) leaves the port on
its net and moves the flop and its loads to a new net
(``scan_out_7__chain``). A CTS stage run on this placement with the fix
writes a netlist in which the buffer reads ``scan_out_7__chain`` and drives
``scan_out[7]``.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +142.9
     - +43.5
   * - func
     - TT
     - +293.2
     - +28.1
   * - func
     - FF
     - +340.5
     - +13.8
   * - shift
     - SS
     - +715.2
     - +25.2
   * - shift
     - TT
     - +790.0
     - +10.9
   * - shift
     - FF
     - +833.2
     - +1.4

51,293 placed cells, 6,591.3 um2 of cells, 57.3% utilization, 236,245 um of
signal wire, 0 router violations, 71.9 mW at TT on the workload run (62.3 mW
of it in the macros). The own scripts passed six of seven, and the clock
slew script measured nothing, because the SDC sets no clock-path transition
limit. signoff's own clock slew reads 23.8 ps at TT against 60 ps.

The figures that this run wrote to ``runs/signoff.csv`` were not committed,
because the layout was rebuilt with the fix.
