Run 13: hold repair at its causes
=================================

Release 1.0 placed 53,620 cells against the specification's "about
50,000", and 7,174 of them were hold cells (4,577 BUFx2_ASAP7_75t_R and
2,597 HB4xp67_ASAP7_75t_R). This run takes the placement of run 12, which a
clean checkout reproduces exactly, and runs the clock tree, global route,
hold repair and detailed route again with the changes below. Its
databases up to ``3_place`` are run 12's, with their dates renewed so that
make kept them. Run 14 then built the same commit from a clean checkout
with ``--record`` and reproduced this run's clock tree database exactly.

Where the cells came from
-------------------------

``make -C flow stage_cells`` counts the instances of each stage's database
by class (``flow/scripts/stage_cells.py``). Nearly all of run 12's hold
cells came from two repairs: 4,536 at the clock tree stage, with both
corners loaded and a 20 ps margin on placement estimates, and 2,537 more in
the functional hold repair at global route, which worked to 30 ps. The
global route stage's own repair added 41 and the shift-mode repair 60.

``make -C flow hold_cells`` classes each chain of hold cells in the final
database by the endpoints that its worst paths reach, at FF
(``flow/scripts/hold_cells.tcl``). "hold" is the mean library hold time at
those endpoints, "delay" the mean delay of one repair cell there.

Candidates
----------

Each of the following went into this one run, or was left out, for the
reason given.

- Repair once, one mode and corner at a time. The clock tree stage no longer
  repairs hold (``cts_post.tcl`` repairs setup only), and the global route
  stage's own repair gets an unreachable hold margin. Hold is repaired only
  in ``eco_hold.tcl``, at FF for each mode with its own constraints, on the
  global-route estimate. Taken: the two repairs of run 12 stacked a BUFx2 on
  a path at the clock tree stage and an HB4xp67 on the same path at global
  route, where one cell would have served.
- The repair cell. The repair inserts one kind of cell per call, the one
  with the most delay per area, and chains it until the path meets the
  margin. The cells are now offered one at a time, HB4xp67 first, each
  against the margin less the FF delay of the next smaller cell, so that a
  path short by 5 ps gets one HB1xp67 and a path short by 40 ps one HB4xp67.
  Taken; the candidates are in the table below.
- The repair margin. On run 12's repaired endpoints, the global-route
  estimate read 1.7 ps above the extracted hold slack on average, 5.7 ps
  (func) and 6.6 ps (shift) at the 99th percentile and 13.9 ps at most, at
  FF (``make -C flow hold_estimate``). The margin went from 30 to 26 ps.
  Taken; this run's own figure is below.
- The macros' clock. The macro inputs need 50 ps of hold, and the macros
  were the latest sinks of their domains. The macro's own clock buffer now
  hangs one tree level higher where that keeps it within 65 ps of the
  domain's latest register at SS, which put every table and bank a level up.
  Setup into the macros had 348 ps (tables) and 2.4 ns (banks) to spare at
  SS in run 12, and their read data reach the registers 189 ps or more after
  the clock at FF, so neither side is short. Taken; the macro paths before
  and after are below. A first try let the buffers climb to the top of the
  tree: the eight bank buffers and their wires on the clk_div4 root net
  slowed that tree by 200 ps and the crossing skew reached 328 ps, so the
  climb stops one level up.
- Scan order. A chain link from flop A to flop B gains hold slack by the
  amount that A's clock arrives after B's. Along a chain these gains add up
  to the first flop's arrival less the last one's, which the 35 ps skew of
  a domain bounds, so no order can give the 4,000 links that are short by
  a few ps their few ps each. Links within one leaf and across leaves were
  short alike (run 12: 1,593 and 2,167 chains of hold cells). Rejected; the
  eight chains and their lockup latches stay as they were.
- Dummy loads. The tree builder's 480 dummy load cells (``clkload``) even
  out the leaf loads for a few ps of skew, against an 80 ps skew target, and
  cost area and clock power. Taken (``-dont_use_dummy_load``).
- The root net's transition. The root buffer sits at the clk_core pin on the
  south edge, and its one net ran 45 um up to the tree's first buffer and
  both divider gates, which gave the div2 gate 58.7 ps at SS. A second
  BUFx16f at the centre of those three loads (``clk_core_trunk_buffer``)
  now drives them over short wires. Taken.

Results
-------

Cells by stage, from ``make -C flow stage_cells`` on each run's databases.
Fill, taps and end caps are not placed cells.

.. list-table::
   :header-rows: 1

   * - class
     - run 12
     - run 13
   * - synthesized, after placement's buffer removal
     - 38,350
     - 38,350
   * - scan flops (swapped, not added)
     - 4,370
     - 4,370
   * - tie cells
     - 682
     - 682
   * - port buffers, scan port buffers, lockup latches
     - 145, 8, 3
     - 145, 8, 3
   * - placement and timing repair
     - 1,743
     - 1,759
   * - clock tree
     - 1,145 (480 of them dummy loads)
     - 666
   * - hold, clock tree stage
     - 4,536
     - 0
   * - hold, global route stage
     - 41
     - 0
   * - hold, func repair at FF
     - 2,537
     - 4,244
   * - hold, shift repair at FF
     - 60
     - 106
   * - placed
     - 53,620
     - 50,333
   * - fill; taps and end caps
     - 57,717; 3,628
     - 59,468; 3,628

Hold cells of the final database by the endpoints they serve, at FF in
functional mode (``make -C flow hold_cells``). Shift mode classes a few more
chains as table inputs, since there the ring-side registers write the
tables on clk_core.

.. list-table::
   :header-rows: 1

   * - class
     - requirement
     - run 12 cells
     - run 13 cells (chains)
     - hold (ps)
     - delay of one cell (ps)
   * - table inputs
     - the macro's 50 ps hold
     - 89
     - 27 (27)
     - 34.9
     - 19.3
   * - bank inputs
     - the macro's 50 ps hold
     - 951
     - 116 (108)
     - 31.9
     - 20.8
   * - ports
     - input and output budgets
     - 229
     - 96 (58)
     - 0
     - 27.3
   * - crossings
     - skew between the clk_core and divided trees
     - 83
     - 8 (8)
     - 4.6
     - 17.6
   * - scan inputs, launch on another leaf
     - clock-to-Q against SI hold and the leaf skew
     - 3,180
     - 2,339 (2,189)
     - 4.7
     - 18.6
   * - scan inputs, launch on the same leaf
     - clock-to-Q against SI hold
     - 1,926
     - 1,618 (1,616)
     - 4.8
     - 17.0
   * - the rest
     - same-clock logic paths
     - 716
     - 146 (139)
     - 4.6
     - 19.6
   * - total
     -
     - 7,174
     - 4,350
     -
     -

"hold" is the mean library hold time at the class's worst endpoints, and
"delay" the mean delay of one cell there with its wire, in run 13. A macro
input is held by the macro's own 50 ps; the mean falls below that where a
chain's worst endpoint is a register further down. Nearly all scan inputs
still need one cell: an SDFHx1 reaches the next flop's SI with 10 to 20 ps
of hold slack at FF on one leaf, short of the 20 ps margin by a few ps.

The candidate repair cells, RVT, from the kit's Liberty. The FF delay is
given for two loads that span one scan input with its wire.

.. list-table::
   :header-rows: 1

   * - cell
     - FF delay, 10 ps in, 1 fF (ps)
     - FF delay, 20 ps in, 2 fF (ps)
     - area (um2)
     - leakage at TT (pW)
   * - BUFx2_ASAP7_75t_R
     - 15.0
     - 19.0
     - 0.0729
     - 136
   * - HB1xp67_ASAP7_75t_R
     - 16.4
     - 23.3
     - 0.0583
     - 51
   * - HB2xp67_ASAP7_75t_R
     - 25.4
     - 33.1
     - 0.0729
     - 42
   * - HB3xp67_ASAP7_75t_R
     - 35.6
     - 43.5
     - 0.0875
     - 40
   * - HB4xp67_ASAP7_75t_R
     - 46.9
     - 55.0
     - 0.1021
     - 40

HB1xp67 gives a BUFx2's delay in 80% of its area and 38% of its leakage, and
its input loads the driver with 0.32 fF against 0.53. The hold repair of
run 13 used 3,962 HB1xp67, 216 HB2xp67, 58 HB3xp67 and 8 HB4xp67 in func
mode, and 82, 1, 10 and 13 in shift mode. None of the five pins over the
transition limit that sign-off found on this layout (run 14) is on a hold
cell's net; they are loads of scan_en's port buffer. The detailed route
ended with no violation.

The repair margin, measured on this run's repaired endpoints at FF (``make
-C flow hold_estimate``): the global-route estimate read 1.43 ps above the
extracted slack on average, 3.89 ps at the 99th percentile and 22.7 ps at
most (3,926 endpoints in func, 3,930 in shift). The lowest extracted hold of
the block is 21.2 ps at FF in both modes, 1.2 ps above the flow's 20 ps, on
a path whose estimate read at least 26 ps. A margin of 24 ps, which the 99th
percentile alone would allow, would have left that path under 20 ps, so the
margin stays at 26 ps.

Macro paths, worst slack in ps, run 12 against run 13, from a session of
each mode and corner on the final database with the flow's SPEF:

.. list-table::
   :header-rows: 1

   * - path
     - run 12
     - run 13
   * - setup into the tables, func SS
     - +348.2
     - +399.0
   * - setup from the tables, func SS
     - +444.8
     - +477.8
   * - setup into the banks, func SS
     - +2,416.4
     - +2,646.6
   * - setup from the banks, func SS
     - +2,644.0
     - +2,672.7
   * - hold into the tables, func FF / shift FF
     - +30.1 / +23.3
     - +25.5 / +24.7
   * - hold into the banks, FF
     - +26.2
     - +21.5
   * - hold from the tables, FF
     - +189.3
     - +173.8
   * - hold from the banks, FF
     - +192.9
     - +188.4

The macro inputs now meet hold with 143 cells where run 12 needed 1,040, at
the price of their spare hold slack, which the repair used to set at 26 ps
and more.

Clocks and timing of the final database (flow ``hold_report`` and the
project's own clock scripts):

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - hold func SS / TT / FF
     - +62.6 / +40.0 / +25.6
     - +41.3 / +31.7 / +21.2
   * - hold shift SS / TT / FF
     - +62.6 / +40.0 / +23.3
     - +41.3 / +31.7 / +21.2
   * - setup func / shift at SS
     - +138.4 / +716.3
     - +136.8 / +708.7
   * - insertion clk_core / clk_div2 / clk_div4 at SS
     - 255.9 / 247.4 / 260.5
     - 263.6 / 263.1 / 266.6
   * - skew clk_core / clk_div2 / clk_div4 / clk_ring at SS
     - 32.0 / 15.1 / 27.3 / 3.3
     - 38.6 / 20.7 / 39.0 / 7.6
   * - crossing skew, worst
     - 21.3
     - 15.8
   * - clock-path transition SS / TT / FF
     - 58.7 / 55.6 / 55.2
     - 52.6 / 37.0 / 31.0

The worst clock-path transition is now at the bank clock buffers' outputs
(52.6 ps at SS), under the 54 ps that release 1.1 asks. The trunk buffer
added about 9 ps of insertion delay to every tree, and the macros, now the
earliest sinks, widen the skew of clk_core and clk_div4.

Area and power, from ``signoff run --only placement,power`` on this run's
final database (the power figures are estimates on the macros' abstract,
typical-only models, at TT, with the bench's workload activity):

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - placed cells
     - 53,620
     - 50,333
   * - cell area (um2), utilization
     - 6,836.6, 58.8%
     - 6,445.0, 56.5%
   * - power (mW)
     - 71.894
     - 71.013
   * - standard cells: clock / sequential / combinational (mW)
     - 3.971 / 3.746 / 1.836 (9.552)
     - 3.183 / 3.737 / 1.751 (8.671)
   * - macros (mW)
     - 62.342
     - 62.342

The standard cells draw 0.88 mW (9%) less, most of it in the clock network,
which lost the dummy loads, and in the hold cells' smaller input load.

What was not run or not met
---------------------------

- The whole sign-off ran on this layout in run 14, from a clean checkout,
  and failed the data transition limit at FF on scan_en's port buffer (see
  that record). This run's own figures come from the flow's reports, the
  project's clock scripts and the two sign-off checks named above.
- The repair margin was measured on this run and left at 26 ps, for the
  reason above; no run tried 24 ps.
- Scan order was not changed, for the reason above, so nearly every scan
  input keeps one hold cell.
