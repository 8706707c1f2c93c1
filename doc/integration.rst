QSMP integration notes
======================

``qsmp`` is delivered as one flat hard block in ASAP7, 184.68 by 92.34 um,
with the ADC on its west side, the key-delivery receiver on its east side and
the configuration ring on its north side. The chip has one instance. It
contains eight fakeram7_64x21 coefficient tables and eight
fakeregfile_128x64 histogram banks. Signals are routed on M2 to M7, and M8
and M9 carry only the supply mesh, which is also the block's supply pins.

These notes describe the block as run 27 laid it out ("Runs 26 to 28:
splitting clock tree nets" in runs/), and the committed views and the figures
below are that run's. It is signed off by run 28, ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of the commit that carries
run 27's views and record, which rebuilt the same layout and views, ended in
SIGNOFF PASS with 29 checks passed, and passed the project's own scripts 9
of 9. The last
signed-off release before it is 1.2 (run 20), whose notes stand in its
commit. Release 1.1 is run 17 and release 1.0 run 12.

The flow of run 27 differs from that of run 24, the signed-off layout that
it replaces, only in the clock tree stage. That stage now splits the net of every clock tree buffer
whose estimated slew at SS exceeds 40 ps, and moves the far loads to a copy of
the driver (section "TREE NET SPLIT" of ``flow/scripts/cts_clocks.tcl``). In
run 27 it split 13 nets, and the project's check_clock_slew reads a clock-path
transition of 52.5 ps at SS.

Runs 24 and 27 have the RTL, the pins and the placement of run 22, an
earlier layout that failed sign-off on the transition at loads of scan_en's
port buffer. Their route stage ends with a max transition repair on the
routed database (``make -C flow route_slew``), which splits that buffer's net
(net742) with one more BUFx12 RVT buffer, eco_slew_0, driving 16 of its 31
loads. In run 27 the worst data-pin transition is 306.1 ps at SS against the
limit of 320 ps.

The RTL of run 27 mends two faults that releases 1.0 to 1.2 share. The
tracking loop's integrator truncated its increment, so it could drift down
and walk theta back to -h, where the loop locks up for good. The increment
is now rounded to nearest (QSMP pulse sampler specification, section "Loop
filter"). The east outputs ran on for two clk_div2 edges into a core reset.
east_valid, east_data and east_block are now cleared at every clk_div2 edge
at which the core domain is in reset, and the receiver must discard a block
that a core reset cuts to fewer than three words (QSMP interface document,
section "Core reset").

The ports, the outline and the constraints are those of release 1.2, and
every signal pin is placed where release 1.2 has it. The committed LEF is
byte-identical to release 1.2's. The placement, the clock trees and the hold
repair were built again for the new netlist. The mean clock arrivals at the
block's registers are 4.6 to 6.9 ps earlier at SS and 2.2 to 3.9 ps earlier
at FF (clk_core 5.6 and 3.9 ps), and the ADC's clock must be balanced to the
new figure (section "Clocks").

The timing models keep release 1.2's form, an early and a late library for
each mode and corner with sign-off's derates (section "Views"), but every
figure moved with the layout, so a chip timed against release 1.2 must be
timed again. Against release 1.2's pairs of func mode, the setup figures of
run 27 at the inputs moved by -86.6 to +45.6 ps at SS and -31.2 to +17.8 ps
at FF, the most at ring_in_valid. The hold figures moved by -36.2 to +32.6 ps
at SS and -13.0 to +15.6 ps at FF, to at most 130.3 ps at SS and 88.8 ps at
FF (both at scan_in[6]), still below the mean clock arrival. The late
clock-to-output moved by -25.9 to +23.7 ps at SS and -19.4 to +12.3 ps at FF,
port wire included, and the early one by -23.2 to +20.3 ps at SS and -17.6
to +10.6 ps at FF.

.. image:: ../runs/layout.png
   :width: 600

Clocks
------

The chip provides two clocks. Everything else is made inside.

.. list-table::
   :header-rows: 1

   * - clock
     - from the chip
     - rate
     - relation
   * - clk_core
     - the chip PLL, the same output that clocks the ADC
     - 1.0 GHz
     - the ADC word is timed against it
   * - clk_ring
     - any source
     - 50 MHz
     - asynchronous to clk_core
   * - clk_east
     - output of the block
     - 500 MHz
     - clk_div2 forwarded, see below

clk_div2 and clk_div4 are clock gates on clk_core inside the block, and their
rising edges fall on clk_core rising edges. Every crossing between clk_ring
and the core clocks ends on a two flip-flop synchronizer or is held stable by
a handshake, so the chip needs no phase relation between clk_core and
clk_ring.

Port delays are counted from each clock's mean arrival at the block's own
registers, not from the clock pin. For the ADC this means that the ADC's
launching clock must be balanced to clk_core as it arrives inside the block.
In run 27 that arrival is, from the clk_core pin:

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival SS (ps)
     - mean arrival FF (ps)
     - latest register SS (ps)
   * - clk_core
     - 213.0
     - 130.7
     - 254.2
   * - clk_div2
     - 231.6
     - 137.4
     - 258.5
   * - clk_div4
     - 231.5
     - 134.6
     - 265.0
   * - clk_ring (from its own pin)
     - 137.1
     - 76.9
     - 153.6

In func mode the port registers of clk_core, clk_div2 and clk_div4 lie
within 23.0 ps of that mean at every corner, and those of clk_ring within
5.8 ps.

Forwarded clock and the east port
---------------------------------

clk_east is clk_div2 itself, buffered to the east pin. It is high for the
first half of one clk_core cycle in two, so its duty cycle is 25% (0.5 ns
high, 1.5 ns low). The receiver must use its rising edge only.

east_data, east_block, east_valid and east_alarm leave the east registers at
a clk_div2 edge and change after the matching rising edge of clk_east at the
pins. The receiver captures them with the next rising edge of clk_east. The
outputs are constrained with 1.0 ns of output delay (0 ns for hold) against
clk_div2 at the east registers and again against clk_east at its pin, so the
chip has 1.0 ns for the channel and the receiver's setup. The hold side relies
on clk_east and the data keeping their relative delay across the channel, so
clk_east must be routed with east_* as one matched bundle.

clk_east is balanced at its pin to the mean clk_div2 arrival at the 82 east
registers, +2.1 ps at SS and -1.0 ps at FF in run 27. Its latency from the
clk_core pin is 236.7 ps at SS and 139.2 ps at FF. In func mode every output
meets setup with at least +308.4 ps at SS (+726.5 ps on the east outputs) and
hold with at least +37.8 ps at FF.

The phase of clk_div2 against clk_core is arbitrary after power-up, so the
receiver takes it from clk_east and never from clk_core.

Resets
------

Both resets are active low and asynchronous. Each is synchronized inside by
two flip-flops on its own clock, for assertion and release alike, so its
clock must run while it is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low
     - clocks running
     - first access after release
   * - rst_core_n
     - clk_core, clk_div2 and clk_div4 domains
     - 100 ns
     - clk_core and clk_ring
     - ADC words once the core domain is out of reset, ring accesses to
       these domains once RING_STATUS bit 0 reads 0
   * - rst_ring_n
     - ring node and the ring side of every transfer
     - 80 ns (4 clk_ring cycles)
     - clk_ring
     - byte 0 of a packet from the second clk_ring edge after the one that
       samples rst_ring_n high, if ring_in_valid was low at the edge before
       it

The 100 ns of rst_core_n include four clk_ring cycles, so that the ring side
sees the reset and clears its handshakes. clk_ring must therefore run during
a core reset.

At power-up both resets must be asserted together, with clk_core and clk_ring
running and scan_mode, scan_en and scan_in low. They can be released in
either order. Afterwards each reset can be applied alone. A ring reset leaves
the registers of the other domains as they are, and a core reset leaves the
ring node running and refuses ring accesses to the core domains until it
ends.

In scan mode every domain runs on clk_core, so both resets must be held low
together for at least 120 clk_core cycles, whatever the tester's clock
period. The testbench applies exactly that in its scan segment, and shorter
resets in scan mode were not simulated.

After a core reset the histogram banks are cleared for 128 clk_div4 cycles
(512 ns). No block is delivered before the first min-entropy window has
completed, which takes 2^W delivered samples after the clear (W is 12 after
reset). The coefficient tables are SRAM and keep their contents through a
reset, but hold nothing defined after power-up. The host therefore loads
the tables, the loop registers, the seed and the threshold over the ring, and
output flows only once EXT_CTRL enables the extractor.

Scan
----

The chains are stitched in the layout. Chain k runs from scan_in[k] to
scan_out[k].

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - end to end
     - lockup latches
   * - 0, 1, 2, 4, 5
     - 546
     - non-inverting
     - none
   * - 3
     - 547
     - inverting
     - 2
   * - 6
     - 546
     - non-inverting
     - 1
   * - 7
     - 547
     - inverting
     - none

Each chain shifts its length in clock cycles, since the lockup latches are
open while the clock is low and add no cycle. The scan flops have only an
inverted output, so the polarity alternates along a chain and the patterns
must be generated on the final netlist.

For shift, scan_mode and scan_en are held high and clk_core runs at 100 MHz
at most. With scan_mode high both divider gates pass every clk_core edge and
the ring node runs on clk_core, so clk_ring is not needed and clk_east follows
clk_core. The shift constraints give the tester 40% of the 10 ns period at
each end (4.0 ns input and output delay on every port). The shift simulation
of run 27's netlist holds both resets high and finds no wrong sample in any
chain.

The divider flops, both reset synchronizers and the first stage of each of
the eleven two-flop synchronizers are outside the chains. Capture with
scan_en low was neither simulated nor run through ATPG. In functional
operation scan_mode, scan_en and scan_in must be low.

Configuration ring
------------------

The block is node 1 of the byte-wide ring. A packet is 8 bytes on 8
consecutive clk_ring cycles with ring_in_valid high, followed by at least one
cycle with ring_in_valid low, so at 50 MHz the ring carries at most one packet
every 180 ns. Every framed packet leaves on ring_out 8 clk_ring cycles after
it arrived, whether it is for this node or not. The byte layout, the refusal
rules and the register map are in the QSMP interface document, section
"Configuration ring".

ring_in and ring_out are timed with 10 ns each way against clk_ring, half the
period. The neighbouring nodes must therefore be clocked by the same clk_ring,
balanced to its arrival inside this block.

Pins
----

Positions are pin centres in um from the die's lower left corner, along the
edge named. Every signal pin is 0.024 um wide and 0.084 um deep at the die
edge, at least 0.096 um apart. Only adc_data keeps its bit order (bit i at
y = 34.380 + 0.096 i). The other buses were placed bit by bit, so their exact
positions are taken from the LEF abstract.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - side
     - layer
     - position (um)
   * - adc_data[39:0]
     - in
     - west
     - M4
     - y 34.380 to 38.124
   * - adc_valid
     - in
     - west
     - M4
     - y 38.220
   * - east_valid
     - out
     - east
     - M4
     - y 13.932
   * - east_block[15:0]
     - out
     - east
     - M4
     - y 14.028 to 15.468
   * - east_alarm
     - out
     - east
     - M4
     - y 28.908
   * - east_data[63:0]
     - out
     - east
     - M4
     - y 33.228 to 73.068
   * - clk_east
     - out
     - east
     - M4
     - y 45.324
   * - clk_ring
     - in
     - north
     - M5
     - x 70.380
   * - ring_in_data[7:0]
     - in
     - north
     - M5
     - x 70.476 to 71.244
   * - rst_ring_n
     - in
     - north
     - M5
     - x 70.860
   * - ring_in_valid
     - in
     - north
     - M5
     - x 75.852
   * - ring_out_data[7:0]
     - out
     - north
     - M5
     - x 77.292 to 81.804
   * - ring_out_valid
     - out
     - north
     - M5
     - x 81.132
   * - scan_en
     - in
     - south
     - M5
     - x 70.188
   * - scan_in[7:0]
     - in
     - south
     - M5
     - x 70.284 to 70.956
   * - scan_mode
     - in
     - south
     - M5
     - x 73.740
   * - rst_core_n
     - in
     - south
     - M5
     - x 87.756
   * - clk_core
     - in
     - south
     - M5
     - x 87.852
   * - scan_out[7:0]
     - out
     - south
     - M5
     - x 92.364 to 103.404

Supply
------

VDD and VSS have no ring. Their pins are the straps of the M8 and M9 mesh,
1.6 um wide, at a 10.8 um pitch for each rail, over the whole core
(x 1.08 to 183.60, y 1.07 to 91.27).

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - VDD straps
     - VSS straps
   * - M9
     - vertical
     - 17, left edges at x = 8.352 + 10.8 k
     - 17, left edges at x = 5.152 + 10.8 k
   * - M8
     - horizontal
     - 8, lower edges at y = 8.88 + 10.8 k
     - 8, lower edges at y = 5.68 + 10.8 k

The M8 straps join the M9 straps inside the block, so the chip connects to the
M9 straps. Below the mesh each rail runs on M1 and M2 rails, M5 and M6
straps at a 5.4 um pitch, and M7 landing straps under the M9 straps. Each
macro has its own M5 straps at a 1.35 um pitch across its M4 supply bars.

The static IR drop was computed with every M9 pin shape of each rail as an
ideal source, because no bump positions are known. In run 27 the drop is
1.74% (12.2 mV) on VDD and 1.88% (13.2 mV) on VSS, both at the table
lanes[2].u_lane/tables[1], against the specification's 2.5% (17.5 mV at
0.7 V). The drop of the chip's grid up to these straps adds to those figures,
and 5.3 mV (VDD) and 4.3 mV (VSS) of the limit are left. The chip must
therefore join every M9 strap of both rails (17 a rail) and feed each along
its length, densely enough that their own drop stays within that margin, or
the limit must be shared out between the chip and the block again.

Spare cells
-----------

The block carries 44 groups of spare cells for metal-only changes, 396 cells
in all, tie cells included. Every placed standard cell lies within 20 um
(Manhattan, from its centre to the group's outline) of a group. A group
holds one SDFHx1_ASAP7_75t_L flop, two INVx1, a NAND2x1, a NOR2x1, an
AO21x1, an XOR2x2 and an AO22x1 (all RVT but the flop), and one
TIELOx1_ASAP7_75t_R that ties every input, the flop's clock pin included.
Every output is open. The cells are named ``spare_NN_KIND`` (for example
``spare_07_nand``), are fixed and marked do-not-touch, and stay out of the
scan chains.

The list of every spare cell (instance, master, lower left corner in um,
orientation, group and state) is runs/spare_cells.txt, written by ``make -C
flow spare_cells`` from the final database of the release run. A change
takes the cells of the nearest group, clears their do-not-touch marks and
that of the group's tie net, moves their inputs off the tie net, and is
routed on the existing placement. A used spare flop's clock pin goes onto
the nearest leaf net of its domain, and the flop is not scan-tested.

Port budgets and loads
----------------------

The block is timed by sign-off with these port environments at SS, TT and FF,
with SS (0.63 V, 100 C) the limiting corner for setup, 5% OCV on every cell
and 10% on the macros. Every input is driven by a BUFx2_ASAP7_75t_R.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - reference clock
     - delay max, min (ns)
     - load (fF)
   * - adc_data, adc_valid
     - func
     - clk_core
     - input 0.4, 0
     - 4
   * - east_data, east_block, east_valid, east_alarm
     - func
     - clk_div2 and clk_east
     - output 1.0, 0
     - 10
   * - clk_east
     - func
     -
     -
     - 10
   * - ring_in_data, ring_in_valid
     - func
     - clk_ring
     - input 10, 0
     - 4
   * - ring_out_data, ring_out_valid
     - func
     - clk_ring
     - output 10, 0
     - 4
   * - scan_en, scan_in
     - func
     - clk_core
     - input 0.4, 0
     -
   * - scan_out
     - func
     - clk_core
     - output 0.4, 0
     - 4
   * - rst_core_n, rst_ring_n
     - func, shift
     - own clock
     - wire to the first synchronizer stage at most 1.0, no hold check
     -
   * - every port
     - shift
     - clk_core at 10 ns
     - input and output 4.0, 0
     - 4

scan_mode is held at 0 in func and at 1 in shift, and scan_en at 1 in shift.

.. list-table::
   :header-rows: 1

   * - clock
     - setup uncertainty (ps)
     - hold uncertainty (ps)
   * - clk_core
     - 30
     - 10
   * - clk_div2, clk_east
     - 60
     - 10
   * - clk_div4
     - 120
     - 10
   * - clk_ring
     - 600
     - 10
   * - every clock in shift
     - 300
     - 10

Latency and pulse index
-----------------------

The latency from the ADC word that holds a block's last pulse to that block's
first east word is exactly 10 clk_div2 cycles from the first clk_div2 edge
after the sampling edge, which is 21 or 22 clk_core cycles. It is the same
for every delivered block, at every pulse rate and after every reset. In run
27's sign-off, each of the 2,099 blocks delivered by the testbench takes 21
or 22 core cycles.

The host tags the output by pulse index and never by arrival time. Delivered
samples are counted from zero after each core reset, and sample i belongs to
block floor(i / 40), whose index modulo 2^16 is east_block. A dropped block
keeps its index, so the host sees a gap in east_block. The rule is given in
the QSMP interface document, section "Normal operation", and the latency in
section "Fixed latency".

Estimates
---------

Both macros are abstract models with one typical Liberty view and no layout.
The figures that rest on them are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - run 27
     - rests on
   * - power
     - 70.8 mW at TT on the workload run, 62.3 mW of it in the macros
     - the macros' typical Liberty (34.3 mW) plus the assumed 1.5 mW a table
       and 2.0 mW a bank (28.0 mW)
   * - static IR drop
     - 1.74% VDD, 1.88% VSS
     - the same macro power, and ideal sources on every M9 strap
   * - timing of paths through the macros
     - within the block's worst slacks, setup +132.3 ps (SS) and hold
       +21.6 ps (FF) in func
     - the typical view at every corner, derated by 10%
   * - LVS
     - pass
     - the macros taken as their LEF pins

Views
-----

``make views`` builds the hand-off views from the final database
(``build/flow/results/asap7/qsmp/base/6_final.*``) into ``build/views/``,
reads each one back with the tool that consumes it, and holds the timing
models to flat timing. ``make signoff`` runs it ahead of sign-off, which
proves the committed LEF and Liberty under ``views/`` equal to the ones just
built. The scripts are ``scripts/build_views.py``, ``scripts/check_views.py``
and ``flow/scripts/views/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back by
   * - qsmp.gds
     - the final layout; the macro cells are empty, because the kit's
       abstract macros have no layout
     -
   * - qsmp.lef
     - abstract: every signal pin with its side, layer and position, VDD and
       VSS on their M8 and M9 straps, M1 to M7 blocked over the whole block
     - OpenROAD, beside the kit's technology LEF; pins compared shape for
       shape with the database
   * - qsmp_func_ss_early.lib, qsmp_func_ss_late.lib,
       qsmp_func_tt_early.lib, qsmp_func_tt_late.lib,
       qsmp_func_ff_early.lib, qsmp_func_ff_late.lib
     - timing models of functional mode, an early and a late library at
       each corner
     - OpenSTA (each pair as the chip reads it) and Yosys
       (``read_liberty -lib``)
   * - qsmp_shift_ss_early.lib, qsmp_shift_ss_late.lib,
       qsmp_shift_ff_early.lib, qsmp_shift_ff_late.lib
     - timing models of shift mode, for the chip's scan timing (setup at SS,
       hold at FF)
     - OpenSTA and Yosys
   * - qsmp.v, qsmp_physical.v
     - the final netlist, without and with physical cells (taps, fill,
       decap)
     - OpenSTA with qsmp.spef
   * - qsmp.spef
     - parasitics of the final layout (one extraction; ASAP7 has one RC
       corner)
     - OpenSTA with qsmp.v
   * - qsmp_func.sdc, qsmp_shift.sdc
     - the constraints of both modes as OpenSTA writes them, with the
       port budgets already counted from this layout's mean clock arrivals
     -

Timing models
~~~~~~~~~~~~~

Each mode and corner is delivered as a pair of libraries, ``_early`` and
``_late``, with the same cell ``qsmp`` and the same pins. Both libraries give
the setup and the hold requirement at every input and the same clock tree
arcs at clk_core and clk_ring. The early library gives the earliest
clock-to-output at every output, and the late library the latest. The chip
reads the early library for min delays and the late one for max delays, so
that a hold check at any receiver of the outputs sees the earliest arrival
and a setup check the latest, and the same holds for clk_east.

The arcs carry sign-off's derates as the mode's constraints apply them: 0.95
early and 1.05 late on every cell and net, and 0.90 and 1.10 on the
fakeram7_64x21 and fakeregfile_128x64 macros. Setup counts the late data path
against the early clock path to the register, and hold the late clock path
against the early data path. Each clock-to-output counts the clock path, the
register and the data path on its own side, up to the output pin, with the
port's wire and the load of the "Port budgets and loads" table. The min and
max clock tree arcs are the earliest and latest clock arrival at the block's
registers, latches, clock gates and macros. The chip must not derate the
model's arcs again, and its own nets to and from the block keep the chip's
derate.

The chip reads a pair like this in OpenSTA 3.1 and OpenROAD 26Q2, here with
setup at SS and hold at FF:

.. code-block:: tcl

   define_corners ss ff
   read_liberty -corner ss -min views/qsmp_func_ss_early.lib
   read_liberty -corner ss -max views/qsmp_func_ss_late.lib
   read_liberty -corner ff -min views/qsmp_func_ff_early.lib
   read_liberty -corner ff -max views/qsmp_func_ff_late.lib
   # the chip's own libraries with read_liberty -corner ss and -corner ff
   set_timing_derate -early 1.0 -cell_delay [get_lib_cells */qsmp]
   set_timing_derate -late 1.0 -cell_delay [get_lib_cells */qsmp]
   report_checks -scenes ss -path_delay max
   report_checks -scenes ff -path_delay min

With one corner, ``read_liberty -min`` and ``read_liberty -max`` do the same
without ``-corner``, and OpenSTA's ``define_scene`` takes the pair by library
name with ``-liberty_min`` and ``-liberty_max``. A derate on the library cell
takes precedence over the chip's global derate. A chip that also derates
timing checks sets ``-cell_check`` to 1.0 on the cell in the same way.

We ran these commands in both tools on a small top with a flop driving
adc_data[0] and a flop capturing east_data[0], with a global 5% derate. The
run used run 22's func SS and FF pairs, which have the pins and the form of
run 27's. It was not repeated on the pairs of run 24 or run 27, so the
figures below are run 22's. OpenSTA and OpenROAD gave the same figures. The
setup check at the capturing flop read the late library's clock-to-output
(333.5 ps at SS, 191.9 ps at FF) and the hold check the early library's
(286.1 ps at SS, 166.7 ps at FF), each equal to its table at the net's load,
so the cell derate of 1.0 had kept the global derate off the arcs. Without
it, the global derate scales the model's arcs by another 5%.

The models assume propagated clocks, with which OpenSTA reads every arc as
written. With ideal clocks OpenSTA takes the clock tree arcs off, so that
the block's registers sit at the ideal edge. The min arc then comes off the
capture side of a setup check at an input and off an early clock-to-output,
and the max arc off the capture side of a hold check and off a late
clock-to-output. Note that with several corners in one session OpenSTA took
these arcs from the first library read at every corner (the SS arcs at FF),
so ideal-clock timing of the block must run one corner per session.

Model generation and check
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pair is built in an OpenROAD session of its own with one corner loaded,
from a copy of the mode's constraints without ``set_driving_cell``, because
``write_timing_model`` would otherwise count the clock port's driving cell
into every arc. The session first measures the derated figures with the
constraints' port loads in place: the early and late arrival at every output
pin after each clock edge, the setup and hold requirement at every input,
and the clock latency report. ``write_timing_model`` sets every derate aside
and gives the late clock-to-output only, so it is used for the tables'
structure. It runs last, with the port loads set to zero and the parasitics
read again. ``build_views.py`` then writes both libraries from its model:
setup, hold and clock tree arcs take the measured figures, and each
clock-to-output table is moved so that at the constraints' load it gives the
measured arrival of its side. The table keeps its load axis, and its slope is
scaled by the derate of the output's driving cell.

``check_views.py`` times the final netlist and SPEF flat in OpenSTA at every
mode and corner, with its own copy of the mode's constraints without
``set_driving_cell``, and so with sign-off's derates and port loads. Every figure of both libraries of a pair
is held to it. An output's figure is read from its table at the constraints'
load plus the model pin's own capacitance, as OpenSTA adds both. A figure
fails if it differs from flat timing by more than 5 ps, or if it is
optimistic by more than 1 ps for the check that reads it:

- a late clock-to-output below the flat latest arrival, or an early one
  above the flat earliest;
- a setup or hold requirement below the flat one;
- a max clock tree arc below the latest clock arrival at a register, or a min
  one above the earliest.

A second OpenSTA session per mode reads every pair of the mode as the chip
does (``read_liberty -corner -min`` and ``-max``), with the model alone
under a top whose outputs carry the constraints' loads. The setup, hold and
arrival figures that OpenSTA reports there are held to flat timing in the
same way.

On run 27's database every figure of both libraries of every pair, and
every figure that OpenSTA reads from the pairs, matches flat timing to within
0.001 ps, for setup, hold, early and late clock-to-output and the clock tree
arcs alike. The figures agree this closely because the models are fitted to
the same timer on the same netlist and parasitics, and the check is there
to catch a table moved to the wrong figure, side or load.

.. list-table::
   :header-rows: 1

   * - pair
     - figures in each library
     - worst difference (ps)
     - worst optimism (ps)
   * - qsmp_func_ss
     - 444
     - 0.0001
     - 0.0001
   * - qsmp_func_tt
     - 444
     - 0.0001
     - 0.0001
   * - qsmp_func_ff
     - 444
     - 0.0001
     - 0.0001
   * - qsmp_shift_ss
     - 440
     - 0.0004
     - 0.0004
   * - qsmp_shift_ff
     - 440
     - 0.0009
     - 0.0009

Integration should note these limits of the models:

- The divided clocks are not ports, so the models time the east registers
  from clk_core through the divider gate. They cannot say that east data
  changes only every second clk_core cycle; the chip constrains east_*
  against clk_east as described above.
- Setup and hold are single values for a sharp edge at the input pin,
  because the views leave out the constraints' driving cell. The chip's
  driver sees the pin capacitance of the model.
- The early and late libraries have the same transition tables, because the
  derates scale delays only.
- Shift mode is modelled with a run-time copy of the kit's sequential
  Liberty in which the clock gate's CLK to GCLK arc has no condition,
  because stock OpenSTA stops the clock at a gate whose test enable is held
  high.

The flat session lists every driver without parasitics, and the check fails
if one of them drives a load. In run 27 none of them does. In release 1.0
the 480 such drivers were the outputs of the clock tree's dummy loads, which the
tree no longer has.

The layout picture above is made by ``make -C flow layout_picture`` from the
final database.
