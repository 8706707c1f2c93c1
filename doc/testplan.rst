QSMP test plan
==============

The block is verified at its ports by one self-checking testbench,
``tb/qsmp_tb.sv``, written from the interface document and the specification
without reference to the RTL. Each run replays a case that the reference
model's case generator (``model/gen_cases.py``) writes to ``tests/cases/NAME/``:
the stimulus of both clock domains, the model's expected east and ring outputs,
and the list of delivered blocks. The bench compares every output cycle with
the model and adds its own checks of the rules that the interface document
states directly, so that a fault shared by the model and the RTL is still
caught where a rule covers it.

Testbench
---------

The bench instantiates ``qsmp`` with default parameters as ``dut`` and drives
every port. It reads the run name from ``+test=NAME`` and accepts the
``+period_ns`` that sign-off appends, which must be 1.0 because the cases are
timed for a 1.0 GHz core clock. scan_mode, scan_en and scan_in are held low,
except that scan_mode is raised at the end of the ring run (see "Scan mode"
below). scan_out is not checked, because it carries the chains in the
netlists.

.. list-table::
   :header-rows: 1

   * - event
     - time
   * - core.hex line n driven
     - n ns + 0.1 ns
   * - clk_core rising edge n
     - n ns + 0.5 ns
   * - east outputs compared (value after edge n)
     - n ns + 0.9 ns
   * - ring.hex line k driven
     - 20k ns + 5 ns
   * - clk_ring rising edge k
     - 20k ns + 10 ns
   * - ring_out compared (value after edge k)
     - 20k ns + 15 ns

A run lasts exactly the N core cycles that meta.hex gives, and the ring run
300 core cycles more. A watchdog fails a run that is still going 100 ns
later.

Case files
~~~~~~~~~~

Every file holds one hex word a line, readable by ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - file
     - line
   * - meta.hex
     - N core cycles, then M ring cycles (32 bits each)
   * - core.hex
     - {2'b00, rst_core_n, adc_valid, adc_data[39:0]}, one line a core cycle
   * - ring.hex
     - {2'b00, rst_ring_n, ring_in_valid, ring_in_data[7:0]}, one line a ring cycle
   * - east.hex
     - {n[31:0], 2'b00, east_alarm, east_valid, east_block, east_data}: the
       outputs from the value after core edge n on
   * - ringout.hex
     - {k[31:0], 3'b000, ring_out_valid, ring_out_data}: the outputs from the
       value after ring edge k on
   * - blocks.hex
     - {E[31:0], block index[15:0]} for every delivered block

The change lists end with an edge number of FFFFFFFF and blocks.hex with a
line of all ones. The first line of a change list is the first edge after
which the reset has defined every output, and nothing before it is judged.
That keeps the bench valid in gate simulation from random and all-ones
starts. The generator asserts the core reset twice at power-up, because the
divider count has no reset and its phase is fixed only by a reset entered
from a running core domain.

A case that cannot be checked fails the run: a missing or short file, a
count in meta.hex of zero or beyond the bench's arrays (131072 core lines,
8192 ring lines, 16384 change lines, 4096 blocks), a list without its end
marker or out of order, an empty change or block list, and an expected
change or block that falls after the end of the run.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - rule
     - interface document
   * - model comparison
     - east_* after every core edge and ring_out_* after every ring edge equal
       the change lists; the first five mismatches of each kind are printed
     - all
   * - clk_east
     - rises only with a clk_core rising edge and is low while clk_core is
       low; two rises are never closer than 2 ns, and out of reset they are
       exactly 2 ns apart (a pause is allowed for 24 core edges after
       rst_core_n is sampled low)
     - Clocks, Core reset
   * - east changes
     - east_* change only at a core edge where clk_east rises
     - Ports
   * - idle outputs
     - east_data and east_block are zero while east_valid is low, and
       ring_out_data while ring_out_valid is low
     - Ports
   * - block shape
     - a delivered block holds east_valid high for exactly three consecutive
       clk_east cycles with one east_block value; a block cut by a core reset
       is allowed to be shorter
     - Normal operation, Core reset
   * - fixed latency
     - every block in blocks.hex is seen with its index, and its first word
       appears after the eleventh clk_east rise after core edge E, which is
       D2(E) + 10 clk_div2 cycles
     - Fixed latency
   * - latency phases
     - the bench counts the listed blocks with E on a clk_div2 edge and one
       core edge later, and needs both, except in the runs below that feed
       one pulse every core cycle
     - Fixed latency
   * - scan mode
     - in the segment at the end of the ring run, clk_east follows clk_core
       and ring_out carries exactly the packets listed below
     - Ports

A run ends with a summary line and then ``BENCH PASS``, or ``BENCH FAIL``
with the number of faults of each kind.

Block lines
~~~~~~~~~~~

Before its summary the bench prints one line for every block of blocks.hex
that it saw at the port, in the order of the list, so that the latency
script (``scripts/check_latency.py``) reads each block's latency from the log:

.. code-block:: none

   BLOCK index=0074 edge=30107 first_east=30129 core_cycles=22 div2=10

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - index
     - the block index carried by east_block, four hex digits
   * - edge
     - E, the core edge that samples the ADC word holding the block's last
       pulse, as blocks.hex gives it
   * - first_east
     - the core edge after which the block's first word is seen, with
       east_valid high and east_block equal to the index
   * - core_cycles
     - first_east minus edge
   * - div2
     - clk_div2 cycles from D2(E) to the clk_div2 edge after which the first
       word is seen, that is the clk_east rises after edge E up to and
       including first_east, less one

The interface document, section "Fixed latency", sets div2 to K = 10, so
core_cycles is 22 when E is on a clk_div2 edge and 21 when it is one core edge
later. A listed block that is never seen gets no line and is a latency fault
of the run. A block seen at the wrong edge still gets its line, with the edge
at which it was seen.

With one pulse every core cycle and every ADC word valid, a block spans 40
core cycles, so the last pulses of all its blocks fall at one phase of
clk_div2. A core reset restarts the divider and the pulse index, and the
phase after it depends on the length of the reset. The runs that feed one
pulse every core cycle with every word valid, and deliver no block after a
core reset in mid-run, are exempt from the phase rule: workload, health,
ring and ring_reset. The bench exempts loop_step as well, whose phase steps
are taken at a period of exactly 4 samples. The blocks of its second part,
after the core reset, end at both phases, and the generator checks that on
the model. Every other run must show both phases.

Scan mode
~~~~~~~~~

The ring run ends with 300 core cycles in scan mode, which the bench drives
and judges from the interface document alone. It raises scan_mode while
clk_core and clk_ring are both low, so that the ring clock mux makes no edge,
and holds rst_core_n and rst_ring_n low for the first 120 cycles. Every
register read is therefore a reset value or the value written. ring_in is
driven at clk_core edges, and scan_en and scan_in stay low. Edges are counted
from the first core edge of the segment.

From the second edge of the segment on, clk_east must be low while clk_core
is low and high while it is high, so it rises at every clk_core edge. From
the fourth edge on, ring_out must be idle except for the packets below, byte
k of a packet that starts at edge t0 leaving after edge t0 + k + 8.

.. list-table::
   :header-rows: 1

   * - t0
     - packet
     - bytes 3 to 6 out
     - status out
   * - 160
     - write for node 2
     - unchanged
     - unchanged
   * - 180
     - read QUANT
     - 0x00008009
     - 0x01
   * - 200
     - read HEALTH_CUTOFF
     - 0x019A0020
     - 0x01
   * - 220
     - read WINDOW
     - 0x0000000C
     - 0x01
   * - 240
     - write WINDOW, 17
     - unchanged
     - done bit set, error bit not judged
   * - 260
     - read WINDOW
     - 0x00000011
     - 0x01

The reads show that the clk_core, clk_div2 and clk_div4 domains all take
transfers on clk_core. With every clock on clk_core, a write's acknowledge
is seen by the node at t0 + 12, one edge after the answer is taken, so the
error bit of the write is left open and the read after it shows that the
write acted.

Throughput
~~~~~~~~~~

The workload run prints ``FIGURE raw_mbps`` and ``FIGURE out_mbps``, read by
sign-off as bench_raw_mbps and bench_out_mbps (goals 8000 and 4800). Both are
measured over whole blocks, from the first word of the first delivered block
to the first word of the last:

- out_mbps is 192 bits times the delivered blocks less one, over that time;
- raw_mbps is 320 bits times the advance of east_block over the same time,
  which counts dropped blocks too.

At one pulse every core cycle a block leaves every 40 ns, so the figures are
8000 and 4800 exactly when no block is dropped.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - run
     - stimulus
     - review findings
     - interface features
   * - workload
     - power-up, coefficient tables and registers over the ring, then one
       pulse every core cycle (period 4.0 samples) with jitter; every block
       after the first window is delivered
     - R3, R6, C1
     - normal operation, drop rule for the first window, east words,
       throughput
   * - slips
     - pulse period 4.04 samples, so the pulses run slower than the clock
       and slip; block boundaries in either slot and inside one capture
     - R1, R6, R10
     - slips, pulse index, Toeplitz hash, fixed latency at both phases
   * - edge_low
     - pulse phase held near theta 0 with jitter, early pulses; pairs of
       invalid words move the block boundaries to the other slot
     - R2, R6, C4
     - saturation at -h, early pulses, phase delay bypass
   * - edge_high
     - pulse phase held just below 4 samples, across the wrap and back, then
       four samples on to the edge again
     - R2, R10, C4
     - wrap without a step, pulse count
   * - entropy
     - five windows; threshold above H in the second window (blocks dropped),
       W changed to 13 in mid-window and back to 12 in the third window,
       threshold lowered in the third; the last sample of one window and the
       first of the next on one histogram row; exactly 4096 samples of one
       value ending the third window with its last capture; ENTROPY read
       after every window
     - R4, R13
     - drop rule, WINDOW and THRESHOLD writes in mid-window, ENTROPY bit for
       bit, histogram swap inside a capture and at a capture boundary, clear
       of each bank behind its scan
   * - health
     - a stuck ADC trips the repetition count test, a weak pulse train on it
       trips the adaptive proportion test; ALARM clears, one on the edge of a
       new trip
     - none
     - health tests, east_alarm, ALARM write-one-to-clear, clear against a
       new trip
   * - ring
     - every register read and written, with unused bits set; coefficient
       reads and writes, single and broadcast, at the phase in use during
       tracking; every refusal; other nodes and operations; a packet longer
       than eight bytes and cut packets; extractor off and on in mid-block
       with a seed write; accesses during a core reset; then the scan mode
       segment
     - R11, C3
     - framing, transfers, register map, refusals, table access against the
       lane, every domain on clk_core in scan mode
   * - core_reset
     - a core reset in each ring cycle of a read and a write into each of
       the three domains; traffic with proportional gain only, and six core
       resets against a delivered block, sampled one edge before its first
       word, at each of its three words and between them, with resets of
       100 and 101 core cycles; a reset alone in mid-traffic, then a valid
       ADC word and a ring write in the first cycle after it
     - R4, R12, C1, C6
     - core reset, transfers under reset, histogram clear, east port
       cleared during a core reset, blocks cut by a reset, first window and
       first east word after each reset
   * - ring_reset
     - a ring reset from each ring cycle around a write into each domain,
       with a read that shows whether the write acted; a reset over a packet
       in the delay line; a reset over each byte position of a packet in a
       back-to-back stream, then a write and a read in the first packet
       allowed
     - R5, C6
     - ring reset, framing after reset, transfers withdrawn
   * - adc_invalid
     - pulse period 4.002 samples, with invalid ADC words one to five words
       long where theta is near 0 and near 3.5
     - C5, R6
     - pulses lost to invalid words take no index
   * - both_resets
     - random reads and writes over the ring, then both resets at their
       minimum lengths in mid-traffic, the ring reset in the ring cycle in
       which the core reset falls; registers written again after them
     - R4, R12, C1, C6
     - histogram clear, first window and first east word after reset
   * - loop_step
     - proportional gain only (Kp 255, Ki 0) and three steps in the pulse
       phase (+0.3, -0.3 and +0.15 sample), with THETA and INTEGRATOR reads;
       then a core reset, low loop gains (Kp 11, Ki 1) with the other
       registers at their reset values, and pulses every 4.025 samples that
       start 1.9 samples behind theta, with THETA and INTEGRATOR read near
       the end
     - R14
     - tracking loop latency of 12 core cycles, integrator rounding,
       acquisition from behind, one sample per pulse after it

Every run also carries the common checks above, so R3 (east changes against
clk_east), R6 (fixed latency) and C1 (clk_east never at 1 GHz in functional
mode, across every core reset) are checked in all twelve runs.

Covered elsewhere
-----------------

R7 (size and TAPS) is covered by the synthesis record in runs/, R8 (crossing
skew) by the crossing-skew script after clock tree synthesis and at sign-off,
R9 (clk_core untimed through a gate) by the flow's unconstrained-endpoint
check, and C2 (east outputs against clk_east) by sign-off timing at both
corners. The bench does not look inside the design, so the loop latency of
R14 is seen only through its effect on the outputs, as compared with the
model.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic. The
bench catches every mutant of the first draw and 17 of the second, as
``signoff`` reports them:

.. code-block:: none

   all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The three survivors change no port of the block. Each is proven equivalent
to the unchanged RTL by a formal miter in ``tests/formal`` (``make formal``,
about four minutes, part of ``make test``), so no check at the ports can
catch them. They stay in sign-off's count as survivors, and the proofs are
listed beside them.

- A bank's read enable forced on: lane 0's side 1 bank reads whenever that
  side is open (survivor 101), and lane 1's side 1 bank at every edge
  (survivor 108). An extra read only reloads the bank's output register. The
  increment reads it only one edge after a read of its own sample, and the
  lane sum only one edge after a scan read. The extra reads do reach
  ``scan_sum_even`` and ``scan_sum_odd`` while ``scan_valid`` is low, so
  qsmp_hist alone is not equivalent at its ports. The estimator takes the
  sums only with ``scan_valid``, and qsmp_hist with qsmp_entropy is proven
  equivalent at every edge by induction. The register files are port models
  around one shared array, and W is limited to 12 to 20, as the ring
  enforces.
- The clk_div2 port's acknowledge not cleared by a reset (survivor 96). The
  acknowledge then stays high until the synchronized request falls. The port
  alone is not equivalent when its destination reset and the ring's view of
  that reset move independently. With the block's clock generator and reset
  synchronizers around it, clk_ring at 19.5 to 20.5 ns at any phase and both
  resets at their minimum lengths, the proof shows that wherever the longer
  acknowledge differs, the ring side is in reset or sees the core reset by
  the edge at which it samples the acknowledge, so both versions take the
  same decision. Scan mode is proven separately.

Mutations that do change the ports (an acknowledge that never falls, a read
enable stuck at 0) fail the same harnesses with counterexamples
(``tests/formal/run.sh --control``). The proofs' assumptions and what the
bank model leaves out are in ``tests/formal/README.rst``. Two readings of
the interface document were needed: the ring clock's tolerance, which the
document does not state (the proof takes plus or minus 2.5%), and "both
resets held low together" in scan mode, which the proof takes as tied.
