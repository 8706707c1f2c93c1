Run 14: record of the hold recovery
===================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit b26798f, with an empty HOME, took 2 h 48 min at 8 threads, with two
other runs sharing the machine. Commit b26798f carries the flow changes of
run 13 and still the views of release 1.0 under ``views/``.

.. code-block:: none

   FAIL  rebuilt      1 of 6 items passed, 1 s
   FAIL  electrical   11 of 13 items passed, 176 s
           fail slew/func/FF: 5 pins over; worst clone4811/A 0.3264 ns (at most 0.32), place4692/A 0.3256 ns (at most 0.32)
           fail slew/shift/FF: 5 pins over; worst clone4811/A 0.3264 ns (at most 0.32), place4692/A 0.3256 ns (at most 0.32)
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL qsmp (not signed off): 26 passed; failed: electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
   8 passed, 0 failed

rebuilt failed as it had to: the committed Liberty models were release
1.0's, and every one of them differs from the new build (the LEF is
byte-identical). The views built here are now committed.

electrical failed on one net. The five pins over the limit are all loads of
``net742``, the output of scan_en's port buffer (input743, BUFx16f), which
drives 43 loads. The global route stage's setup repair found 302 failing
endpoints on scan_en paths, which the flow's constraints time at the core
clock with scan_en free, and cloned four buffers onto that net. In run 12
the same repair met 21 such endpoints by resizing alone; why this tree gave
so many more was not traced. Sign-off holds
scan_en constant in both modes, so the paths themselves do not matter there,
but the added load does. Both items stand in signoff/pending. A
``repair_design`` pass after the hold repair, tried on run 13's database
at global route, found nothing to repair on the estimate, so it was not
kept. The fix belongs at the cause, in the flow's setup repair of scan_en,
and needs a new layout run.

Reproduction of run 13
----------------------

The stage results compared (the synthesized netlist, ``1_synth``,
``2_floorplan``, ``3_3_place_gp``, ``3_place``, ``4_1_cts``, ``5_1_grt``,
``5_2_route`` and ``6_final`` with its netlist and DEF) have the checksums
of run 12's (up to ``3_place``) and run 13's (from ``4_1_cts``). The views equal
those built from run 13, and the flow's hold report is the same line for
line.

Figures
-------

Sign-off's hold and setup per mode and corner, in ps, beside the flow's own
report (``make -C flow hold_report``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - hold, flow
     - hold, sign-off
     - setup, sign-off
     - release 1.0 hold, sign-off
   * - func SS
     - +41.3
     - +41.3
     - +136.8
     - +62.6
   * - func TT
     - +31.7
     - +31.7
     - +338.0
     - +40.0
   * - func FF
     - +21.2
     - +21.2
     - +373.2
     - +25.6
   * - shift SS
     - +41.3
     - +41.3
     - +708.7
     - +62.6
   * - shift TT
     - +31.7
     - +31.7
     - +787.0
     - +40.0
   * - shift FF
     - +21.2
     - +21.2
     - +830.0
     - +23.3

Every hold stays above the flow's 20 ps, and setup stays above the +130 ps
(func) and +700 ps (shift) that release 1.1 asks at SS.

The figures that ``--record`` wrote to ``runs/signoff.csv`` and that moved
against run 11's:

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 14
     - why
   * - cell_area_um2
     - 6,836.65
     - 6,445.05
     - 2,824 fewer hold cells, most of them HB1xp67 in place of BUFx2 and
       HB4xp67, and no dummy loads
   * - power_mw
     - 71.894
     - 71.013
     - clock power 3.971 to 3.183 mW without the dummy loads, and smaller
       hold cells; the macros' 62.342 mW is unchanged
   * - hold_slack_ns
     - 0.023328
     - 0.021207
     - the repair works to 26 ps on the estimate instead of 30, with one
       cell a path
   * - setup_slack_ns
     - 0.138412
     - 0.136842
     - the same worst path (lanes[1] tap_select into the adder tree), on
       the new clock tree and the placement changes around it
   * - wire_length_um
     - 238,956
     - 234,478
     - fewer cells to wire

The other figures of the record (throughput, synthesized cells, outline,
exceptions, timed endpoints, period) did not move.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 12)
     - run 14
   * - placed cells (goal at most 51,000)
     - 53,620
     - 50,333
   * - cell area (goal below 6,836.65 um2)
     - 6,836.6 um2
     - 6,445.0 um2
   * - power at TT (goal below 71.894 mW), standard cells
     - 71.894 mW, 9.552 mW
     - 71.013 mW, 8.671 mW
   * - insertion clk_core / clk_div2 / clk_div4, SS
     - 255.9 / 247.4 / 260.5 ps
     - 263.6 / 263.1 / 266.6 ps
   * - skew clk_core / clk_div2 / clk_div4 / clk_ring, SS
     - 32.0 / 15.1 / 27.3 / 3.3 ps
     - 38.6 / 20.7 / 39.0 / 7.6 ps
   * - crossing skew, worst
     - 21.3 ps
     - 15.8 ps
   * - clock-path transition SS / TT / FF
     - 58.7 / 55.6 / 55.2 ps
     - 52.6 / 37.0 / 31.0 ps
   * - port register skew, worst
     - 22.9 ps
     - 14.3 ps
   * - static IR drop (estimate)
     - 1.74% VDD, 1.88% VSS
     - 1.74% VDD, 1.88% VSS
   * - SLVT share
     - 0.13%
     - 0.06%
   * - timing models against flat timing
     - worst 1.8 ps
     - worst 1.8 ps (func SS)

The project's own scripts passed 8 of 8: scan shift through 8 chains of 546
or 547, no unknown control output after reset, latency K = 10 clk_div2
cycles and a 12-cycle loop, and the clock scripts above.

Sign-off of the committed state
-------------------------------

Commit e7f3e38 adds run 14's views, figures and the two pending rows. It
was checked out in run 14's clone, and ``signoff run signoff/qsmp.toml``
read run 14's build (the layout is the same, so no new flow run):

.. code-block:: none

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN qsmp (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, levels, faults

What was not run or not met
---------------------------

- electrical fails at FF on scan_en's port buffer, as above; the release
  sign-off run of release 1.1 waits for its fix.
- The equivalence check (rtl) compared the final netlist with scan_en at 0
  only, and 28 of 14,769 compare points rest on random simulation, as in
  release 1.0.
- Power and IR drop remain estimates on abstract, typical-only macro models.
