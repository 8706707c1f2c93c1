First synthesis of the full RTL
===============================

The full RTL was synthesized hierarchically at the slow corner (WC libraries,
LVT and RVT only) for TAPS = 4, and again for TAPS = 3, 5 and 6, to count the
cells by unit and to estimate the placed count from which TAPS is chosen.
``make -C flow synth cells TAPS=N`` gives the table below. The counts exclude
the 16 (or 20) macros and include the tie cells.

Cells by unit at TAPS = 4
-------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - area (um2)
   * - qsmp_lane
     - 4
     - 15,003 (3,741 to 3,757 each)
     - 1,838.1
   * - qsmp_extract
     - 1
     - 17,522
     - 2,224.8
   * - qsmp_hist
     - 1
     - 4,697
     - 542.6
   * - qsmp_mf_ted
     - 1
     - 2,779
     - 339.6
   * - qsmp_loop
     - 1
     - 2,453
     - 298.2
   * - qsmp_cfg_port
     - 3
     - 1,522
     - 215.1
   * - qsmp_health
     - 1
     - 798
     - 97.1
   * - qsmp_entropy
     - 1
     - 712
     - 86.0
   * - qsmp_ring
     - 1
     - 687
     - 86.7
   * - qsmp_east
     - 1
     - 586
     - 72.2
   * - qsmp_adc_in
     - 1
     - 514
     - 74.3
   * - qsmp_quant
     - 1
     - 451
     - 50.4
   * - qsmp_xfer
     - 1
     - 197
     - 32.6
   * - qsmp_clkgen
     - 1
     - 38
     - 6.3
   * - total
     -
     - 48,096
     - 5,977.1

Against the plan's estimate the extractor is the outlier: 17.5k cells for
15k planned. The lanes come in at 15.0k for 16k planned. The design has
4,441 flops after synthesis and 864 SRAM inputs that are not tied (the
regfile write masks and the table chip enables are tied high).

Placed estimate by TAPS
-----------------------

The rule from the design review adds five hold buffers on each SRAM input
that is not tied, one scan hold buffer for every four flops and one clock
buffer for every 20 sinks to the synthesized count. The placed run at
TAPS = 4 (see 03_placement.rst) shows a second effect. Timing-driven
placement removes the buffers that synthesis inserted and adds its own:

.. code-block:: none

   [INFO RSZ-0026] Removed 5165 buffers.
   [INFO RSZ-0038] Inserted 872 buffers in 311 nets.

so the placed netlist has 45,268 cells (scan flops, lockup latches and repair
buffers included) against 48,096 after synthesis, a ratio of 0.941. The
second estimate applies that ratio before adding the same hold and clock
buffers.

.. list-table::
   :header-rows: 1

   * - TAPS
     - tables
     - lane cells
     - synthesized
     - flops
     - SRAM hold
     - review rule
     - from placement ratio
   * - 3
     - 8
     - 12,361
     - 45,458
     - 4,281
     - 4,320
     - 51,062
     - 48,380
   * - 4
     - 8
     - 15,003
     - 48,096
     - 4,441
     - 4,320
     - 53,748
     - 50,920 (placed 45,268)
   * - 5
     - 12
     - 17,717
     - 50,959
     - 4,565
     - 4,880
     - 57,209
     - 54,200
   * - 6
     - 12
     - 21,479
     - 54,535
     - 4,761
     - 4,880
     - 60,843
     - 57,630

By the review rule TAPS = 3 comes nearest 50,000 (51.1k against 53.7k). By
the placement ratio TAPS = 4 comes nearest (50.9k against 48.4k). The two
differ only by the synthesis buffers, which the rule counts although
placement removes them. The hold buffers are the least certain term, since
no tree has been built yet.

SLVT share
----------

With all three threshold voltages open to ABC, synthesis of the bring-up
netlist gave 39% SLVT cells, far above the specification's 25%. Synthesis
now maps to LVT and RVT only, and SLVT is left to timing repair. At
TAPS = 4 the placed netlist has no SLVT cell (14,918 LVT, 30,350 RVT).

Not checked
-----------

The TAPS = 3, 5 and 6 netlists were synthesized only. The TAPS = 6 netlist
also went through the floorplan, which placed its 12 tables in the three
table columns with no change to the scripts.
