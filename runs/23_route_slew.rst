Runs 23 and 24: max transition repair on the routed database
============================================================

Run 22 failed sign-off on max transition at eight loads of scan_en's port
buffer. The placement repair sizes that net on estimated wires, and nothing
after it read the routed net against its limit. ``route_slew``
(``flow/scripts/eco_route_slew.tcl``) now does so at the end of ``make -C
flow route``, between the detailed route and ``route_eco``: it extracts the
fresh route at SS, and splits each net with a pin over its Liberty limit by
a copy of its driver at the centre of its loads beyond the median distance.
Only the changed nets are routed again.

- Run 23 took run 22's fresh detailed route (its ``5_route_pre_eco.odb``)
  through commit 18d355f's ``route_slew``, which also gave larger drivers
  to clock tree nets over 53 ps at SS, then ``route_eco`` and the final
  stage. Sign-off passed, but the project's clock-slew check failed.
- Run 24 is ``make layout NUM_CORES=8`` from a clean clone of commit
  bf8e5fe, whose stage splits data nets only. No stage ahead of
  ``route_slew`` differs from run 22's commit, and its fresh detailed route
  (``5_route_pre_slew.odb``) has the MD5 checksum of run 22's
  (``5_route_pre_eco.odb``, 937df896b4f13fe7d96d212e5128cbcb).

Run 24 is signed off. ``signoff run --release`` on its build, with its
views and record committed (the tree of commit d7a60b7), ended in
``SIGNOFF PASS qsmp: 29 passed`` (lock has no locked copy in a clone), and
``scripts/own_signoff.sh`` passed 9 of 9. ``make layout`` took 1 h 48 min at
8 threads, 24 minutes of it in ``route_slew``.

Splitting scan_en's net
-----------------------

.. code-block:: none

   [INFO FLW-0966] slew SS: 8 pins over their limit
   [INFO FLW-0968] slew: net net742 split, 16 of 31 loads to eco_slew_0 (BUFx12_ASAP7_75t_R) at 79.02 45.06

In both runs the first detailed route of the changed nets stopped as it
had in run 22's trials, on a pin of a net that the stage did not touch:

.. code-block:: none

   [ERROR DRT-1231] Pin lanes\[2\].u_lane/tree\[4\].adders.source\[159\]$_DFF_P_/SE does not have access point
   route_slew: attempt 1 stopped on DRT-1231 at: lanes\[2\].u_lane/tree\[4\].adders.source\[159\]$_DFF_P_/SE
   [INFO FLW-0990] slew: net net4617 of lanes\[2\].u_lane/tree\[4\].adders.source\[159\]$_DFF_P_/SE routed afresh

The make target then runs the step again with that pin's net (net4617, a
leaf of scan_en's tree) routed afresh as well, and the second attempt closed
(85, 23, 22 and 0 violations in run 24). Why the pin loses its access point was not found. Placing the
fillers after the detailed route, as the flow's own route stage does, did
not prevent it on its own (tried on a copy of run 22's route, stopped on the
same pin); the stage keeps that order.

Larger clock drivers (run 23)
-----------------------------

Run 22's clock-path transition was 59.7 ps at SS, under the SDC's 60 ps but
over the 54 ps asked since release 1.1. The worst pins are the inputs of
leaf buffers on two level-4 nets of the clk_core tree, each a BUFx12
driving 12 or 22 leaf buffers over about 50 um. Run 23's stage gave each
the smallest larger buffer that met 53 ps on the extracted wires of the
fresh route:

.. code-block:: none

   [INFO FLW-0985] slew: clock net clknet_4_15_0_clk_core_root4767 at 59.7 ps, clkbuf_4_15_0_clk_core_root4767 from BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_L: 52.8 ps
   [INFO FLW-0985] slew: clock net clknet_4_4_0_clk_core_root4767 at 57.7 ps, clkbuf_4_4_0_clk_core_root4767 from BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L: 51.6 ps

A resized cell moves in legalization, so both nets were routed afresh, and
the new routes were worse than the old ones. On run 23's final database the
project's check read 61.4 ps at SS (clkbuf_leaf_71/A) and 61.1 ps at FF
(clkbuf_leaf_144/A), over the 60 ps limit, although each driver's own
output transition fell (19.5 ps against 34.6 on clknet_4_15_0). With the
old BUFx12 put back in a timing session on the new wires, the two nets read
67.1 and 68.2 ps. The wire's capacitance and total resistance barely
changed (clknet_4_4_0: 9.63 fF and 3.14 kohm against 9.63 fF and 3.18
kohm), so the new routes reach the far leaves by longer paths. Run 23's
``signoff run --release`` passed all 29 checks, and
``scripts/own_signoff.sh`` passed 8 of 9:

.. code-block:: none

   check_clock_slew: FAIL: qsmp_func ss: 7 clock pins above 60 ps, worst clkbuf_leaf_71_clk_core_root4767/A at 61.4 ps
   check_clock_slew: FAIL: qsmp_func ff: 5 clock pins above 60 ps, worst clkbuf_leaf_144_clk_core_root4767/A at 61.1 ps

The resizing was taken out of the stage (commit bf8e5fe), so the clock
nets keep run 22's routes. The larger drivers also
brought their leaves' clock a few ps earlier, and hold at FF fell to 15.1
ps on two scan inputs in lane 1 before ``route_eco`` swapped five cells in
func mode and four in shift mode back to 21.2 ps. Run 23's views and
record were committed (commits 60f44e6 and a88dc49) and are replaced by run
24's.

Results
-------

The worst data-pin transition fell below the Liberty limit in every mode
and corner, and the other figures of run 24 stay within about 1 ps, 1 um2
and 0.01 mW of run 22's. Sign-off's electrical items in run 24:

.. code-block:: none

   slew/func/SS   0 pins over; worst u_div4_port/request_sync/q$_DFF_P_/SI 0.3178 ns (at most 0.32)
   slew/func/TT   0 pins over; worst u_extract/_24882_/A 0.2905 ns (at most 0.32)
   slew/func/FF   0 pins over; worst u_extract/_24882_/A 0.2952 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - run 22
     - run 23
     - run 24
   * - worst data-pin transition, SS
     - 349.3 ps (scan_en's net)
     - 317.9 ps
     - 317.9 ps
   * - clock-path transition, SS / TT / FF
     - 59.7 / 54.8 / 53.7 ps
     - 61.4 ps at SS, 61.1 at FF
     - 59.7 / 54.8 / 53.7 ps
   * - setup func / shift, SS
     - +131.3 / +717.3 ps
     - +131.0 / +716.7 ps
     - +131.4 / +716.5 ps
   * - hold, worst of both modes, SS / TT / FF
     - +44.9 / +33.9 / +21.5 ps
     - +45.3 / +33.9 / +21.2 ps
     - +45.3 / +33.9 / +21.3 ps
   * - ``route_eco`` swaps to RVT, func / shift
     - 3 / 2
     - 5 / 4
     - 3 / 2
   * - placed cells besides spares
     - 50,330
     - 50,331
     - 50,331
   * - cell area
     - 6,487.6 um2
     - 6,488.1 um2
     - 6,487.8 um2
   * - power at TT, estimate
     - 70.737 mW
     - 70.746 mW
     - 70.737 mW
   * - wire length
     - 233,547 um
     - 233,581 um
     - 233,589 um
   * - sign-off
     - FAIL on electrical, 28 passed
     - PASS, 29 passed
     - PASS, 29 passed
   * - own scripts
     - 9 of 9
     - 8 of 9 (check_clock_slew)
     - 9 of 9

The figures of run 24 come from its ``signoff run --release`` report, its
``hold_report`` and ``scripts/own_signoff.sh``. Run 23's come from the same
reports of its build, which was not kept. The margin left on the worst data
pin is 2.1 ps at SS, on a scan-chain input
(``u_div4_port/request_sync/q``'s SI) that is not a load of scan_en's net.

Not done: the clock-path transition target of 54 ps at SS. A repair would
have to keep the routes of the nets it resizes, or be made in the clock
tree stage.
