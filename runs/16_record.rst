Run 16: scan_en held low from the clock tree on, and the route stage's hold check
================================================================================

Run 16 is a development run in a clean clone, started from run 14's placed
database (``3_place`` and every stage before it, copied from run 14's build
and marked newer than the checkout). Up to placement commit 943a29b has the
same inputs as run 14's commit b26798f (constraints, RTL, floorplan, scan and
placement scripts and settings), so its placement is run 14's. The run
carried on with ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from the
clock tree stage at 8 threads, with an empty HOME; the clone was moved to
commit 7de64e0 before the global route stage, which changed only the
``route_eco`` stage that follows the detailed route.

That first pass ended in lvs failing on two M2 shapes missing from the GDS
(``gds/wires``, at 166.434, 13.689 and 166.434, 86.751 um). ``route_eco`` had
written its database from the session that extracted the parasitics, which
rewrote the wires and stored the RC network (91 to 116 MB), although it
changed no cell. Commit 5b5e8b2 makes that session write only its list of
swaps and applies the list to the database as it was read
(``eco_route_swap.py``). The clone was moved to it and the run carried on
from ``route_eco``: ``make -C flow route_eco final hold_report``, ``make
views``, ``signoff run signoff/qsmp.toml -j 8 --record`` and
``scripts/own_signoff.sh``, the steps that ``make signoff`` runs after the
layout. Commit 1623eac, made while the run went on, changed only the swap
path, which run 16 did not take.

Sign-off of that second pass, with run 14's views and the two pending rows
still in the clone:

.. code-block:: none

   FAIL  rebuilt      0 of 6 items passed, 1 s
   FAIL  electrical   13 of 15 items passed, 152 s
           fail pending/slew/func/FF: nothing fails under the pending row qsmp:electrical:slew/func/FF: remove the row
           fail pending/slew/shift/FF: nothing fails under the pending row qsmp:electrical:slew/shift/FF: remove the row
   PASS  lvs          7 of 7 items passed, 237 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL qsmp (not signed off): 26 passed; failed: electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Both failures were the committed state's, not the layout's: no pin is over
its transition limit any more, so the pending rows had to go, and the views
were run 14's. Run 16's views and recorded figures are committed, and
signoff/pending is removed (commit f820095). That commit was checked out in
a second clone whose build folder is run 16's, and ``signoff run
signoff/qsmp.toml -j 8 --out`` (a folder of its own, so that run 16's stayed
whole) read run 16's layout and views:

.. code-block:: none

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  electrical   13 of 13 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 432 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS qsmp: 29 passed; not applicable: lock, frozen, antenna, levels, faults

This is the committed state signed off on run 16's layout, not a
clean-checkout ``make signoff``, and not under the release bars.

What changed against run 14
---------------------------

scan_en is free up to placement, as in run 14, so that the placement
stage's ``buffer_ports`` and ``repair_design`` build its port buffer and
tree, and is held low from the clock tree on (``cts_post.tcl``), as
sign-off holds it in functional mode. The clock tree stage's setup repair
then found no violation (run 14: 266 endpoints, mostly scan_en paths, about
20 minutes, worst slack +0.3 ps after repair), and ended at +138.0 ps; the
global route stage's found none either (run 14: 302, with 4 clones onto
scan_en's port buffer).

``route_eco`` read a worst hold of +21.3 ps at FF in both modes on the
extracted detailed route, above its 21 ps, and changed nothing.

Stage accounting (``make -C flow stage_cells``), final database:

.. code-block:: none

   class                           6_final
   synthesized                       38350
   scan flops                         4370
   hold repair                        4350
   clock tree                          666
   port buffers                        145
   scan port buffers                     8
   lockup latches                        3
   placement repair                   1747
   tie cells                           682
   placed                            50321
   taps and end caps                  3628

Hold cells by the endpoints they serve (``make -C flow hold_cells``,
functional mode at FF):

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

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 16
   * - setup func / shift, SS
     - +136.8 / +708.7 ps
     - +139.7 / +706.6 ps
   * - hold SS / TT / FF, both modes (flow and sign-off equal)
     - +41.3 / +31.7 / +21.2 ps
     - +41.3 / +31.8 / +21.3 ps
   * - placed cells
     - 50,333
     - 50,321
   * - cell area
     - 6,445.0 um2
     - 6,441.5 um2
   * - power at TT (standard cells)
     - 71.013 mW (8.671)
     - 71.012 mW (8.67)
   * - wire length
     - 234,478 um
     - 234,440 um
   * - worst transition at FF, against 320 ps
     - 326.4 ps (fail)
     - within the limit
   * - insertion clk_core / clk_div2 / clk_div4, SS
     - 263.6 / 263.1 / 266.6 ps
     - 263.4 / 263.8 / 266.7 ps
   * - skew clk_core / clk_div2 / clk_div4 / clk_ring, SS
     - 38.6 / 20.7 / 39.0 / 7.6 ps
     - 38.6 / 20.6 / 38.6 / 7.9 ps
   * - mean clock arrival at the port registers, func SS: clk_core / clk_div2 / clk_div4 / clk_ring
     - 232.6 / 234.7 / 236.3 / 136.9 ps
     - 232.5 / 235.3 / 236.5 / 137.9 ps
   * - clock-path transition SS / TT / FF
     - 52.6 / 37.0 / 31.0 ps
     - 52.7 / 37.0 / 31.1 ps
   * - crossing skew, worst
     - 15.8 ps
     - 16.0 ps
   * - port register skew, worst
     - 14.3 ps
     - 14.9 ps
   * - SLVT share
     - 0.06%
     - 0.00% (LVT 15,620, RVT 34,701)
   * - static IR drop (estimate)
     - 1.74% VDD, 1.88% VSS
     - 1.74% VDD, 1.88% VSS
   * - timing models against flat timing
     - worst 1.8 ps (func SS)
     - worst 1.8 ps (func SS)

The project's own scripts passed 8 of 8: scan shift through 8 chains of 546
or 547, no unknown control output after reset, latency K = 10 clk_div2
cycles and a 12-cycle loop, the floorplan, SLVT and clock scripts.

The SLVT cells of run 14 were the setup repair's, on scan_en paths; with
those paths left alone the block has none.

The RVT swap of ``route_eco``
-----------------------------

Run 16 needed no swap, so the swap path of ``route_eco`` did not run in it.
It ran on a copy of run 15's routed database (functional mode at FF, 18.6
ps before): it swapped ``u_hist/lanes[1].stage_row[0]`` and
``u_xfer/quad_data[12]`` (SDFHx1, LVT to RVT), and the shift-mode session,
which read the database that ``eco_route_swap.py`` had written, found 21.1
ps. That copy was not taken through the final stage or
sign-off.
