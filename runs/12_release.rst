Run 12: release 1.0
===================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean clone of
commit ad9d801, with an empty HOME, took 2 h 24 min at 8 threads. Commit
ad9d801 carries the views of run 11 under ``views/`` and lists them under
``[[rebuilt]]``, and differs from run 11's commit 014c63c only in records,
documents, the views and the sign-off configuration's ``[[rebuilt]]``
entries.

.. code-block:: none

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS qsmp: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   check_views: PASS
   8 passed, 0 failed

report.json gives ``"release": true`` and an empty ``not_run`` list. lock is
N/A in the clone, which lies outside the project folder; ``signoff lock`` in
the project folder gives LOCK PASS. frozen, antenna, levels and faults have
nothing to judge in this block, as in run 11.

Reproduction of run 11
----------------------

Every result that the flow wrote, from the synthesized netlist to the final
database (36 files, 1_2_yosys.v to 6_final.odb, with the DEF, netlist and
SDC of each stage), has the same checksum as run 11's. The final GDS and SPEF
differ only in their date stamps: with the GDS library and structure dates
left out, all 7,294,866 records are equal, and the SPEF's only differing
line is its DATE. The five timing models and the LEF built by ``make
views`` have the same checksums as the committed ones, so rebuilt finds no
entry that differs. The crossing-skew report and the layout picture (``make
-C flow layout_picture``) are byte-identical to those committed from run 11,
and every figure in report.json equals run 11's. The flow therefore repeats
exactly at 8 threads on this machine; a different thread count was not
tried.

Figures
-------

The figures are those of run 11 ("Run 11: sign-off of the closure"):

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
   * - setup, func / shift at SS
     - +138.4 / +716.3 ps
   * - hold, func at SS / TT / FF
     - +62.6 / +40.0 / +25.6 ps
   * - hold, shift at SS / TT / FF
     - +62.6 / +40.0 / +23.3 ps
   * - placed cells, cell area
     - 53,620, 6,836.6 um2 (58.8%)
   * - wire, router violations
     - 238,956 um, 0
   * - static IR drop (estimate)
     - 1.74% VDD, 1.88% VSS
   * - power at TT (estimate)
     - 71.9 mW, 62.3 mW of it in the macros
   * - clock-path transition, worst
     - 58.7 ps at SS (limit 60 ps), u_clkgen/div2_gate/gate/CLK
   * - crossing skew, worst
     - 21.3 ps (FF, clk_core to clk_div4)
   * - timing models against flat timing
     - 636 port figures a model, worst 1.8 ps (func SS, tolerance 5 ps)
   * - latency
     - 1,929 delivered blocks, K = 10 clk_div2 cycles; loop 12 core cycles

What was not run or not met
---------------------------

- The three control mutants still survive, as the test plan describes.
- Power and IR drop remain estimates on abstract, typical-only macro
  models.
- Capture with scan_en low was neither simulated nor run through ATPG.
- ``runs/signoff.csv`` was not rewritten: the run used ``--release`` without
  ``--record``, and record compared its figures with run 11's file.
