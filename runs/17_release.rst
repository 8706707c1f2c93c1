Run 17: release 1.1
===================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean clone of
commit dd83243, with an empty HOME, took 2 h 48 min at 8 threads, with run 18 beside it on the same
machine. Commit dd83243 carries run 16's views under ``views/`` and its figures in
``runs/signoff.csv``, with no pending row, and its flow, constraints and RTL
are those of commit 1623eac, the last commit that changed the layout.

.. code-block:: none

   check_views: PASS
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  electrical   13 of 13 items passed, 163 s
   PASS  slack        36 of 36 items passed, 170 s
   PASS  lvs          7 of 7 items passed, 304 s
   PASS  drc          3 of 3 items passed, 850 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS qsmp: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   8 passed, 0 failed

report.json gives ``"release": true`` and an empty ``not_run`` list, and
the goals of release 1.1 (placed cells, cell area, power) were judged under
goals. lock is N/A in the clone, which lies outside the project folder;
``signoff lock`` in the project folder gives LOCK PASS. frozen, antenna,
levels and faults have nothing to judge in this block, as in release 1.0.

Record and reproduction
-----------------------

Run 18 was started beside run 17: ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` from a second clean clone of the same commit. It
ended in ``SIGNOFF PASS qsmp: 28 passed`` (record is N/A while it records)
and passed the project's own scripts 8 of 8, and the ``runs/signoff.csv``
that it wrote is byte-identical to the committed one, which run 16 wrote.
The record of release 1.1 therefore stands on a clean-checkout record run
of the release commit. Every flow result of runs 17 and 18 has the same
checksum but the GDS and SPEF, which differ in their date stamps only.

Of the 48 results that the flow wrote in run 17, from the synthesized
netlist to the final database, 40 have the checksum of the same file in
run 16, whose files up to ``3_place`` are run 14's. Five stage SDCs
(``1_synth.sdc`` to ``4_cts.sdc``) hold the same lines, with the two derate
lines of each macro type written in the other order. The GDS files and the
SPEF differ in their date stamps only: with the library and structure dates
left out, all 7,081,717 GDS records are equal, and the SPEF's only
differing line is its DATE. The views built by ``make views`` equal the
committed ones (rebuilt), and the crossing-skew report and the layout
picture that ``make -C flow layout_picture`` drew from run 17's final
database are byte-identical to the committed ones. The flow therefore
repeats exactly at 8 threads, and the figures below are run 17's, equal to
run 16's.

The figures of ``runs/signoff.csv`` that moved against release 1.0's
(written by run 11):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - why
   * - cell_area_um2
     - 6,836.65
     - 6,441.47
     - 2,824 fewer hold cells, most of them HB1xp67 in place of BUFx2 and
       HB4xp67, and no dummy loads in the clock tree
   * - power_mw
     - 71.894
     - 71.012
     - clock power 3.971 to 3.184 mW without the dummy loads, and smaller
       hold cells; the macros' 62.342 mW is unchanged
   * - hold_slack_ns
     - 0.023328
     - 0.021331
     - one repair at 26 ps on the estimate instead of two, the second at
       30 ps; the worst path, u_xfer slot_data into pair_data (clk_core to
       clk_div2 in func mode), carries no repair cell
   * - setup_slack_ns
     - 0.138412
     - 0.139658
     - the same worst path (lanes[1] tap_select into the adder tree), on
       the new clock tree
   * - wire_length_um
     - 238,956
     - 234,440
     - fewer cells to wire

The other figures (throughput, synthesized cells, outline, exceptions,
timed endpoints, period) did not move.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is run 12 (commit ad9d801). Timing is sign-off's, from
report.json; the flow's ``hold_report`` gave the same hold in every mode
and corner in both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 12)
     - release 1.1 (run 17)
   * - placed cells (goal at most 51,000)
     - 53,620
     - 50,321
   * - cell area (goal below 6,836.65 um2)
     - 6,836.6 um2 (58.8%)
     - 6,441.5 um2 (56.4%)
   * - power at TT, estimate (goal below 71.894 mW)
     - 71.894 mW
     - 71.012 mW
   * - standard cells: clock / sequential / combinational
     - 3.971 / 3.746 / 1.836 mW (9.552)
     - 3.184 / 3.737 / 1.749 mW (8.670)
   * - macros
     - 62.342 mW
     - 62.342 mW
   * - setup func SS / TT / FF
     - +138.4 / +294.3 / +341.4 ps
     - +139.7 / +337.6 / +372.9 ps
   * - setup shift SS / TT / FF
     - +716.3 / +790.9 / +832.5 ps
     - +706.6 / +786.0 / +829.5 ps
   * - hold func SS / TT / FF
     - +62.6 / +40.0 / +25.6 ps
     - +41.3 / +31.8 / +21.3 ps
   * - hold shift SS / TT / FF
     - +62.6 / +40.0 / +23.3 ps
     - +41.3 / +31.8 / +21.3 ps
   * - clock-path transition SS / TT / FF
     - 58.7 / 55.6 / 55.2 ps
     - 52.7 / 37.0 / 31.1 ps
   * - insertion clk_core / clk_div2 / clk_div4, SS
     - 255.9 / 247.4 / 260.5 ps
     - 263.4 / 263.8 / 266.7 ps
   * - skew clk_core / clk_div2 / clk_div4 / clk_ring, SS
     - 32.0 / 15.1 / 27.3 / 3.3 ps
     - 38.6 / 20.6 / 38.6 / 7.9 ps
   * - crossing skew, worst
     - 21.3 ps
     - 16.0 ps (FF, clk_core to clk_div4)
   * - port register skew, worst
     - 22.9 ps
     - 14.9 ps
   * - static IR drop, estimate
     - 1.74% VDD, 1.88% VSS
     - 1.74% VDD, 1.88% VSS
   * - wire
     - 238,956 um
     - 234,440 um
   * - SLVT share
     - 0.13%
     - 0.00%
   * - timing models against flat timing
     - worst 1.8 ps
     - worst 1.8 ps (func SS)

The targets of release 1.1 are met: 50,321 placed cells, 6,441.5 um2 and
71.012 mW under sign-off's goals, hold at least the flow's 20 ps in every
mode and corner, setup +139.7 ps (func) and +706.6 ps (shift) at SS against
+130 and +700 ps, and a clock-path transition of at most 52.7 ps at SS
against 54 ps. The skew of clk_core and clk_div4 grew because the macros
are now the earliest sinks of their domains. Setup in shift mode lost
9.7 ps on the same worst path as in release 1.0, rst_ring_n into the ring
reset synchronizer, whose cause was not analysed.

Cells by stage
--------------

``make -C flow stage_cells`` on run 17's databases, six of its stages
shown. Fill, taps and end caps are not placed cells. The table after it sets
the final counts against release 1.0's (run 12, from "Run 13: hold repair
at its causes").

.. code-block:: none

   class                           1_synth  3_4_place_resized            4_1_cts   5_1_grt_eco_func  5_1_grt_eco_shift            6_final
   synthesized                       48068              38350              38350              38350              38350              38350
   scan flops                            0               4370               4370               4370               4370               4370
   hold repair                           0                  0                  0               4243               4350               4350
   clock tree                            0                  0                666                666                666                666
   port buffers                          0                145                145                145                145                145
   scan port buffers                     0                  0                  8                  8                  8                  8
   lockup latches                        0                  3                  3                  3                  3                  3
   placement repair                      0               1747               1747               1747               1747               1747
   tie cells                            28                682                682                682                682                682
   other                                 0                  0                  0                  0                  0                  0
   placed                            48096              45297              45971              50214              50321              50321
   taps and end caps                     0               3628               3628               3628               3628               3628
   fill                                  0                  0                  0                  0                  0              59487

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (run 12)
     - release 1.1 (run 17)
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
     - 1,747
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
     - 4,243
   * - hold, shift repair at FF
     - 60
     - 107
   * - hold, RVT swaps after the detailed route
     - (no such stage)
     - 0 (swaps change no count)
   * - placed
     - 53,620
     - 50,321
   * - fill; taps and end caps
     - 57,717; 3,628
     - 59,487; 3,628

Hold cells by the endpoints they serve
--------------------------------------

``make -C flow hold_cells`` on the final database, functional mode at FF.
"hold" is the mean library hold time at the class's worst endpoints and
"delay" the mean delay at FF of one cell there with its wire. Shift mode
classes 71 cells as table inputs, since there the ring-side registers write
the tables on clk_core; the total is the same.

.. code-block:: none

   class             cells chains endpoints   hold (ps)  delay (ps)  slack (ps)  masters
   table                27     27        39        34.9        19.3        23.6  HB1xp67_ASAP7_75t_R 24 HB2xp67_ASAP7_75t_R 3
   bank                116    108       226        31.1        20.7        22.2  HB1xp67_ASAP7_75t_R 114 HB2xp67_ASAP7_75t_R 2
   port                 96     58        58         0.0        27.3           -  HB1xp67_ASAP7_75t_R 38 HB2xp67_ASAP7_75t_R 2 HB3xp67_ASAP7_75t_R 48 HB4xp67_ASAP7_75t_R 8
   crossing              8      8        16         4.6        17.5        25.1  HB1xp67_ASAP7_75t_R 8
   scan_other_leaf    2338   2188      2237         4.7        18.6        22.6  HB1xp67_ASAP7_75t_R 2113 HB2xp67_ASAP7_75t_R 209 HB3xp67_ASAP7_75t_R 14 HB4xp67_ASAP7_75t_R 2
   scan_same_leaf     1619   1616      1671         4.8        17.0        25.4  HB1xp67_ASAP7_75t_R 1619
   rest                146    139       143         4.6        19.7        23.8  HB1xp67_ASAP7_75t_R 128 HB4xp67_ASAP7_75t_R 11 HB3xp67_ASAP7_75t_R 6 HB2xp67_ASAP7_75t_R 1
   total              4350

.. list-table::
   :header-rows: 1

   * - class
     - requirement that drives it
     - release 1.0 cells
     - release 1.1 cells (chains)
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
     - 31.1
     - 20.7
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
     - 17.5
   * - scan inputs, launch on another leaf
     - clock-to-Q against SI hold and the leaf skew
     - 3,180
     - 2,338 (2,188)
     - 4.7
     - 18.6
   * - scan inputs, launch on the same leaf
     - clock-to-Q against SI hold
     - 1,926
     - 1,619 (1,616)
     - 4.8
     - 17.0
   * - the rest
     - same-clock logic paths
     - 716
     - 146 (139)
     - 4.6
     - 19.7
   * - total
     -
     - 7,174
     - 4,350
     -
     -

The repair cells were chosen by the figures in "Run 13: hold repair at its
causes", section "Results": HB1xp67 gives a BUFx2's delay in 80% of its
area and 38% of its leakage. The repair margin stays at 26 ps on the
global-route estimate. ``make -C flow hold_estimate`` on run 17 measured
the estimate against the extraction on the repaired endpoints at FF:

.. code-block:: none

   func FF: 3925 repaired endpoints, estimate minus extracted mean 1.44 ps, 99th percentile 3.99 ps, largest 22.69 ps; lowest extracted 22.6 ps at u_extract/accumulator[51]$_DFF_P_/SI
   shift FF: 3929 repaired endpoints, estimate minus extracted mean 1.44 ps, 99th percentile 4.00 ps, largest 23.90 ps; lowest extracted 22.6 ps at u_extract/accumulator[51]$_DFF_P_/SI

That is run 13's figure within 0.1 ps, so the reasoning that set the
margin on run 13 still holds: 24 ps, which the 99th percentile alone would
allow, would have left a path of run 13 under 20 ps. The block's lowest hold, 21.3 ps at
FF, is on a path that the repair did not touch
(``u_xfer/slot_data[0][1]`` to ``u_xfer/pair_data[9]``, a crossing into
clk_div2).

The RVT swap of ``route_eco``
-----------------------------

Run 17 needed no swap (worst hold 21.3 ps at FF, above the stage's 21 ps).
The swap path was exercised on a copy of run 16's routed database in a
clean clone of commit e2b9cb6 (the flow of dd83243), with the stage's
margin raised to 24 ps for the test only: ``make -C flow route_eco final
QSMP_ROUTE_HOLD_MARGIN=24 NUM_CORES=4``. It swapped 34 flops in func mode
and 2 in shift mode from LVT to RVT (35 SDFHx1, one DFFHQNx1), and the worst
hold at FF went from 21.3 to 24.0 ps in both modes, with setup unchanged.
``signoff run --only`` with the layout and timing checks then read that
final database:

.. code-block:: none

   PASS  placement    4 of 4 items passed, 67 s
   PASS  lvs          7 of 7 items passed, 308 s
   PASS  equiv        6 of 6 items passed, 594 s
   PASS  electrical   13 of 13 items passed, 612 s
   PASS  parasitics   3 of 3 items passed, 618 s
   PASS  slack        36 of 36 items passed, 619 s
   PASS  routing      6 of 6 items passed, 893 s
   PASS  clocks       19 of 19 items passed, 921 s
   PASS  drc          3 of 3 items passed, 1530 s
   SIGNOFF PARTIAL qsmp (not signed off): 9 passed

That layout is a test of the stage, not a release candidate, and the
checks that need no layout, the views and the goals were not run on it.

What was not run or not met
---------------------------

- The three control mutants still survive the bench; each is proven
  equivalent at its unit's ports by ``make formal``, under the assumptions
  listed in tests/formal/README.rst.
- Power and IR drop remain estimates on abstract, typical-only macro
  models, and timing through the macros uses their typical view at every
  corner, derated by 10%.
- The 1 ps that ``route_eco`` leaves above the flow's 20 ps for the final
  stage's fill was not measured on its own. In run 16 and in the swap test
  the stage's hold at FF on the extracted route (21.3 and 24.0 ps) and
  sign-off's on the final layout (21.33 and 24.02 ps) agree to 0.1 ps.
- Nearly every scan input still carries one hold cell (3,957 of 4,350).
- Capture with scan_en low was neither simulated nor run through ATPG.
