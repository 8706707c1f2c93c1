First routed database
=====================

The globally routed database of run 06 went on through detailed routing,
fill and GDS (``make -C flow route final``), and then through the full
sign-off run. It is the first database that every check has seen.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - notes
   * - global route with repair
     - 9 min
     - no overflow, 18.4% of the resources, 317,579 um
   * - detailed route
     - 49 min 26 s
     - 0 violations after 7 iterations, 16.7 GB at the peak
   * - fill cells, final report, GDS
     - 7 min
     - 57,721 fill and decap cells
   * - sign-off run
     - 16 min
     - ``-j 8``

The router's violations fell from 13,014 to 1,479, 1,048, 40, 1, 1 and 0.
Signal wiring is 237,735 um with 498,360 vias. M2 and M3 carry 71% of it,
and M7 only 289 um. The kit has no antenna rules, so the antenna check
passes on an empty rule set.

Clock trees on the final layout
-------------------------------

``make -C flow clocks CLOCK_STAGE=6_final`` reads the final SPEF at each
corner. All figures stay within their limits:

.. list-table::
   :header-rows: 1

   * - figure
     - limit (ps)
     - slow (ps)
     - fast (ps)
   * - clk_core insertion, skew
     - 350, 80
     - 232.1, 20.3
     - 149.1, 17.7
   * - clk_div2 insertion, skew
     - 420, 80
     - 253.0, 15.5
     - 154.8, 12.5
   * - clk_div4 insertion, skew
     - 420, 80
     - 272.2, 36.8
     - 154.0, 15.5
   * - clk_ring skew
     - 80
     - 4.6
     - 3.7
   * - crossing skew clk_core and clk_div2
     - 40
     - 24.4
     - 11.4
   * - crossing skew clk_core and clk_div4
     - 40
     - 24.3
     - 6.5
   * - clk_east against the east registers' mean
     - 30
     - +14.6
     - +3.0

The 16 macro clock nets are missing from those figures. Their names held
the macro's path, so the SPEF reader took them for hierarchy and left them
without parasitics:

.. code-block:: none

   [WARNING STA-1650] 6_final.spef line 210951, net
     clkbuf_leaf_30_clk_div4_u_hist/lanes\[0\].sides\[1\].bank/regfile not found.

Sign-off
--------

The run ends in ``SIGNOFF FAIL``. Most checks fail only on rows of
``signoff/pending`` under which nothing fails any more (placement, macros,
grid, routing, antenna, drc, lvs, corners, parasitics, clocks, sdc,
constrained, exceptions, equiv, rtl, gatesim, power, size). DRC finds
nothing beyond the 13,724 markers that stock blocks also have, LVS passes,
and the router's checker finds 0 violations.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +137.8
     - +44.9
   * - func
     - TT
     - +297.6
     - +27.7
   * - func
     - FF
     - +333.0
     - +12.6
   * - shift
     - SS
     - +725.8
     - -1.0
   * - shift
     - TT
     - +797.5
     - -23.1
   * - shift
     - FF
     - +836.8
     - -37.1

These items fail on the layout itself:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause and fix in run 08
   * - ir drop/VDD, drop/VSS
     - 4.85%, 5.28% (limit 2.5%), 34 and 37 mV at
       ``lanes[0].u_lane/tables[1]``
     - The macros draw 62.3 mW of the 71.7 mW, and the drop lies over the
       table columns. The flow's own analysis read 4.74% and 5.26%. With
       M7, M8 and M9 straps at 10.8 um instead of 21.6 um it reads 1.86%
       and 1.93%, and with M5 and M6 at 2.7 um only 2.41% and 3.27%, so the
       upper straps are halved.
   * - slack hold/shift
     - -1.0 ps (SS), -23.1 ps (TT), -37.1 ps (FF), 74 endpoints at FF
     - ``u_core_port/cfg_wdata`` (ring side) to the tables' ``wd_in``. In
       shift mode the ring registers take clk_core through the mux, which was
       joined at the root, and the functional constraints give these paths
       no hold check, so repair never saw them. The mux input now joins the
       clk_core tree net that puts the ring registers nearest the clk_core
       mean, and a second hold repair runs with scan_mode held high.
   * - electrical port_buffers
     - scan_out[1], [2], [3], [6], [7]
     - Stitching joined each port to the last flop's output, which also feeds
       logic. Each such port now gets a buffer before the tree.
   * - crossings unlisted/func
     - ``u_ring.ring_out_data[5]`` to ``scan_out[7]``
     - Chain 7 ended on a ring register. The ring domain now comes second in
       the chain order, so it lies inside chain 3.
   * - structure latch
     - the three lockup latches
     - Not a layout fault: the configuration lists no ``[[allow]]`` for them.
   * - record
     - no row in ``runs/signoff.csv``
     - Left for a run that signs off.

Other figures: 51,677 placed cells, 6,613.8 um2 of cells, 57.5%
utilization, 71.7 mW, clock pin slew 18.1 ps, register skew at the ports
18.2 ps.

Not checked
-----------

- The hold exception for clk_east (``repair_constraints.tcl``) came after
  this tree, so repair added hold buffers on east outputs that each corner
  alone does not need. Setup at the east ports against clk_east keeps
  424 ps at SS.
- Detailed routing ran once, so its time and memory are one sample.
