Runs
====

The flow runs from the repository root with ``make -C flow place``, then
``cts``, ``route`` and ``final``. It puts everything under ``build/flow``
(or ``BUILD=...``), at ``NUM_CORES=8`` unless told otherwise. Each stage
leaves its database in ``build/flow/results/asap7/qsmp/base``, and a stage
that changed can be rerun alone, for example ``make -C flow
orfs-do-3_3_place_gp``. ``make -C flow clocks CLOCK_STAGE=4_cts`` measures
the clock trees of a stage at each corner. From run 10 on, ``route`` runs the
global route, then ``make -C flow eco`` (hold repair of each mode at FF on the
globally routed database), then the detailed route, and ``make signoff`` ends
the layout with ``make -C flow hold_report``. From run 13 on, that eco is the
only hold repair before the detailed route; from run 16 on, ``route`` ends
with ``make -C flow route_eco``, which swaps cells of any path still under
21 ps of hold at FF to RVT. From run 19 on, the spare groups are placed and
fixed after pin placement, ahead of global placement. From run 24 on, ``route`` runs
``make -C flow route_slew`` between the detailed route and ``route_eco``:
it splits each data net whose routed transition at SS is over its Liberty
limit, and routes the changed nets again. From run 26 on, ``cts`` splits
each clock tree buffer's net whose estimated transition at SS is over
``QSMP_TREE_SLEW_TARGET`` (40 ps from run 27 on).

.. list-table::
   :header-rows: 1

   * - run
     - TAPS
     - stage reached
     - WNS clk_core (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - result
   * - `01 <01_first_synthesis.rst>`_
     - 3 to 6
     - synthesis
     -
     -
     -
     -
     -
     - 5,977.1 at TAPS = 4
     - cell count by unit
   * - `02 <02_first_placement.rst>`_
     - 4
     - detailed placement
     - +155.1
     - 0
     - +1.4
     - 0.10
     - not routed
     - 46,956 cells
     - placement check fails on clk_east
   * - `03 <03_placement.rst>`_
     - 4
     - detailed placement
     - +148.8
     - 0
     - -6.7
     - 0.10
     - not routed
     - 6,056.2 (45,268 cells)
     - both checks pass, 14 min 44 s
   * - `04 <04_hold_room.rst>`_
     - 4
     - detailed placement
     - +162.7
     - 0
     - -1.9
     - 0.10
     - not routed
     - 6,057.3 (45,277 cells)
     - both checks pass, 16 min 44 s from an empty build folder
   * - `05 <05_clock_tree.rst>`_
     - 4
     - clock tree
     - +6.9
     - 0
     - -8.3
     -
     - not routed
     - 46,394 cells
     - tree figures within limits at both corners, 9 min 52 s
   * - `06 <06_global_route.rst>`_
     - 4
     - global route, detailed route running
     - +9.2
     - 0
     - met (20 ps margin)
     - 0
     - not finished
     - 51,677 instances with taps
     - no overflow; repair closed -53.5 ps on the ring transfer registers
   * - `07 <07_first_route.rst>`_
     - 4
     - GDS, sign-off
     - +137.8
     - 0
     - -37.1 (shift)
     - 0
     - 0
     - 6,613.8 (51,677 cells)
     - sign-off fails on IR drop, shift hold, scan_out buffers and a crossing
   * - `08 <08_clean_checkout.rst>`_
     - 4
     - ``make signoff`` from a clean checkout
     - +142.9
     - 0
     - +1.4 (shift, FF)
     - 0
     - 0
     - 6,591.3 (51,293 cells)
     - 24 checks pass; equiv, rtl and structure fail on the scan_out[7] net
   * - `09 <09_signoff_pass.rst>`_
     - 4
     - ``make signoff`` from a clean checkout
     - +144.4
     - 0
     - +1.2 (shift, FF)
     - 0
     - 0
     - 6,591.3 (51,293 cells)
     - SIGNOFF PASS, own scripts 7 of 7, 1 h 55 min
   * - `10 <10_closure.rst>`_
     - 4
     - ``make signoff`` from a clean checkout
     - +136.3
     - 0
     - +23.2 (shift, FF)
     - 0
     - 0
     - 6,836.6 (53,620 cells)
     - SIGNOFF PASS; own scripts 7 of 8, clock slew over at the clk_east buffer
   * - `11 <11_signoff.rst>`_
     - 4
     - ``make signoff`` from a clean checkout
     - +138.4
     - 0
     - +23.3 (shift, FF)
     - 0
     - 0
     - 6,836.6 (53,620 cells)
     - SIGNOFF PASS, own scripts 8 of 8, views built and read back, 2 h 12 min
   * - `12 <12_release.rst>`_
     - 4
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout
     - +138.4
     - 0
     - +23.3 (shift, FF)
     - 0
     - 0
     - 6,836.6 (53,620 cells)
     - release 1.0: SIGNOFF PASS under the release bars, rebuilt and record pass, own scripts 8 of 8, run 11 reproduced exactly, 2 h 24 min
   * - `13 <13_hold_recovery.rst>`_
     - 4
     - clock tree to final, on run 12's placement
     - +136.8 (flow)
     - 0
     - +21.2 (FF, flow)
     - 0
     - 0
     - 6,445.0 (50,333 cells)
     - hold cells 7,174 to 4,350, clock tree 1,145 to 666 cells, power 71.894 to 71.013 mW
   * - `14 <14_record.rst>`_
     - 4
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
     - +136.8
     - 0
     - +21.2 (FF)
     - 0
     - 0
     - 6,445.0 (50,333 cells)
     - SIGNOFF FAIL on electrical (transition at FF on scan_en's port buffer, now pending) and rebuilt (release 1.0's views); goals pass, own scripts 8 of 8, run 13 reproduced, 2 h 48 min
   * - `15 <15_record.rst>`_
     - 4
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
     - +137.9
     - 0
     - +18.6 (FF)
     - 0
     - 0
     - 6,431.4 (50,292 cells)
     - SIGNOFF FAIL on electrical (4,371 scan enables on the bare scan_en port, which held low from synthesis was never buffered) and rebuilt (run 14's views); hold under the flow's 20 ps at one bank input; 2 h 52 min
   * - `16 <16_record.rst>`_
     - 4
     - ``make signoff SIGNOFF_ARGS=--record`` steps from run 14's placement, in a clean clone
     - +139.7
     - 0
     - +21.3 (FF)
     - 0
     - 0
     - 6,441.5 (50,321 cells)
     - transition met at FF; SIGNOFF FAIL only on the committed state (pending rows with nothing under them, run 14's views), both corrected in commit f820095, with which ``signoff run`` on run 16's build ends in SIGNOFF PASS (29 passed); own scripts 8 of 8
   * - `17 <17_release.rst>`_
     - 4
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit dd83243
     - +139.7
     - 0
     - +21.3 (FF)
     - 0
     - 0
     - 6,441.5 (50,321 cells)
     - release 1.1: SIGNOFF PASS (29 passed) under the release bars, goals judged; own scripts 8 of 8; every database equal to run 16's
   * - 18 (in `17 <17_release.rst>`_)
     - 4
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit dd83243, beside run 17
     - +139.7
     - 0
     - +21.3 (FF)
     - 0
     - 0
     - 6,441.5 (50,321 cells)
     - SIGNOFF PASS (28 passed, record N/A while recording); signoff.csv written byte-identical to the committed one; own scripts 8 of 8
   * - `19 <19_spare_cells.rst>`_
     - 4
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 2c9c2a8 (spare cells)
     - +132.0
     - 0
     - +21.1 (FF)
     - 0
     - 0
     - 6,484.5 (50,709 cells, 396 of them spare)
     - SIGNOFF FAIL on rebuilt alone (the commit held release 1.1's views), 27 passed, goals of release 1.2 judged; signoff.csv written; views built from it pass check_views and rebuilt
   * - `20 <20_release.rst>`_
     - 4
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit 2209ea7
     - +132.0
     - 0
     - +21.1 (FF)
     - 0
     - 0
     - 6,484.5 (50,709 cells, 396 of them spare)
     - release 1.2: SIGNOFF PASS (29 passed) under the release bars, goals judged; own scripts 9 of 9; every database equal to run 19's
   * - `21 <21_rtl_change.rst>`_
     - 4
     - ``make layout`` from a clean checkout of commit e56424e (rounded integrator, east clear in a core reset), pins left to the pin placer
     - +131.5
     - 0
     - +21.3 (FF)
     - 0
     - 0
     - 50,895 cells, 387 of them spare
     - stopped after the layout and views: 142 of 164 pins moved and one spare group lost; not signed off
   * - `22 <22_layout.rst>`_
     - 4
     - ``make layout`` from a clean checkout of commit 1a2b8cd (the same RTL, pins fixed where release 1.2 has them); views and record committed, then ``signoff run --release`` on the build
     - +131.3
     - 0
     - +21.5 (FF)
     - 0
     - 0
     - 6,487.6 (50,726 cells, 396 of them spare)
     - SIGNOFF FAIL on electrical alone (8 pins of scan_en's net up to 349.3 ps against 320 ps at SS), 28 passed, goals and record judged; own scripts 9 of 9; LEF byte-identical to release 1.2's; not signed off
   * - `23 <23_route_slew.rst>`_
     - 4
     - run 22's fresh detailed route through ``route_slew`` of commit 18d355f (scan_en's net split, two clk_core tree buffers enlarged), ``route_eco`` and the final stage
     - +131.0
     - 0
     - +21.2 (FF)
     - 0
     - 0
     - 6,488.1 (50,727 cells, 396 of them spare)
     - SIGNOFF PASS (29 passed, worst data-pin transition 317.9 ps at SS); own scripts 8 of 9: clock-path transition 61.4 ps at SS over the SDC's 60 ps on the rerouted clock nets; not a release
   * - `24 <23_route_slew.rst>`_
     - 4
     - ``make layout`` from a clean checkout of commit bf8e5fe (``route_slew`` inside ``route``, data nets only); views and record committed, then ``signoff run --release`` on the build
     - +131.4
     - 0
     - +21.3 (FF)
     - 0
     - 0
     - 6,487.8 (50,727 cells, 396 of them spare)
     - SIGNOFF PASS under the release bars (29 passed, worst data-pin transition 317.9 ps at SS), goals and record judged; own scripts 9 of 9; LEF byte-identical to release 1.2's
   * - `26 <26_tree_split.rst>`_
     - 4
     - ``make layout`` from a clean checkout of commit d434dc4 (clock tree nets split at 45 ps)
     - +122.4
     - 0
     - +19.3 (FF)
     - 0
     - 0
     - not read (50,777 cells, 396 of them spare)
     - clock-path transition 52.5 ps at SS, but func setup under release 1.2's +130 ps and func hold at FF under the flow's 20 ps; no sign-off run
   * - `27 <26_tree_split.rst>`_
     - 4
     - the same with ``QSMP_TREE_SLEW_TARGET=40``; views and record committed
     - +132.3
     - 0
     - +21.6 (FF)
     - 0
     - 0
     - 6,491.6 (50,776 cells, 396 of them spare)
     - clock-path transition 52.5 ps at SS, every flow figure within its target
   * - `28 <26_tree_split.rst>`_
     - 4
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit 120d43c
     - +132.3
     - 0
     - +21.6 (FF)
     - 0
     - 0
     - 6,491.6 (50,776 cells, 396 of them spare)
     - SIGNOFF PASS under the release bars (29 passed, rebuilt and record passing); own scripts 9 of 9; results equal to run 27's; LEF byte-identical to release 1.2's

Up to run 04, setup is read at the slow corner and hold at the fast corner,
with ideal clocks, and the overflow is the global placer's final density
overflow. From run 05 on, the clocks are propagated, both corners are loaded
in one session, and the overflow is the global router's once there is one.
From run 07 on, the slack figures are the sign-off run's, setup at SS in
functional mode and hold at the worst mode and corner, and DRC is the
router's checker.

``signoff.csv`` holds the figures that ``signoff run --record`` wrote from
run 27's build, against which later runs are compared.
``crossing_skew.rpt`` is the crossing-skew report of run 27's final
database, and ``spare_cells.txt`` the spare-cell list, which equals run 19's
and run 27's. ``layout.png`` is the final layout of run 27.

.. image:: placed.png

The picture shows run 04 after detailed placement, coloured by top-level
instance, with the macros in grey.

.. image:: routed.png

The routed picture is the GDS of run 09.

.. image:: layout.png

The layout picture is run 27's final database, drawn by ``make -C flow
layout_picture`` with the cells coloured by unit, the spare groups marked
and the supply mesh left out.
