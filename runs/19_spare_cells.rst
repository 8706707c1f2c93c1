Run 19: spare cells
===================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit 2c9c2a8, with an empty HOME, rebuilt the block with the spare-cell
groups of the specification's "Spare cells" subsection. It is the record run
of the commit that changes the layout for release 1.2. The RTL, testbench,
constraints, pins and outline are those of release 1.1.

.. code-block:: none

   PASS  placement    4 of 4 items passed, 43 s
   PASS  slack        36 of 36 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 388 s
   PASS  gatesim      24 of 24 items passed, 721 s
   PASS  drc          3 of 3 items passed, 761 s
   FAIL  rebuilt      1 of 6 items passed, 1 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL qsmp (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

rebuilt failed as it must: the commit still carried release 1.1's views,
and the layout had changed. Every other check passed, with the goals of
release 1.2 judged. The views of run 19's final database were then built
with the early and late models (``make views`` of commit 2209ea7), read back
and held to flat timing (``check_views: PASS``), and committed with run 19's
``runs/signoff.csv``. ``signoff run --only rebuilt`` against those views and
run 19's build passed 11 of 11. The project's own scripts, run on run 19's
results from the project folder, passed 9 of 9, spare_cells among them.

Spare cells
-----------

The stage ran once the pins were placed, ahead of global placement:

.. code-block:: none

   [INFO FLW-0981] 30 keep-out boxes for spare cells
   [INFO FLW-0982] Spare lattice: rows 18.04 um apart, points 33.19 um apart in a row, radius 17.31 um
   [INFO FLW-0984] 44 spare groups, 36 from the lattice, 8 to cover the rest
   [INFO FLW-0985] 396 spare cells placed

The 30 keep-outs are 16 macro pin rooms, 8 table hold strips, the 2 gaps
behind the bank pairs and 4 pin-span bands. ``make -C flow spare_cells`` on
the final database:

.. code-block:: none

   44 groups, 396 spare cells, 50313 other placed cells
   0 spare cells in use
   largest distance from a placed cell to its nearest group: 17.98 um (output794 to spare_36), limit 20 um
   spare_cells: PASS

The placement check lists the 44 clock pins of the spare flops apart
(``check_setup lists 44 pins of spare cells``), and sign-off's constrained,
structure, equiv and gatesim checks passed with the spares in, with no
entry for them. A first placement in a scratch build, with the stage ahead
of the placement without pins, gave 42 groups and passed the placement
check and ``signoff run --early``. The review of the plan (findings S1 to S5
in the review table) moved the stage after pin placement, which kept the
west and east edge groups out of the ADC and east pin spans.

Cells by class
--------------

``flow/scripts/stage_cells.py`` on run 19's results, against run 17's:

.. list-table::
   :header-rows: 1

   * - class
     - run 17 (release 1.1)
     - run 19
   * - synthesized logic
     - 38,350
     - 38,350
   * - scan flops
     - 4,370
     - 4,370
   * - hold repair
     - 4,350
     - 4,358
   * - clock tree
     - 666
     - 637
   * - port buffers, scan port buffers, lockup latches
     - 156
     - 156
   * - placement repair
     - 1,747
     - 1,760
   * - tie cells
     - 682
     - 682
   * - spare cells
     - 0
     - 396
   * - placed
     - 50,321
     - 50,709
   * - fill
     - 59,487
     - 59,059

Without the spare cells 50,313 cells are placed, 8 fewer than in release
1.1. On the new placement the tree builder built the clk_core tree with one
level fewer: its 16 level-4 buffers drive the 224 leaf buffers directly,
where release 1.1 had 32 level-5 buffers between them, so the tree has 29
fewer cells and 15.5 ps less insertion delay at SS. ``route_eco`` swapped six flops to RVT in functional mode at
FF (hold 18.2 to 21.1 ps), the first run in which that path acted in a
whole sign-off run, and found nothing under 21 ps in shift mode.

Timing
------

The flow's ``hold_report`` and sign-off agree in every row:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - hold, flow (ps)
     - hold, sign-off (ps)
     - setup, flow (ps)
     - setup, sign-off (ps)
   * - func
     - SS
     - +37.0
     - +37.0
     - +132.0
     - +132.0
   * - func
     - TT
     - +30.1
     - +30.1
     - +319.2
     - +319.2
   * - func
     - FF
     - +21.1
     - +21.1
     - +360.1
     - +360.1
   * - shift
     - SS
     - +37.0
     - +37.0
     - +708.2
     - +708.2
   * - shift
     - TT
     - +30.1
     - +30.1
     - +786.7
     - +786.7
   * - shift
     - FF
     - +21.1
     - +21.1
     - +830.9
     - +830.9

Functional setup at SS fell from +139.7 to +132.0 ps, on the same endpoint
as in release 1.1 (``lanes[1].u_lane/tree[4].adders.source[108]``). On the
clock-tree databases, timed at SS with placement parasitics, that path read
+135.1 ps in run 16 and +125.5 ps in run 19. The capture clock arrives 7 ps
earlier, and the data path through the tap-select decode is 19 ps longer
(804.1 against 784.9 ps), with other cells chosen by the placement repair on
the new placement, and the launch clock 17 ps earlier. It stays above the
release target of +130 ps by 2.0 ps. Shift setup at SS rose from +706.6 to
+708.2 ps, because the mean clk_core register arrival in shift mode, which
the rst_ring_n budget counts from, moved from 233.3 to 227.9 ps (see "Run
20: release 1.2" for the path in both releases).

Figures that moved
------------------

``runs/signoff.csv`` as run 19 wrote it, against release 1.1's (run 16):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - run 19
     - why
   * - cell_area_um2
     - 6,441.47
     - 6,484.54
     - 46.2 um2 of spare cells; the rest of the cells lost 3.1 um2
   * - hold_slack_ns
     - 0.021331
     - 0.021087
     - new placement; route_eco keeps 21 ps at FF
   * - power_mw
     - 71.0122
     - 70.8733
     - standard cells 8.670 to 8.531 mW (clock 3.184 to 3.048, with 29
       fewer tree buffers); the spare cells only leak
   * - setup_slack_ns
     - 0.139658
     - 0.13198
     - new placement (above)
   * - wire_length_um
     - 234,440
     - 234,343
     - new placement and the spare groups' tie nets
   * - placed_cells_without_spares, spare_cells_pct
     - not recorded
     - 50,313, 0.781
     - the goals of release 1.2

The clock figures of the project's own scripts, against run 17: insertion
delay at SS 247.9 / 265.0 / 268.7 ps (clk_core / clk_div2 / clk_div4; was
263.4 / 263.8 / 266.7), skew 42.5 / 20.6 / 42.8 / 40.4 ps with clk_ring
(was 38.6 / 20.6 / 38.6 / 7.9), crossing skew 18.1 ps (16.0), clock-path
transition 52.6 / 44.4 / 42.5 ps at SS / TT / FF (52.7 / 37.0 / 31.1). The
worst transition at TT and FF is at the input of ``clkbuf_leaf_76`` of the
clk_core tree, below the 54 ps release target and the 60 ps limit. Its
driver, the level-4 BUFx12 ``clkbuf_4_5_0``, feeds 21 leaf buffers of the
ADC band over 77 um of wire, and clkbuf_leaf_76 is its farthest load, by
the west core edge. In release 1.1 no level-4 net had more than 4 loads or
30 um of wire; the missing fifth level is the cause. The ring tree's earliest register,
``u_core_port/cfg_wdata[14]``, is clocked 32 ps before the mean of the ring
port registers in functional mode and 42 ps before that of the clk_core
port registers in shift mode at SS, which is sign-off's largest port
register skew, 42.0 ps against a bar of 500 ps (release 1.1: 14.9 ps). The static drop is
unchanged at 1.74% (VDD) and 1.88% (VSS).
