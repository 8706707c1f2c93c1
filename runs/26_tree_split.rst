Runs 26 to 28: splitting clock tree nets
========================================

Run 24 met the SDC's 60 ps clock-path transition but not the 54 ps at SS
that releases 1.1 and 1.2 kept. Its worst pins were the inputs of clk_core
leaf buffers on two level-4 nets, each a BUFx12 driving 12 or 22 leaf
buffers. We read those nets on run 24's final database with sign-off's SS
extraction:

.. code-block:: none

   clkbuf_4_15_0_clk_core_root4767  BUFx12  12 loads  output 34.6 ps  loads 37.6 to 59.7 ps
   clkbuf_4_4_0_clk_core_root4767   BUFx12  22 loads  output 40.7 ps  loads 41.2 to 57.7 ps

The driver's own output was at 34.6 ps on the worst net, and the far group
of leaf buffers lost another 25 ps on the wire. A larger driver only shortens
the first part, which is why run 23's BUFx24 predicted no better than 52.8
ps on the same wires. On the clock tree stage's placement estimate the two
nets read 53.0 and 53.6 ps, 6.7 and 4.1 ps under their routed figures,
while a clk_div4 leaf net read 53.5 ps there and 46.2 ps once routed.

The fix is in the clock tree stage (``flow/scripts/cts_clocks.tcl``, "TREE
NET SPLIT"), before any route exists. A tree buffer's net whose estimated
slew at SS exceeds ``QSMP_TREE_SLEW_TARGET`` has its loads parted in two
groups by location, and the group farther from the driver moves to a copy of
the driver fed from the driver's input net. The copy stands on the line from
the driver to that group's centre, at whichever of five points gives the
lowest worst slew over the driver's input net and the two split nets. A split
that does not lower it is undone. The macro buffers are left out, since each
drives only its macro's clock pins.

- Run 26 is ``make layout NUM_CORES=8`` from a clean clone of commit
  d434dc4, with the target at 45 ps. It split six nets.
- Run 27 is the same clone with ``QSMP_TREE_SLEW_TARGET=40`` on the make
  command line, the value that commit 1facde9 then wrote into
  ``flow/config.mk``. It split 13 nets, the same six and seven more.
- Run 28 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean
  clone of commit 120d43c, which carries run 27's views and record.

Runs 26 and 27 ran side by side at 8 threads each and took 1 h 13 min and
1 h 21 min to the hold report.

Splits in run 27
----------------

.. code-block:: none

   [INFO FLW-0998] Split round 0: 13 tree nets over 40.0 ps at SS
   [INFO FLW-0997] clknet_3_2__leaf_clk_div4: 8 of 13 loads moved to clkbuf_3_2__f_clk_div4_split1 at (139.8, 12.1), 53.4 ps to 27.3 ps
   [INFO FLW-0997] clknet_4_15_0_clk_core_root4767: 8 of 12 loads moved to clkbuf_4_15_0_clk_core_root4767_split6 at (84.2, 81.8), 52.8 ps to 30.7 ps
   [INFO FLW-0997] clknet_4_12_0_clk_core_root4767: 14 of 18 loads moved to clkbuf_4_12_0_clk_core_root4767_split7 at (42.8, 65.5), 50.9 ps to 35.3 ps
   [INFO FLW-0997] clknet_4_4_0_clk_core_root4767: 11 of 22 loads moved to clkbuf_4_4_0_clk_core_root4767_split11 at (17.1, 45.9), 53.6 ps to 32.7 ps
   [INFO FLW-0998] Split round 1: 0 tree nets over 40.0 ps at SS

The other nine were three clk_div4 nets, one clk_div2 net (clknet_4_10_0_net743)
and five more clk_core level-4 nets, between 40.9 and 47.5 ps before and 25.3 to 36.4 ps
after. No parent net went over the target, so one round sufficed.

Results
-------

Flow figures are the hold report and the clock report of each run's final
database. The clock-path transition is the project's ``check_clock_slew``,
the worst pin of both modes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 24
     - run 26 (45 ps)
     - run 27 (40 ps)
   * - clock-path transition SS / TT / FF
     - 59.7 / 54.8 / 53.7 ps
     - 52.5 / 37.8 / 36.0 ps
     - 52.5 / 38.3 / 36.5 ps
   * - setup func / shift, SS
     - +131.4 / +716.5 ps
     - +122.4 / +715.3 ps
     - +132.3 / +716.9 ps
   * - hold func, SS / TT / FF
     - +45.3 / +33.9 / +21.8 ps
     - +49.2 / +31.6 / +19.3 ps
     - +43.0 / +32.0 / +21.6 ps
   * - hold shift, FF
     - +21.3 ps
     - +21.1 ps
     - +21.6 ps
   * - clock tree cells / hold cells
     - 626 / 4,319
     - 634 / 4,361
     - 641 / 4,353
   * - placed cells besides spares
     - 50,331
     - 50,381
     - 50,380
   * - insertion clk_core / clk_div2 / clk_div4, SS
     - 250.3 / 262.8 / 262.4 ps
     - 252.8 / 264.2 / 261.8 ps
     - 254.2 / 258.5 / 265.0 ps
   * - crossing skew clk_div2 / clk_div4, SS
     - 23.1 / 16.2 ps
     - 26.5 / 24.6 ps
     - 24.3 / 25.6 ps

The worst clock pin in runs 26 and 27 is no longer on a split net. It is the
output of clkbuf_macro_u_hist_lanes_2_sides_1_bank_regfile, the BUFx16f that
clocks one histogram bank's two clock pins, at 52.5 ps at SS in both runs.
The split nets themselves stay under 40 ps at SS.

Run 26 met the transition but missed two other figures. Its worst func path
at SS (lanes[1].u_lane/tap_select[7] to tree[4].adders.source[108], +122.4
ps) is captured under the split copy of clknet_4_12_0, whose loads now see
less wire and load and are clocked about 9 ps earlier than in run 24. Its
func hold at FF ended at 19.3 ps, under the flow's 20 ps. Run 27 also split
clknet_4_5_0, the launch branch of that path, whose leaf buffer then comes
10 ps earlier too, so the path reads +134.2 ps. Run 27's worst func path at
SS is u_adc_in/previous_data[36] to the same lane's source[107], at +132.3
ps, and every flow figure met its target.

Run 28 and sign-off
-------------------

Run 28, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean
clone of commit 120d43c with an empty HOME, took 1 h 46 min. Every flow
result from ``4_cts.odb`` to ``6_final.odb`` and ``6_final.v`` has the MD5
checksum of run 27's, and the project's own scripts gave the same figures.

.. code-block:: none

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS qsmp: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   9 passed, 0 failed

Lock is not applicable in a clone, which has no locked copy beside it;
``signoff lock`` in the project folder passes.

What failed or was not checked
------------------------------

- Only two targets were run, 45 and 40 ps. Whether 40 ps holds setup for
  another netlist is not known, because the split moves arrivals by a few ps
  and the func setup margin over release 1.2's +130 ps is 2.3 ps.
- The worst clock pin (52.5 ps at SS) is a macro clock buffer that the stage
  leaves alone, so the margin to 54 ps is 1.5 ps and rests on that net.
- In run 27's ``route_eco``, the session's worst setup at FF read -217.6 ps
  after the five func swaps, while ``report_checks`` in the same session
  showed every path group met and the final stage reads +378.5 ps at FF.
  The cause of that one reading was not found.
- ``route_slew`` stopped again with DRT-1231 on the SE pin of
  lanes[2].u_lane/tree[4].adders.source[159] in its first attempt, and closed
  in the second, as in run 24.
