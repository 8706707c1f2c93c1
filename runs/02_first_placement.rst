First placement, stopped by the constraint check
================================================

The first run of ``make -C flow place`` on the full RTL at TAPS = 4 reached
detailed placement with positive setup slack at the slow corner, then failed
its own placement check:

.. code-block:: none

   Warning: There is 1 unconstrained endpoint.
     clk_east
   [WARNING FLW-0950] check_setup finds unconstrained or unclocked logic
   [ERROR FLW-0952] 1 placement checks fail

Cause
-----

clk_east carries a generated clock (clk_div2 forwarded to the receiver). The
timer lists every output port without an output delay as an unconstrained
endpoint, and a clock's own source port has none. Its timing is given by the
clock definition itself, and the east budgets are counted from it, so it is
no data endpoint. The check in ``flow/scripts/check_place.tcl`` now leaves out
a port that is the source of a clock, and still fails on every other
endpoint.

The check was run once on a bad input to see it fail. With the bound on the
reset ports replaced by a false path, it finds the first stages of both reset
synchronizers:

.. code-block:: none

   u_clkgen/core_reset_sync/first_n$_DFF_P_/D
   u_clkgen/ring_reset_sync/first_n$_DFF_P_/D
   [WARNING FLW-0950] check_setup finds 2 unconstrained or unclocked items
   [ERROR FLW-0952] 1 placement checks fail

The same check rejects an SDC line that names nothing
(``set_false_path -to [get_pins u_loop/no_such_register/D]``):

.. code-block:: none

   [WARNING FLW-0950] SDC names an object that does not exist:
     [WARNING STA-0363] pin 'u_loop/no_such_register/D' not found.

and a database with two tables moved onto each other, one moved outside the
core and one cell's VDD pin disconnected:

.. code-block:: none

   [WARNING FLW-0950] Macro lanes\[3\].u_lane/tables\[0\].coef_table/ram lies outside the core
   [WARNING FLW-0950] Macros lanes\[0\].u_lane/tables\[0\].coef_table/ram and
     lanes\[0\].u_lane/tables\[1\].coef_table/ram overlap
   [WARNING FLW-0950] Supply pin _133_/VDD is not on a POWER net
   [ERROR FLW-0952] 5 placement checks fail

Note that check_power_grid itself passed on that database. It reads the grid
and the logical supply connections, so the macro outside the core was caught
by the macro checks only.

Earlier faults found the same way
---------------------------------

While the scripts were brought up, the check found two faults in the flow,
both now fixed:

- place_macro moves a macro so that its pins sit on the M4 tracks, which
  pushed the northern banks 36 nm past the core edge. macros.tcl now places
  such a macro again one track further in.
- Cells added after the floorplan (lockup latches and repair buffers) had no
  supply connection, because the stock placement stage does not run
  global_connect. place_repair.tcl now runs it after repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 186.30 x 93.15 um
   * - setup WNS, slow corner, clk_core
     - +155.1 ps
   * - setup WNS, clk_div2 and clk_div4
     - +309.0 ps and +317.5 ps
   * - run time, synthesis to check
     - 17 min 22 s
