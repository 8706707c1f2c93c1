Clock trees
===========

``make -C flow cts`` builds the four trees on the placed database of run 04,
finishes them in ``cts_post.tcl``, reads the constraints again with
``::clock_tree_built`` set, repairs setup and hold at both corners and then
measures the trees in ``clock_report.tcl``, one corner a session. It took
9 min 52 s at 8 threads, of which repair was 4 min 34 s.

What the stock tree did
-----------------------

With the stock settings and only the M5 clock wire estimate, the tree
builder treated the two divider gates and the ring clock mux as macro sinks
of clk_core, built them a tree of their own and balanced it against the
register leaves with 24 delay buffers. Every divided register was then
clocked a whole clk_core tree late:

.. code-block:: none

   [INFO CTS-0036]  inserted 24 delay buffers
   Clock clk_div2
     254.0   535.7 source latency
     619.7  1333.1 latency

Taking the gates off the port net before the tree and joining them to it
afterwards showed the next fault. The port's driver (BUFx2 in the
constraints) drove the trunk from the south edge alone:

.. code-block:: none

   Fanout    Cap   Slew  Delay   Time   Description
        4   31.7  257.4  121.2  121.2 ^ clk_core (in)
        4   14.4   40.5   71.7  192.9 ^ clkbuf_0_clk_core/Y (BUFx8_ASAP7_75t_L)

Fixes
-----

- A BUFx16f at the clk_core pin drives the tree. The divider gates and the
  ring clock mux are joined to its output after the tree, so the divided
  clocks start from the same net as the clk_core tree and differ from it
  only by the gate.
- Macro clock pins are taken off before the tree and each macro gets a
  leaf buffer of its own, fed from the net above the leaf of its nearest
  register. In a first attempt the macro pins joined a register leaf. Two
  register files on ``clknet_leaf_30_clk_div4`` then made that leaf, and
  the quad registers of ``u_xfer`` on it, about 60 ps late, which was the
  worst crossing path (66.8 ps).
- The clk_east port buffer is fed from one level above the leaf that serves
  most of the east port registers, and delay cells (BUFx2) ahead of it close
  the rest.
- The crossing trim puts BUFx2 delay cells on the leaf net of the earlier
  register of the worst crossing path until every path is within 25 ps. On
  the database with the macros on register leaves it inserted seven cells and
  went from 66.8 to 24.6 ps. With the macro leaves it inserted none.

Measuring
---------

OpenSTA gives a generated clock one source latency for all loaded corners,
the earliest of any corner for early paths and the latest for late ones. At
the divider gate's output both corners read 67.8 ps early and 173.2 ps late,
where the slow corner alone gives 165 ps and the fast corner 71 ps. The
report therefore runs once per corner (``make -C flow clocks``). Inside the
tree stage, where both corners are loaded, the divided clocks are shifted to
their master's arrival at the gate plus the gate's delay at each corner, and
clk_east is measured at the output of its port buffer on clk_div2.

The same mixing made repair see up to 97 ps of hold failure at the east
ports against clk_east, which each corner alone meets. Repair now leaves hold
against clk_east out (``repair_constraints.tcl``), while hold against
clk_div2 at the east registers stays in. This run still had the exception
missing and added hold buffers on some east outputs.

Results
-------

Arrivals are midway between the early and late path, insertion is the latest
late arrival, with placement parasitics and the constraints' 5% derates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit (ps)
     - slow (ps)
     - fast (ps)
   * - clk_core insertion, skew
     - 350, 80
     - 259.5, 28.1
     - 161.9, 17.8
   * - clk_div2 insertion, skew
     - 420, 80
     - 271.0, 18.5
     - 166.0, 13.6
   * - clk_div4 insertion, skew
     - 420, 80
     - 304.8, 48.6
     - 180.2, 29.1
   * - clk_ring skew
     - 80
     - 5.1
     - 3.3
   * - crossing skew clk_core and clk_div2 (20 paths)
     - 40
     - 17.1
     - 6.6
   * - crossing skew clk_core and clk_div4 (37 paths)
     - 40
     - 20.6
     - 9.5
   * - clk_east against the east registers' mean
     - 30
     - +15.9
     - +4.2

The latest clk_div4 sinks are the register file read clocks (283.6 ps),
whose 20 fF of pin load a BUFx8 leaf drives. The latest clk_core sinks are
the coefficient tables.

The report failed as it should on the first finished database, with the
macros on register leaves and the clk_east buffer delayed once too often
because the two-corner session had measured clk_east itself:

.. code-block:: none

   skew clk_div4                          93.4 ps  limit    80  FAIL
   clk_east balance                       42.1 ps  limit    30  FAIL
   [ERROR FLW-0990] 2 clock tree figures over their limits at slow

Timing after repair, both corners in one session: setup WNS +6.9 ps, hold
WNS -8.3 ps (``u_extract/seed[187]`` scan input) with 105 hold buffers.

Not checked
-----------

- Every figure rests on placement parasitics. Routing changes them, so the
  report runs again on the final database.
- The scan shift mode was not timed. In that mode the ring domain takes
  clk_core through the mux, whose input was joined to the root net, and its
  tree is shallower than the clk_core tree. Only the chains that cross
  domains see that difference, and they have lockup latches.
