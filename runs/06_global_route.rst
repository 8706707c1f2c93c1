Global route after the clock tree
=================================

``make -C flow route`` took the database of run 05 through global routing,
timing repair on global-route parasitics at both corners, and into detailed
routing. Global routing and its repair took 8 min 32 s at 8 threads.

Global routing left no overflow on any layer, and M7 carries almost no
signal wire:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              372561        147817           39.68%             0 /  0 /  0
   M3              491118        164370           33.47%             0 /  0 /  0
   M4              379878         55528           14.62%             0 /  0 /  0
   M5              390826         22565            5.77%             0 /  0 /  0
   M6              277691         16457            5.93%             0 /  0 /  0
   M7              296059           511            0.17%             0 /  0 /  0
   Total          2208133        407248           18.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 317579 um

Setup read 53.5 ps short at SS on global-route parasitics, on the ring
transfer registers (``u_div2_port`` and ``u_core_port`` address bits, 202
endpoints), and repair closed it with 29 resizes and 10 buffers:

.. code-block:: none

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -53.500 | ...  202 | u_div2_port/state\[0\]$_DFF_P_/SE
    final |       1 |      29 |       10 |      1 |     0 |    +0.0% |    9.172 | ...    0 | u_div2_port/state\[0\]$_DFF_P_/SE
   [INFO RSZ-0032] Inserted 8 hold buffers.

.. list-table::
   :header-rows: 1

   * - item
     - 05, clock tree
     - 06, global route
   * - setup WNS, SS
     - +6.9 ps
     - +9.2 ps after repair (-53.5 before)
   * - hold WNS, FF
     - -8.3 ps
     - met with the 20 ps margin (8 hold buffers)
   * - overflow
     -
     - 0
   * - instances in the legalizer's count
     -
     - 51,677 (taps and end caps included)

Detailed routing was still converging when these figures were taken:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 13014.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 1479.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 1048.

The routed database, the GDS and the whole sign-off run are the next
records. Nothing here has extracted parasitics yet.
