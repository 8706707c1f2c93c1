Sign-off from a clean checkout
==============================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran again on a fresh
clone, of commit d0a509c, which adds the scan_out net fix of run 08 to the
RTL freeze of commit 63f9ef5 (the frozen outline, which gives the same core
as before). It rebuilt the block from synthesis to GDS and ran ``signoff``
and the project's own scripts in 1 h 55 min 15 s, with 17.0 GB at the peak.
Detailed routing took 47 min 39 s and ended with 0 violations after the
router's passes read 13,035, 1,421, 1,006, 22 and 0.

.. code-block:: none

   SIGNOFF PASS qsmp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   ...
   7 passed, 0 failed

The clone lies outside the project's folder, so ``lock`` had nothing to
compare there. ``signoff run signoff/qsmp.toml --only lock`` in the
project's folder passes. ``antenna`` has nothing to judge, because the kit
has no antenna rules. The run wrote its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - run 08
     - run 09
   * - structure loop, drivers
     - 1, 1 (``scan_out[7]``)
     - 0, 0
   * - equiv registers
     - 1 of 4397 differ
     - all equal
   * - rtl registers
     - 10 of 4750 differ
     - all equal
   * - scan shift, chain 7
     - 2256 of 2256 samples wrong
     - 0 wrong

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - worst setup path
     - hold (ps)
     - worst hold path
   * - func, SS
     - +144.4
     - ``lanes[1].u_lane/tap_select[6]`` to ``lanes[1].u_lane/tree[4].adders.source[129]``
     - +36.4
     - ``u_hist/scan_sum_even[20]`` to ``u_hist/lanes[2].forward_data[18]`` (SI)
   * - func, TT
     - +292.5
     - ``scan_in[7]`` to ``u_hist/window[3]`` (SI)
     - +21.8
     - as at SS
   * - func, FF
     - +340.0
     - ``scan_in[7]`` to ``u_hist/window[3]`` (SI)
     - +11.9
     - as at SS
   * - shift, SS
     - +715.9
     - ``rst_ring_n`` to ``u_clkgen/ring_reset_sync/first_n``
     - +26.3
     - ``ring_in_data[0]`` to ``u_ring/sample[0]``
   * - shift, TT
     - +790.9
     - as at SS
     - +12.0
     - ``ring_in_data[5]`` to ``u_ring/sample[5]``
   * - shift, FF
     - +832.9
     - as at SS
     - +1.2
     - ``ring_in_data[5]`` to ``u_ring/sample[5]``

The thin hold margin in shift mode is on the ring inputs. The shift
constraints time them against clk_core with no minimum input delay, so each
input path must be longer than the clk_core insertion delay at its ring
register. The flow repairs hold with both corners loaded in one session,
where these paths read above the 20 ps margin, while signoff, one corner at
a time, reads +1.2 ps at FF.

Clock trees, by the project's scripts on the final database with the
flow's SPEF:

.. list-table::
   :header-rows: 1

   * - figure
     - limit (ps)
     - SS (ps)
     - FF (ps)
   * - clk_core insertion, skew
     - 350, 80
     - 256.7, 28.9
     - 157.9, 17.9
   * - clk_div2 insertion, skew
     - 420, 80
     - 249.4, 15.9
     - 151.5, 12.9
   * - clk_div4 insertion, skew
     - 420, 80
     - 279.5, 49.2
     - 162.2, 27.3
   * - clk_ring insertion, skew
     - none, 80
     - 150.3, 4.6
     - 84.3, 3.4
   * - crossing skew clk_core and clk_div2
     - 40
     - 6.6
     - 10.2
   * - crossing skew clk_core and clk_div4
     - 40
     - 18.1
     - 21.2
   * - clk_east against the east registers' mean
     - 30
     - +14.1
     - +3.1

The flow writes one SPEF from its own extraction rules, so both corners of
the clock scripts read the same parasitics with their own Liberty.

Other figures
-------------

51,293 placed cells, 6,591.3 um2 of cells, 57.3% utilization at the end
(54.1% after placement), 236,249 um of signal wire with 494,341 vias, 71.9
mW at TT on the workload run (62.3 mW of it in the macros, 2.1 mW of
leakage), static drop 2.39% (VSS) and 2.22% (VDD), clock pin slew 24.2 ps at
TT, port register skew 19.4 ps at most, SLVT 0.16% of the cells, 3,653 hold
buffers from the tree's two repairs. DRC finds no marker beyond the classes
that stock blocks break, and LVS passes with the macros taken as their LEF
pins, since the kit has no LVS deck and the fake macros have no layout.

.. image:: routed.png

The routed picture is the GDS of this run.

Not checked
-----------

- Static IR drop is fed over every M9 pin shape of each rail, since no bump
  positions are known. The VSS figure lies 0.11 points under its limit.
- The clock slew script measured nothing, because the SDC sets no
  clock-path transition limit.
- The run was made once at 8 threads. Run 08 placed identically and
  routed to nearly the same counts (12,964, 1,409, 1,073, 22, 0), since
  only the names of the scan_out nets differ.
