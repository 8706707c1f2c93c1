Run 22: rounded integrator and east clear, pins fixed
=====================================================

``make layout NUM_CORES=8`` from a clean clone of commit 1a2b8cd: the RTL of
run 21 (commit e56424e), with every signal pin placed at floorplan where
release 1.2's LEF has it. A first attempt of the same run, from commit
31dbb22, stopped in the pin placement step (place_pins aborts on a pin group
whose pins are all placed), and commit 1a2b8cd takes the pin constraints
off. The layout took 1 h 41 min at 8 threads. The views were then built
(``make views``, ``check_views: PASS``) and committed, and
``signoff run --record`` with the checks that give the 17 recorded figures
wrote ``runs/signoff.csv``. ``signoff run --release`` on the same build,
with the views and the record committed (commit e619242), and
``scripts/own_signoff.sh`` followed.

.. code-block:: none

   PASS  rebuilt      11 of 11 items passed, 1 s
   FAIL  electrical   7 of 13 items passed, 140 s
           fail slew/func/SS: 8 pins over; worst place4709/A 0.3493 ns (at most 0.32), place4698/A 0.3485 ns (at most 0.32)
           fail slew/func/TT: 6 pins over; worst place4709/A 0.3347 ns (at most 0.32), place4698/A 0.3338 ns (at most 0.32)
           fail slew/func/FF: 5 pins over; worst place4709/A 0.3331 ns (at most 0.32), place4698/A 0.3322 ns (at most 0.32)
           fail slew/shift/SS, TT, FF: the same pins
   PASS  slack        36 of 36 items passed, 144 s
   PASS  gatesim      24 of 24 items passed, 559 s
   PASS  drc          3 of 3 items passed, 666 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL qsmp (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, levels, faults

The block is not signed off. Every check but electrical passed under the
release bars (lock has no locked copy in a clone), and the project's own
scripts passed 9 of 9. Port register skew read 20.3 ps (shift, SS), the IR
drop 1.74% on VDD and 1.88% on VSS, and power 70.74 mW at TT, 8.39 mW of it
in the standard cells.

Pins and spare cells
--------------------

All 164 signal pins stand where release 1.2 has them, checked on the
floorplan database, and the LEF that ``make views`` writes is byte-identical
to release 1.2's. With the pins in place the spare stage found the same
lattice as in release 1.2:

.. code-block:: none

   [INFO FLW-0984] 44 spare groups, 36 from the lattice, 8 to cover the rest
   [INFO FLW-0985] 396 spare cells placed

Max transition on scan_en
-------------------------

The electrical check fails on one net. scan_en's port buffer ``input743``
(BUFx12_ASAP7_75t_R, at the south edge) drives 32 placement-repair buffers
spread over the die, and the last eight of them see a transition of up to
349.3 ps at SS against the Liberty limit of 320 ps (334.7 ps at TT, 333.1 ps
at FF), in both modes. Release 1.2 had the same pins and the same tree
structure and passed, so the miss comes from where the new placement put the
loads. The placement repair sizes this net on estimated wires, and no later
stage checks max transition on the routed net.

Two repairs were tried on a copy of the routed database (after route_eco),
and neither is part of the flow:

- A swap of the driver to its LVT flavour, which keeps every wire: the worst
  transition fell only from 349.3 to 337.8 ps, since the wire's resistance
  carries most of it. The stage was dropped.
- A split of the net (``flow/scripts/eco_route_slew.tcl``, ``make -C flow
  route_slew``): the 16 loads farther than the median went to a copy of the
  driver, eco_slew_0, at their centre (79.02, 45.06 um), with only the new
  buffer free to move in legalization and the two nets' wires destroyed.
  The detailed route reached 70% of its first pass with 54 violations and
  then stopped:

  .. code-block:: none

     [ERROR DRT-1231] Pin lanes\[2\].u_lane/tree\[4\].adders.source\[159\]$_DFF_P_/SE does not have access point

  The pin is on a net the stage did not touch. A second attempt also
  destroyed the wires of every signal net of the cells within 2 um of the
  new buffer; it stopped on the same pin at 70% of the first pass, with
  334 violations. Why that pin loses its access points was not found. The
  stage, as run the second time, is kept in the tree outside the ``route``
  target.

Clock-path transition
---------------------

The clock tree meets the SDC's 60 ps clock-path limit, but not release 1.2's
target of 54 ps at SS:

.. code-block:: none

   qsmp_func ss: 5688 clock pins, worst slew 59.7 ps at clkbuf_leaf_144_clk_core_root4767/A, limit 60 ps
   qsmp_func tt: 5688 clock pins, worst slew 54.8 ps at clkbuf_leaf_144_clk_core_root4767/A, limit 60 ps
   qsmp_func ff: 5688 clock pins, worst slew 53.7 ps at clkbuf_leaf_144_clk_core_root4767/A, limit 60 ps

The cause was not examined.

Cells by class
--------------

``make -C flow stage_cells`` on run 22's results, against run 19 (release
1.2):

.. list-table::
   :header-rows: 1

   * - class
     - run 19
     - run 22
   * - synthesized logic
     - 38,350
     - 38,435
   * - scan flops
     - 4,370
     - 4,370
   * - hold repair
     - 4,358
     - 4,319
   * - clock tree
     - 637
     - 626
   * - port buffers, scan port buffers, lockup latches
     - 156
     - 156
   * - placement repair
     - 1,760
     - 1,742
   * - tie cells
     - 682
     - 682
   * - spare cells
     - 396
     - 396
   * - placed
     - 50,709
     - 50,726

Timing
------

The flow's ``hold_report``:

.. code-block:: none

   func   SS  hold    44.9 ps (margin 20) kept   setup   131.3 ps pass
   func   TT  hold    33.9 ps (margin 20) kept   setup   313.8 ps pass
   func   FF  hold    21.9 ps (margin 20) kept   setup   357.8 ps pass
   shift  SS  hold    44.9 ps (margin 20) kept   setup   717.3 ps pass
   shift  TT  hold    33.9 ps (margin 20) kept   setup   792.6 ps pass
   shift  FF  hold    21.5 ps (margin 20) kept   setup   835.3 ps pass

``route_eco`` swapped three cells to RVT in func mode (19.4 to 21.9 ps at FF)
and two in shift mode (20.5 to 21.5 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (release 1.2)
     - run 22
   * - setup func / shift, SS
     - +132.0 / +708.2 ps
     - +131.3 / +717.3 ps
   * - hold SS / TT / FF (worst of both modes)
     - +37.0 / +30.1 / +21.1 ps
     - +44.9 / +33.9 / +21.5 ps
   * - insertion clk_core / clk_div2 / clk_div4, SS
     - 247.9 / 265.0 / 268.7 ps
     - 250.1 / 262.7 / 262.6 ps
   * - skew clk_core / clk_div2 / clk_div4 / clk_ring, SS
     - 42.5 / 20.6 / 42.8 / 40.4 ps
     - 48.0 / 24.4 / 37.2 / 13.4 ps
   * - crossing skew, worst
     - 18.1 ps
     - 26.6 ps (core_reset_sync to the east registers, the new path)
   * - clock-path transition SS / TT / FF
     - 52.6 / 44.4 / 42.5 ps
     - 59.7 / 54.8 / 53.7 ps
   * - cell area
     - 6,484.5 um2
     - 6,487.6 um2
   * - power at TT, estimate
     - 70.873 mW
     - 70.737 mW
   * - wire length
     - 234,343 um
     - 233,547 um

Not done: a sign-off that passes, the repair of scan_en's net and of the
clock-path transition, and a clean-checkout ``make signoff`` of the commit
that carries these views. The views and ``runs/signoff.csv`` stay
committed, since they are what run 22 built and what its sign-off compared.
