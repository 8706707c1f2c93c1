Run 10: hold that agrees with sign-off, clock-path transition, macro straps
==========================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit 9e75512, the first run with the changes below, took 2 h 17 min. It
ended in ``SIGNOFF PASS qsmp: 27 passed``, and the project's own scripts
passed 7 of 8: check_clock_slew failed on the clk_east pin's buffer, which
run 11 fixes. A development run from run 09's placement, with the old macro
straps, tried the hold repair first and was stopped in detailed routing to
free its cores once the clean run had passed the same stage.

Hold
----

Run 09 signed off with 11.9 ps of hold in functional mode and 1.2 ps in
shift mode at FF, while every hold repair of the flow had ended at its
20 ps margin. Run 09's final database, read in sessions of one mode and
one corner with sign-off's SDC and the flow's SPEF, gave sign-off's
figures to the tenth of a picosecond (11.94 and 1.20 ps), so the two timers
agree once they are given the same question. The flow asked a different
one in two ways:

- Shift mode was never timed with its own constraints. The flow repaired
  shift hold with the functional SDC and scan_mode forced high, where
  ring_in_data keeps its clk_ring budget and the hold check from clk_ring to
  clk_core is cut. The shift SDC budgets every port on clk_core, so
  ring_in_data to u_ring/sample is a hold path there. The globally routed
  database of run 09, read alone in shift mode at FF, showed it at 0.4 ps.
- Functional hold was repaired against global-route estimates. The same
  database, read alone in functional mode at FF, showed 20.0 ps, and the
  extracted final database 11.9 ps on u_hist/lanes[2].forward_data[18]. The
  corners loaded together did not matter here: the one-corner session read
  the same 20.0 ps as the flow's two-corner repair.

The flow now repairs hold between global and detailed routing, once for each
mode, at FF alone, with sign-off's own SDC of that mode
(flow/scripts/eco_hold.tcl). Its margin is 30 ps, the flow's 20 ps plus the
8 ps that the estimates missed on run 09's worst path, rounded up. Shift mode
is read with a run-time copy of the kit's sequential Liberty in which the
ICG's CLK to GCLK arc carries no condition (flow/scripts/corner_libs.tcl),
since stock OpenSTA would otherwise stop the clock at both divider gates. A
detailed route after an edit redoes the whole block here (the first attempt,
after routing, was 10% through its first pass after four minutes), so the
repair runs before it. After the final stage, flow/scripts/hold_report.tcl
reads each mode at SS, TT and FF in a session of its own.

Hold and setup in ps, per mode and corner. "Flow" is what the flow read at
its last repair: for run 09 the global-route repair with both corners
loaded, which ended at its 20 ps margin and never read shift mode with its
own SDC; for run 10 ``flow/scripts/hold_report.tcl`` on the final database.
"Sign-off" is the lower of signoff's register and output hold.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - run 09 flow
     - run 09 sign-off
     - run 10 flow
     - run 10 sign-off
     - run 10 setup
   * - func SS
     - 20 or more
     - 36.4
     - 56.7
     - 56.7
     - +136.3
   * - func TT
     - not read
     - 21.8
     - 37.3
     - 37.3
     - +292.6
   * - func FF
     - 20 or more
     - 11.9
     - 24.9
     - 24.9
     - +340.0
   * - shift SS
     - not read
     - 26.3
     - 61.2
     - 61.2
     - +715.9
   * - shift TT
     - not read
     - 12.0
     - 40.3
     - 40.3
     - +790.4
   * - shift FF
     - not read
     - 1.2
     - 23.2
     - 23.2
     - +833.4

The repair before detailed routing read::

   [INFO FLW-0973] func FF before: hold 16.2 ps, setup 336.8 ps
   [INFO FLW-0970] 2537 cells added or resized
   [INFO FLW-0973] func FF after: hold 29.5 ps, setup 336.8 ps
   [INFO FLW-0973] shift FF before: hold 11.4 ps, setup 813.1 ps
   [INFO FLW-0970] 60 cells added or resized
   [INFO FLW-0973] shift FF after: hold 30.0 ps, setup 813.1 ps

The flow's reports now equal sign-off's to the tenth of a picosecond in
every mode and corner, and every one keeps the 20 ps margin. The repair
cost 2,327 placed cells and 245 um2 (51,293 to 53,620 cells, 6,591.3 to
6,836.6 um2), 8.1 ps of functional setup at SS (+144.4 to +136.3 ps) and
1% of wire (236,249 to 238,923 um).

Clocks through the divider gates
--------------------------------

Sign-off's own timing output (``timing/MODE/CORNER/sta.tsv``, its sink
rows) lists the register clock pins that each clock reaches, macros aside.
Its constrained check finds no register clock pin without a clock in either
mode (``clock/func`` and ``clock/shift``: 0 register clock pins have no
clock).

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func
     - clk_core 1,737, clk_div2 1,717, clk_div4 593, clk_ring 351
     - the same
     - the same
   * - shift
     - clk_core 4,398
     - the same
     - the same

4,398 is every register clock pin of the block (4,414 with the 16 macros),
so in shift mode sign-off carries clk_core through both divider gates and
the ring clock mux, and shift-mode hold between the divided domains is
timed. The constraints needed no change. The specification's sentence about
stock OpenSTA is now followed by what sign-off and the flow do instead.

Clock-path transition
---------------------

Both SDCs set ``set_max_transition 60 -clock_path [all_clocks]``, derived in
the specification ("Clock tree"). check_clock_slew.py now walks the clock
trees from clk_core and clk_ring through buffers, gates, muxes and delay
cells to the register and macro clock pins and the clk_east port, 6,726
pins in functional mode, in both modes at SS, TT and FF. On run 09's
database it failed at the register files' leaf buffers (89.9 ps at SS), so
each register file now has a BUFx16f of its own. Run 10:

.. code-block:: none

   qsmp_func ss: 6726 clock pins, worst slew 65.3 ps at output744/Y, limit 60 ps
   qsmp_func tt: 6726 clock pins, worst slew 55.9 ps at u_clkgen/div2_gate/gate/CLK, limit 60 ps
   qsmp_func ff: 6726 clock pins, worst slew 55.5 ps at u_clkgen/div2_gate/gate/CLK, limit 60 ps
   check_clock_slew: FAIL: qsmp_func ss: 1 clock pins above 60 ps, worst output744/Y at 65.3 ps

output744 is the BUFx2 that the flow's port buffering put at the clk_east
pin, driving the 10 fF port load. Run 11 upsizes it to a BUFx4f. The next
pins, the clock inputs of the divider gates (59.0 ps at SS), sit on the
clk_core root net and are mostly wire, so they move little between corners.
Sign-off's own clock slew, at the register clock pins at TT, read 17.4 ps.

Power and IR drop
-----------------

Sign-off's power at TT on the workload run, from its per-instance table:

.. list-table::
   :header-rows: 1

   * - part
     - run 10 (mW)
   * - eight coefficient tables, their Liberty model
     - 22.55
   * - eight histogram banks, their Liberty model
     - 11.79
   * - per-macro figure of the locked limits (1.5 mW a table, 2.0 mW a bank)
     - 28.00
   * - standard cells
     - 9.55
   * - total
     - 71.89

The specification's 28 mW for the macros was meant as their whole power;
sign-off adds it to the models' own, so the macros count about twice. Both
parts rest on abstract, typical-only models, so the power and the drop are
estimates.

The worst static drop sat on the coefficient tables in run 09, at the
table's center where sign-off draws the macro's current, up to 1.35 um along
an M4 supply bar from the nearest M5 macro strap. With the macro straps at
1.35 um instead of 2.7 um, ``make -C flow macro_drop`` (macros alone drawing
current, on the grid stage) fell from 2.51% to 1.96%, and sign-off read:

.. list-table::
   :header-rows: 1

   * - rail
     - run 09
     - run 10
   * - VDD
     - 2.22% (15.5 mV)
     - 1.74% (12.2 mV)
   * - VSS
     - 2.39% (16.8 mV)
     - 1.88% (13.2 mV)

Both worst points are still on lanes[2] table 1. The feed is every M9 pin
shape of each rail, as before; the integration notes state it.

Record
------

``--record`` rewrote runs/signoff.csv. Two figures moved beyond the record's
tolerance because of the hold repair: the cell area (6,591.3 to 6,836.6 um2,
+3.7%) and the worst hold slack (+1.2 to +23.2 ps, more than 2% of the
period). Setup slack (-8.1 ps), wire length (+1.1%) and power (+0.03%)
moved within it. Run 11 records again for its own layout.

Unchecked and open
------------------

- check_clock_slew failed at the clk_east buffer (65.3 ps at SS), fixed for
  run 11.
- Own scripts otherwise: SLVT 0.13%, insertion 255.9 / 248.1 / 261.5 ps and
  skew at most 31.9 ps (SS), crossing skew 21.2 ps (FF), K = 10 with 22 core
  cycles, loop 12, eight chains of 546 or 547, no unknown after reset.
- lock reads N/A in the clone; ``signoff run --only lock`` in the project
  folder passes. rebuilt had no views listed yet.
- Placed cells are 53,620 against the specification's "about 50,000" after
  the hold repair added 2,327.
