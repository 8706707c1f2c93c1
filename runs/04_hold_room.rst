Room for hold buffers at the table pins
=======================================

The fakeram pins need about 50 ps of hold at every corner, which takes about
five buffers on each of the 28 untied inputs of a table. In run 03 the
placer had filled the rows next to the table pins with lane logic, so those
buffers would land further away, on longer wires. The floorplan now keeps a 2.16 um strip
of rows outside the halo on the pin edge of each table free of logic with a
soft blockage. Global placement stays out of it and repair buffers may use
it. The other channels were left as they were. The histogram banks' shared
channels hold the read-modify-write logic of their lane by plan, and the
rows between the backs of two pairs are already cut by the halos.

The run restarted from macro placement (``make -C flow place`` reruns from
2_2, because macros.tcl is a dependency of that step) and took 12 min 36 s.
A second run from an empty build folder took 16 min 44 s at 8 threads and
wrote the same databases, stage by stage (for example 3_5_place_dp with
sha1 39a116c8f8c031c34365). Global placement now needs 696 iterations
against 493 before.

Each strip now holds only the end caps of its rows and a few cells that
straddle its edge (61 to 73 instances against about 50 end caps).

.. list-table::
   :header-rows: 1

   * - item
     - 03_placement
     - 04_hold_room
   * - setup WNS clk_core, slow
     - +148.8 ps
     - +162.7 ps
   * - setup WNS clk_div2, clk_div4
     - +324.4, +317.2 ps
     - +305.0, +318.2 ps
   * - hold WNS, fast, ideal clocks
     - -6.7 ps
     - -1.9 ps
   * - placed cells, area
     - 45,268, 6,056.2 um2
     - 45,277, 6,057.3 um2
   * - placement checks
     - pass
     - pass
   * - global placement
     - 290 s, 493 iterations
     - 380 s, 696 iterations
   * - weighted congestion at the end of placement
     - 0.971
     - 0.973

The worst paths are unchanged in kind: lanes[1].u_lane/tap_select[6] to the
adder tree of tap 4 on clk_core (+162.7 ps), the core reset into the divided
reset pipelines on clk_div2 (+664.0 ps) and clk_div4 (+599.8 ps), and the
shift paths through the lockup latches.

Not checked
-----------

Whether the strips are large enough is known only after the clock tree and
hold repair.
