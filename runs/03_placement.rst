Placement at 1.0 GHz with the committed constraints
===================================================

This is the run that CI repeats: ``make -C flow place`` from an empty build
folder, on the full RTL at TAPS = 4 with ``constraints/qsmp_func.sdc``. It
synthesizes, sizes and builds the floorplan, swaps the flops for scan flops,
places, stitches the chains, repairs, legalizes and runs both checks. It took
14 min 44 s at 8 threads.

Floorplan
---------

The core is sized from the synthesized area at the plan's 53%:
(5,977.1 + 2,740.9 um2) / 0.53 = 16,449 um2. With a 1.08 um margin (four
rows) and an exactly 2:1 die that gives a die of 184.68 by 92.34 um and a core
of 182.52 by 90.18 um, 16,459.7 um2 (53.0%).

- Each lane strip is 90.18 / 4 = 22.5 um high. Two 11.2 um tables with their
  1.08 um halos need 24.6 um, so a strip holds one table, and the table
  column for three tables a lane is built as three columns of one table each.
  The columns stand 14.15 um apart (5.51 um table and an 8.64 um channel for
  the next column's pins), and the third ends at 45% of the width. At
  TAPS = 4 the tables fill the first two (x = 49.40 and 63.55 um) and the
  third is left to the placer.
- A bank pair is 2 x 8.36 + 12.0 = 28.72 um wide. Two pairs fit between 50
  and 85% of the width with 6.4 um to spare, which is shared out evenly
  (pairs at x = 94.49 and 125.36 um). The northern pairs sit against the top
  edge, the southern ones against the bottom edge, so no short rows are left
  outside them.
- Rows are cut 2.16 um to the sides of each macro and 1.08 um above and
  below. Taps stand 25 um apart and end every row segment (604 taps, 2,216
  end caps).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - range (fraction of the edge)
   * - west
     - adc_data[39:0], adc_valid, in order
     - 0.25 to 0.75
   * - east
     - east_data, east_valid, east_block, east_alarm
     - 0.15 to 0.85
   * - east
     - clk_east
     - 0.49 to 0.51
   * - north
     - clk_ring, rst_ring_n, ring_in_*, ring_out_*
     - 0.36 to 0.49
   * - south
     - scan_mode, scan_en, scan_in[7:0]
     - 0.38 to 0.47
   * - south
     - clk_core, rst_core_n
     - 0.475 to 0.495
   * - south
     - scan_out[7:0]
     - 0.50 to 0.56

The grid has M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch) and M6
straps (0.288 um, 5.4 um pitch), and an M8 and M9 mesh (1.6 um, 21.6 um pitch)
that forms the supply pins. M6 reaches M8 through M7 landing straps of
0.544 um under each M9 strap, so that the V6 bars match the M7 width, which
takes 5% of the M7 tracks. Each macro gets M5 straps at 2.7 um across its M4
supply bars.

Scan
----

4,370 flops became SDFH scan flops. 25 stay plain flops outside the chains:
the clock generator's divider, quiet and reset pipeline flops, both reset
synchronizers, and the first stage of each of the 11 two-flop synchronizers.
The flops are ordered by clock, then up and down 10 um columns from west to
east, and cut into eight chains of 546 or 547. The domains hold 1,726
(clk_core), 1,712 (clk_div2), 589 (clk_div4) and 343 (clk_ring) flops, so
chains kept inside one domain could not be balanced (the ring chain would
have 343 against 589 or more). Three chains instead cross one domain
boundary each, through a DLLx1 lockup latch clocked by the launching tree.

.. code-block:: none

   [INFO FLW-0943] Scan flops 4370 in 8 chains, lockup latches 3
   check_floorplan: PASS
   die 184.680 x 92.340 um, placed utilization 54.1%, 16 macros,
     chains [546, 546, 546, 547, 546, 546, 546, 547]

Timing
------

Timing is read with the clocks still ideal, at the slow corner for setup and
the fast corner for hold, with the SDC's derates (5%, 10% on the macros),
uncertainty, scan flops and clock gates. scan_en is left free
(QSMP_SCAN_FREE = 1), so the shift paths are timed at the core clock too.
Repair found no setup violation and used no SLVT cell.

.. list-table::
   :header-rows: 1

   * - group
     - slack (ps)
     - startpoint, endpoint and logic
   * - clk_core
     - +148.8
     - lanes[1].u_lane/tap_select[6] to lanes[1].u_lane/tree[4].adders.source[10].
       The tap select register drives 41 tap mux inputs through one INVx2
       (126 ps slew), then an 8:1 tap mux (AO22, OR4), the partial product
       gates and the XOR into the adder tree register.
   * - clk_div2
     - +607.4
     - u_clkgen/core_reset_sync/second_n to u_clkgen/div2_reset_pipe[0], the
       core to clk_div2 crossing at 1 ns. Next, u_east/east_alarm to its port
       (+718.4) and u_xfer slot to pair registers (+754.2).
   * - clk_div4
     - +549.0
     - u_clkgen/core_reset_sync/second_n to u_clkgen/div4_reset_pipe[0], then
       u_xfer slot_data to quad_data (+668.4).
   * - clk_ring
     - +8,693
     - ring_in_valid to u_core_port/cfg_address.
   * - ring crossings (set_max_delay 1 ns)
     - +259.8
     - u_div2_port/cfg_address[0] to u_div2_port/hold_data[2].
   * - shift paths
     - +324.4
     - scan_lockup_3_1726 to u_extract/seed[24] (clk_div2).

Hold at the fast corner reads -6.7 ps before any tree or hold repair. No
path is within 50 ps of the period, so nothing is handed back to the RTL.

Compared with the first placement
---------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - 02_first_placement
     - 03_placement
   * - RTL
     - before the extractor change
     - as committed
   * - die (um)
     - 186.30 x 93.15
     - 184.68 x 92.34
   * - placed cells
     - 46,956
     - 45,268
   * - setup WNS clk_core
     - +155.1 ps
     - +148.8 ps
   * - placement checks
     - fail (clk_east)
     - pass
   * - run time
     - 17 min 22 s, with the stage reports
     - 14 min 44 s, SKIP_REPORT_METRICS = 1

Not checked
-----------

- No clock tree, hold repair or routing yet, so the hold figure, the
  congestion and the DRC count are still open. The placer's routability mode
  ended at an overflow of 0.10 with a weighted congestion of 0.97.
- The M7 landing straps and the via cut pitches follow the notes for this
  kit. No DRC deck has seen the grid yet.
- The tap distance and the placement legality are judged by the sign-off
  early run, not by these checks.
