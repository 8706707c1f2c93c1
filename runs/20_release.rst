Run 20: release 1.2
===================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean clone of
commit 2209ea7, with an empty HOME, took 2 h 05 min at 8 threads. Commit
2209ea7 carries run 19's views under ``views/`` (the LEF and an early and a
late Liberty library for each mode and corner) and run 19's figures in
``runs/signoff.csv``, with no pending row. Its flow, constraints and RTL are
those of commit 2c9c2a8, the commit that changed the layout, whose
clean-checkout record run is run 19.

.. code-block:: none

   check_views: PASS
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  electrical   13 of 13 items passed, 145 s
   PASS  slack        36 of 36 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  lvs          7 of 7 items passed, 227 s
   PASS  drc          3 of 3 items passed, 684 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS qsmp: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   9 passed, 0 failed

The goals item lines:

.. code-block:: none

   placed_cells_without_spares 50313 (at most 51000)
   spare_cells_pct 0.78093 (at most 1.2)
   cell_area_um2 6484.5 (at most 6836.6)
   power_mw 70.873 (at most 71.893)

report.json gives ``"release": true`` and an empty ``not_run`` list, and
the goals of release 1.2 (placed cells without the spares, the spare share,
cell area, power) were judged under goals. lock is N/A in the clone, which
lies outside the project folder; ``signoff lock`` in the project folder
gives LOCK PASS. frozen, antenna, levels and faults have nothing to judge in
this block, as in releases 1.0 and 1.1.

Reproduction
------------

Of the 48 results that the flow wrote in run 20, from the synthesized
netlist to the final database, 45 have the checksum of the same file in
run 19. The two GDS files and the SPEF differ in their date stamps only:
with the library and structure dates left out, all 7,100,395 GDS records
are equal, and the SPEF's only differing line is its DATE. The views that
run 20's ``make views`` built equal the committed ones byte for byte (the
LEF and the ten libraries), so rebuilt passed, and the figures that
sign-off read lie within 2% of the ``runs/signoff.csv`` that run 19 wrote
(record). The project's own scripts gave every figure that they gave on run
19's database, and the spare-cell list, the crossing-skew report and the
layout picture drawn from run 20's final database are byte-identical to the
committed ones. The figures below are therefore run 20's, equal to run
19's.

Release 1.1 against release 1.2
-------------------------------

Release 1.1 is run 17 (commit dd83243). Timing is sign-off's, from
report.json; the flow's ``hold_report`` gave the same hold and setup in
every mode and corner in both runs. Clock figures are the project's own
scripts'.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 17)
     - release 1.2 (run 20)
   * - placed cells without spares (goal at most 51,000)
     - 50,321
     - 50,313
   * - spare cells, tie cells included (goal at most 1.2%)
     - none
     - 396 in 44 groups (0.78%)
   * - placed cells in all
     - 50,321
     - 50,709
   * - hold cells / clock tree cells / placement repair
     - 4,350 / 666 / 1,747
     - 4,358 / 637 / 1,760
   * - cell area (goal below 6,836.65 um2)
     - 6,441.5 um2 (56.4%)
     - 6,484.5 um2 (56.7%), 46.2 um2 of it spare
   * - power at TT, estimate (goal below 71.894 mW)
     - 71.012 mW
     - 70.873 mW
   * - standard cells: clock / sequential / combinational
     - 3.184 / 3.737 / 1.749 mW (8.670)
     - 3.048 / 3.735 / 1.748 mW (8.531)
   * - macros
     - 62.342 mW
     - 62.342 mW
   * - setup func SS / TT / FF
     - +139.7 / +337.6 / +372.9 ps
     - +132.0 / +319.2 / +360.1 ps
   * - setup shift SS / TT / FF
     - +706.6 / +786.0 / +829.5 ps
     - +708.2 / +786.7 / +830.9 ps
   * - hold func SS / TT / FF
     - +41.3 / +31.8 / +21.3 ps
     - +37.0 / +30.1 / +21.1 ps
   * - hold shift SS / TT / FF
     - +41.3 / +31.8 / +21.3 ps
     - +37.0 / +30.1 / +21.1 ps
   * - clock-path transition SS / TT / FF (target 54 ps at SS)
     - 52.7 / 37.0 / 31.1 ps
     - 52.6 / 44.4 / 42.5 ps
   * - insertion clk_core / clk_div2 / clk_div4, SS
     - 263.4 / 263.8 / 266.7 ps
     - 247.9 / 265.0 / 268.7 ps
   * - skew clk_core / clk_div2 / clk_div4 / clk_ring, SS
     - 38.6 / 20.6 / 38.6 / 7.9 ps
     - 42.5 / 20.6 / 42.8 / 40.4 ps
   * - crossing skew, worst
     - 16.0 ps
     - 18.1 ps (SS, clk_core to clk_div2)
   * - port register skew, worst
     - 14.9 ps
     - 42.0 ps (shift SS, bar 500 ps)
   * - static IR drop, estimate
     - 1.74% VDD, 1.88% VSS
     - 1.74% VDD, 1.88% VSS
   * - wire
     - 234,440 um
     - 234,343 um
   * - SLVT share
     - 0.00%
     - 0.00%
   * - largest distance from a placed cell to a spare group
     - no spares
     - 17.98 um (limit 20)
   * - timing models against flat timing
     - worst 1.8 ps, late clock-to-output only, no derate
     - worst 0.001 ps, early and late, none optimistic

The targets of release 1.2 are met: 50,313 placed cells besides 396 spare
cells (0.78%), 6,484.5 um2 and 70.873 mW under sign-off's goals, every
placed cell within 17.98 um of a spare group, hold at least the flow's
20 ps in every mode and corner with flow and sign-off equal, setup
+132.0 ps (func) and +708.2 ps (shift) at SS against +130 and +700 ps, a
clock-path transition of at most 52.6 ps at SS against 54 ps, and every
model figure within 0.001 ps of derated flat timing. The causes of the
moved figures are in "Run 19: spare cells".

Model differences
-----------------

Release 1.2's libraries against release 1.1's single models, in ps
(release 1.2 less release 1.1), over every pin of each mode and corner,
each table read at the constraints' port load plus the pin's own
capacitance as ``check_views.py`` reads it. Release 1.1 gave clock-to-output
for the late side only, so the early figures are set against that late one.
The early and late libraries of a pair carry the same setup, hold and clock
tree arcs.

.. list-table::
   :header-rows: 1

   * - model
     - input setup
     - input hold
     - late clock-to-output
     - early clock-to-output
     - clock tree arcs
   * - func SS
     - +4.8 to +93.1
     - -31.1 to +27.9
     - -18.1 to +40.2
     - -73.3 to -6.9
     - -33.6 to +13.9
   * - func TT
     - +6.0 to +51.1
     - -18.0 to +17.8
     - -12.5 to +28.3
     - -53.1 to -4.4
     - -22.8 to +8.2
   * - func FF
     - +5.6 to +33.3
     - -10.6 to +13.1
     - -9.3 to +21.4
     - -41.1 to -2.7
     - -16.8 to +6.7
   * - shift SS
     - +4.8 to +103.5
     - -31.1 to +27.9
     - -18.1 to +40.2
     - -73.3 to -12.5
     - -34.0 to +13.9
   * - shift FF
     - +5.6 to +34.7
     - -10.9 to +13.1
     - -9.3 to +21.4
     - -41.1 to -7.6
     - -18.9 to +1.8

The derates account for most of it: setup rises at every input, by up to
103.5 ps at ring_in_valid in shift mode, and the early clock-to-output lies
up to 73.3 ps (scan_out[0], SS) before the late one that release 1.1 gave.
The layout moved the rest. Hold at the inputs now reaches at most 122.0 ps
at SS (scan_in[6]) and 84.4 ps at FF (scan_in[4]), still below the mean
clock arrival of 218.6 and 134.6 ps. Against run 19's derated flat timing,
every figure of every library lies within 0.001 ps, and none is optimistic
by more than 0.001 ps, in each library and in OpenSTA's reading of each
pair (``check_views: PASS``).

Hold cells by class
-------------------

``make -C flow hold_cells`` on run 19's final database, functional mode at
FF, against run 17's. The classes are those of "Run 13: hold repair at its
causes", with the spare cells as a class of their own: no hold cell stands
before a spare cell.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 (run 17)
     - release 1.2 (run 19)
   * - spare cells
     - none
     - 0
   * - table inputs
     - 27
     - 14
   * - bank inputs
     - 116
     - 119
   * - ports
     - 96
     - 111
   * - crossings
     - 8
     - 14
   * - scan inputs, launch on another leaf
     - 2,338
     - 2,441
   * - scan inputs, launch on the same leaf
     - 1,619
     - 1,532
   * - rest
     - 146
     - 127
   * - total
     - 4,350
     - 4,358

Shift-mode setup
----------------

Release 1.1 left the 9.7 ps that shift-mode setup lost at SS against
release 1.0 (+716.3 to +706.6 ps) without a cause. The path is the same in
all three releases: rst_ring_n through its port buffer ``input742`` into
``u_clkgen/ring_reset_sync/first_n``. It is bounded by ``set_max_delay
-ignore_clock_latency 1000``, and its input delay of 0 counts from
``at_mean_arrival clk_core``, the late arrival at the register nearest the
mean clock arrival of the 4,398 clk_core register clock pins. The capture
flop's own clock does not enter the check, so the slack follows that mean
one for one. Re-timed at SS on each release's final database and SPEF, both
paths reproduce sign-off's slack to the digit:

.. list-table::
   :header-rows: 1

   * - element (ps)
     - release 1.0 (run 12)
     - release 1.1 (run 17)
     - change of slack
   * - mean clk_core register arrival
     - 222.83
     - 233.30
     - -10.48
   * - reference register's late arrival less that mean
     - 18.07
     - 18.68
     - -0.62
   * - port net and buffer input742, net to the flop
     - 29.55
     - 28.24
     - +1.31
   * - setup time of first_n
     - 13.24
     - 13.14
     - +0.10
   * - slack
     - +716.32
     - +706.63
     - -9.69

The whole loss came from the mean arrival, which moved 10.5 ps later with
release 1.1's clock tree changes: the clk_core trunk buffer, the ring clock
mux on the trunk net, the macro clock buffers one level up and no dummy
loads (commit b26798f, first signed off by run 14 at +708.7 ps). The port,
its buffer and the flop stand at the same places in both layouts, no hold
cell was added on the path, and the SDC, derates and uncertainty are the
same. In release 1.2 the mean is 227.9 ps and the slack +708.2 ps. The
margin to the +700 ps target is therefore set by the clk_core tree's mean
latency, and any change that makes it later takes slack from this path one
for one.

Layout and spare cells
----------------------

.. image:: layout.png
   :width: 600

The picture is run 19's final database, drawn by ``make -C flow
layout_picture`` with the spare groups in magenta, drawn 1.2 um larger than
they are on every side. The spare-cell list is ``spare_cells.txt``, written
by ``make -C flow spare_cells`` from the same database (396 cells, 44
groups, none in use).

Not run or left open
--------------------

- The worst clock-path transition at TT and FF moved to the input of
  ``clkbuf_leaf_76`` (44.4 ps at TT), the farthest of 21 leaf buffers on one
  level-4 BUFx12 in the ADC band, because the tree builder left out the
  clk_core tree's fifth level on the new placement; the tree was not
  rebuilt for it, since it meets the 54 ps target at SS and the 60 ps limit
  everywhere.
- The clk_ring skew rose from 7.9 to 40.4 ps with one early ring register
  (``u_core_port/cfg_wdata[14]``), within the 80 ps target; not analysed.
- A metal-only change was planted only on copies of the placed database to
  test the spare check; none was routed.
- Power and IR drop remain estimates on the macros' abstract, typical-only
  models.
