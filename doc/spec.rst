QSMP pulse sampler specification
================================

The block turns the 4 GS/s interferometer ADC stream into extracted random
words for the key-delivery interface of the laser QRNG controller. It
realigns the samples to the laser pulse grid, measures each pulse's amplitude
and timing error, tracks the pulse phase, quantizes one 8-bit value a pulse,
tests that stream and estimates its min-entropy, and hashes 320-bit raw blocks
to 192 bits. It is implemented flat in ASAP7 as one level named ``qsmp`` at a
1.0 GHz core clock.

The ports, registers, ring protocol, resets and latencies are specified in
the QSMP interface document. This document gives the design behind them and
the arithmetic that the reference model follows bit for bit.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - qsmp_clkgen
     - clk_core
     - clock divider gates, ring clock mux, reset synchronizers and pipelines
   * - qsmp_adc_in
     - clk_core
     - ADC port registers, offset binary to two's complement, word window
   * - qsmp_lane (4)
     - clk_core
     - lane position, tap muxes, coefficient tables, products, tap sum
   * - qsmp_coef_table
     - clk_core
     - wrapper of one fakeram7_64x21 coefficient table
   * - qsmp_mf_ted
     - clk_core
     - matched filter y and early-late timing detector e
   * - qsmp_loop
     - clk_core
     - PI loop filter and NCO, slip and early flags
   * - qsmp_quant
     - clk_core
     - 8-bit quantizer and balance register
   * - qsmp_xfer
     - clk_core to clk_div2, clk_div4
     - slot registers and their capture in the divided domains
   * - qsmp_health
     - clk_div2
     - repetition count and adaptive proportion tests, alarms
   * - qsmp_extract
     - clk_div2
     - pulse index, packing, Toeplitz hash, seed
   * - qsmp_east
     - clk_div2
     - drop rule, phase delay, east output registers
   * - qsmp_hist (with 8 qsmp_hist_bank)
     - clk_div4
     - ping-pong histograms, window count, clear and scan
   * - qsmp_entropy
     - clk_div4
     - maximum, log2 estimate, threshold
   * - qsmp_ring
     - clk_ring
     - ring node: framing, delay line, decode, status
   * - qsmp_cfg_port (3)
     - clk_ring to one domain
     - request and acknowledge handshake, register bus of the domain

Wrappers: ``qsmp_icg`` (ICGx1 clock gate), ``qsmp_sync`` (two flip-flop
synchronizer), ``qsmp_reset_sync`` (two flip-flop reset synchronizer),
``qsmp_clock_mux``, ``qsmp_coef_table`` and ``qsmp_hist_bank``. The parameter
TAPS (3 to 6, default 4) sets the taps a lane and the tables a lane,
ceil(TAPS/2).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - logic
   * - clk_core
     - port
     - 1.0 ns
     - ADC port, lanes, matched filter, detector, loop, quantizer, slots
   * - clk_div2
     - ICG on clk_core, enabled one cycle in two
     - 2.0 ns
     - health tests, extractor, east output
   * - clk_div4
     - ICG on clk_core, enabled one cycle in four
     - 4.0 ns
     - histograms, min-entropy estimator
   * - clk_ring
     - port, through the scan clock mux
     - 20 ns
     - ring node, ring side of the transfers
   * - clk_east
     - clk_div2 forwarded to the east port
     - 2.0 ns
     - the receiver

clk_core passes no gate, because OpenSTA passes no edge through an ICG whose
enable is tied high. The divided clocks therefore arrive one gate later than
clk_core, and the clock tree section describes how that difference is
trimmed. Paths among clk_core, clk_div2 and clk_div4 are timed single-cycle at
the nearest edge pair: 1 ns between clk_core and a divided clock and 2 ns
between clk_div2 and clk_div4. There is no multicycle path. clk_ring is
asynchronous to the others, and every crossing with it is a listed
synchronizer or a qualified transfer held stable by the handshake.

Divider
~~~~~~~

The divider count and the stop register are clk_core flip-flops. With
``core_reset`` the synchronized core reset:

.. code-block:: none

   quiet <= core_reset ? {quiet[2:0], 1} : 0000
   run    = !core_reset || quiet[3]
   count <= run ? count + 1 : 00
   en_div2 = run && count[0]
   en_div4 = run && count == 3

The enables gate the next clk_core edge through the ICG. A clk_div2 edge
therefore comes at the core edge after which the count is 0 or 2, and a
clk_div4 edge when it is 0. On entry to a core reset the gates stop for five
core edges and restart from count 0 while the reset is still asserted, so
the divided domains' synchronous resets act at their normal rates and no
divided clock is ever faster than nominal. A reset that ends before the
quiet register fills restarts the count from 0 as well.

In shift mode scan_mode drives the test enable of both ICGs, so clk_div2 and
clk_div4 carry clk_core, and the clock mux puts the ring domain on clk_core.
Stock OpenSTA reads the kit's ICG as stopped once its test enable is held
high, because the CLK to GCLK fall arc carries the condition
``(ENA) + (!ENA * SE)``. Sign-off times through the gates all the same: its
timing output for run 10 lists every one of the 4,398 register clock pins on
clk_core in shift mode at SS, TT and FF, and its constrained check finds no
register clock pin without a clock in either mode. The flow's hold repair on
the routed database and its per-corner reports read a run-time copy of the
kit's sequential Liberty without that condition, so they time the same paths.

Resets
~~~~~~

``qsmp_reset_sync`` is two flip-flops clocked by the domain's clock, with the
raw reset as data, so assertion and release are both synchronous. Every other
control flip-flop (state, configuration, counters and valid flags) has a
synchronous reset, because ASAP7's scan flip-flops have no asynchronous one.
Pure data pipeline registers of the core data path have none, since they
flush within three core cycles, well inside the minimum reset. Three control
groups have no reset either: the ``qsmp_sync`` stages (a reset
gate between them would break the synchronizer), the ring input sample
flip-flops (they sample in reset too, so that framing can resume at once),
and the read hold register of each ``qsmp_cfg_port``, which only the ring
reset clears, so that an acknowledged read survives a destination reset. An asynchronous assertion into synchronous resets would
reach different flip-flops at different edges, and a request flop could then
survive a reset that cleared its data.

The clk_div2 and clk_div4 resets are ``core_reset`` passed through two
flip-flops on their own clocks. The divider restarts before the clk_div2
reset takes hold, so the east output registers also take ``core_reset``
itself and send nothing at a clk_div2 edge at which it is high. The ring sees ``core_reset`` through a
``qsmp_sync`` on clk_ring, and each destination domain sees the ring reset
through a ``qsmp_sync`` on its own clock.

Data path arithmetic
--------------------

All values are two's complement unless called unsigned. ``>>>`` is an
arithmetic shift right (rounding towards minus infinity) and clamp(v, lo, hi)
saturates. A register "as seen at edge e" has the value written before e.

ADC window
~~~~~~~~~~

Sample k of word c is x = {~d[9], d[8:0]} with d = adc_data[10k+9:10k], a
signed 10-bit value. For word c the window holds the samples x_c[r] =
sample 4c + r for r = -4 to 11, that is words c-1, c, c+1 and c+2. Each
sample carries the adc_valid of its word. Words before the first word after
a core reset are invalid, with zero data.

NCO and theta
~~~~~~~~~~~~~

theta is a signed 20-bit value in units of 2^-16 sample (range -8 to 8). The
NCO register holds theta_c after core edge E_c - 1. After a core reset it
holds 2.0 (0x20000).

.. code-block:: none

   theta_(c+1) = theta_c - 4.0                          if theta_c >= 4.0
               = clamp(theta_c + loop_sum, -h, 8 - 2^-16)  otherwise

Word c is a slip when theta_c >= 4.0 and has no pulse. The wrap takes no step,
because loop_sum already moved theta across the word edge. Below zero theta
never wraps: it saturates at -h, so a pulse near the word edge is neither
lost nor counted twice.

At -h the loop is open. No slip can happen there, and theta leaves -h only
when loop_sum turns positive, so a loop held at -h delivers a sample every
word whatever the pulse rate. The loop has no drift of its own towards -h,
because the integrator's increment is rounded to nearest (see "Loop
filter").

h is 0.5 sample (0x8000). The proportional term moves theta by at most
Kp e / 2^20 samples a pulse. With the loop gains used for tracking (Kp up to
64) and the detector's range near lock (``|e|`` below about 2000) that is 0.12
sample, and the jitter of the laser against the ADC clock is well below 0.1
sample, so theta stays above -0.25 in tracking. h = 0.5 doubles that and is
the most the window allows for TAPS = 6.

Lane position
~~~~~~~~~~~~~

.. code-block:: none

   tq   = theta_c >>> 10                        (1/64 sample)
   p_i  = clamp(tq + o_i, -128, 383)            (o_i = LANE_OFFSETi seen at E_c)
   ip_i = p_i >>> 6                             (-2 to 5)
   f_i  = p_i & 63

Tap k (0 to TAPS-1) of lane i reads x_c[ip_i - a + k] with a = floor((TAPS-1)/2).
For TAPS = 6 and ip = 5 that is r = 8, the first sample of word c+2, which
sets the window. Each tap selects among eight samples, one for each ip.

Coefficients
~~~~~~~~~~~~

Table j of lane i, row f, holds 21 bits: an 11-bit inner coefficient in bits
20:10 and a 10-bit outer coefficient in bits 9:0, both signed with 9
fractional bits. The inner field takes the taps nearest the interpolation
point, whose coefficients approach 1.0.

.. list-table::
   :header-rows: 1

   * - TAPS
     - table 0 (inner, outer)
     - table 1 (inner, outer)
     - table 2 (inner, outer)
   * - 3
     - tap 1, tap 0
     - tap 2, unused
     -
   * - 4
     - tap 1, tap 0
     - tap 2, tap 3
     -
   * - 5
     - tap 2, tap 1
     - tap 3, tap 4
     - unused, tap 0
   * - 6
     - tap 2, tap 1
     - tap 3, tap 4
     - tap 5, tap 0

An unused field is ignored.

Lane value
~~~~~~~~~~

.. code-block:: none

   acc_i  = sum over k of coef_k(f_i) * x_c[ip_i - a + k]      (exact)
   lane_i = clamp(acc_i >>> 9, -2048, 2047)                    (12 bits)

When a ring access takes a table of lane i at edge E_c + 1, lane i uses the
ip, f and coefficients that it used for word c-1, on word c's window.

Pulse and detector
~~~~~~~~~~~~~~~~~~

Word c delivers a pulse when theta_c < 4.0 and every sample read by every tap
of every lane is valid. The pulse is early when theta_c < 0.

.. code-block:: none

   y = sum over i of w_i * lane_i              (22 bits, w_i = MF_WEIGHTi seen at E_c + 6)
   d = lane_3 - lane_0
   e = (y < 0) ? -d : d                        (13 bits)

e is zero when word c delivers no pulse or when any lane was held by a ring
access.

Loop filter
~~~~~~~~~~~

The detector register holds e_c after E_c + 8. Kp and Ki are unsigned 8-bit,
step is unsigned 16-bit.

.. code-block:: none

   edge E_c + 9:   kp_prod <= Kp * e_c         (22 bits)
                   ki_prod <= Ki * e_c
   edge E_c + 10:  integ    <= clamp(integ + ((ki_prod + 128) >>> 8), -2^19, 2^19 - 1)
                   loop_sum <= step + integ + (kp_prod >>> 4)   (integ before this edge)
   edge E_c + 11:  NCO update above, giving theta_(c+12)

Kp and Ki are LOOP_GAIN as seen at E_c + 9, step is LOOP_STEP as seen at
E_c + 10. All loop registers update at every core edge, with e = 0 in cycles
without a pulse.

The integrator's increment is rounded to nearest, with halves rounded up.
Truncated towards minus infinity, it would fall by one LSB for every negative
e with ``|Ki e|`` below 256 and never rise for a positive one, and that drift
walks theta back to -h (see "NCO and theta").

Quantizer
~~~~~~~~~

.. code-block:: none

   q = clamp((y >>> shift) + offset, 0, 255)   (QUANT seen at E_c + 8)

The quantizer registers q at E_c + 8 and the balance register at E_c + 9,
together with the pulse flag and the early flag. The slot register takes
them at S = E_c + 10.

Toeplitz hash
~~~~~~~~~~~~~

The 40 samples q_0 to q_39 of a block give raw[8m + b] = bit b of q_m. With
the 511-bit seed:

.. code-block:: none

   out[i] = XOR over j = 0..319 of (seed[i - j + 319] AND raw[j]),   i = 0..191

Word w of the block (w = 0, 1, 2) is out[64w + 63 : 64w], sent in that order.

Min-entropy estimate
~~~~~~~~~~~~~~~~~~~~

For a closed window, max is the largest of the 256 bin counts, each the sum
of the four histogram lanes. With L the position of the leading one of max
and m = floor(16 max / 2^L) - 16, the four bits below the leading one:

.. code-block:: none

   LOG2 = [0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15]
   H    = max(0, 16 W - (16 L + LOG2[m]))        (9 bits, 1/16 bit)
   pass = H >= THRESHOLD                         (THRESHOLD seen at the update edge)

LOG2[m] is 16 log2(1 + m/16) rounded to the nearest integer.

Health tests
~~~~~~~~~~~~

Samples are taken one at a time in pulse order, with the cutoffs as seen at
the capture edge of the sample.

.. code-block:: none

   repetition count:   if q == rct_value: rct_count += 1 (saturating at 255)
                       else:              rct_value = q, rct_count = 1
                       alarm when rct_count >= RCT_CUTOFF
   adaptive proportion: at a window start: apt_value = q, apt_count = 1, apt_index = 1
                       else: apt_count += (q == apt_value), apt_index += 1
                       alarm when apt_count >= APT_CUTOFF
                       a new window starts after apt_index reaches 512

The first delivered sample after a core reset starts both tests.

Tracking loop
-------------

Each multiply is built as radix-4 Booth rows feeding a registered carry-save
tree, with exactly one carry-propagate add per stage, because a tap mux
followed by a full 10 by 11 product does not fit one 1 ns stage at the slow
corner. The named products (kp_prod, ki_prod, the tap products and the
matched filter products) therefore exist only as carry-save pairs, and the
loop adds the integrator and step shifted up rather than the products shifted
down, which keeps the results exact.

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - cycles
   * - detector register e_c
     - E_c + 8
     - 1
   * - loop filter products and sum
     - E_c + 9, E_c + 10
     - 2
   * - NCO accumulate
     - E_c + 11
     - 1
   * - lane address add, theta + o_i
     - E_c + 12
     - 1
   * - table read, address registered in the macro
     - E_c + 13
     - 1
   * - coefficient register
     - E_c + 14
     - 1
   * - tap mux and partial products
     - E_c + 15
     - 1
   * - product sum
     - E_c + 16
     - 1
   * - tap sum, lane register
     - E_c + 17
     - 1
   * - matched filter products, then y and the sign
     - E_c + 18, E_c + 19
     - 2
   * - detector register e_(c+12)
     - E_c + 20
     -
   * - total
     -
     - 12

Two cycles of the 14 allowed are kept in reserve. The window is delayed by
the same amount as the table read: the tap muxes take word c+2 straight from
the port register, and words c+1, c and c-1 from three word registers behind
it.

Fixed latency
-------------

The first east word can leave only on a clk_div2 edge, while a block's last
pulse can be sampled at either core edge of a clk_div2 period. The latency is
therefore defined at the port's resolution, as K clk_div2 cycles from the
first clk_div2 edge after the sampling edge, and is 2K+1 or 2K+2 core cycles.

This holds only if the clk_core depth from the sampling edge to the slot
register is even. It is 10 (port register to slot register), so that
D2(S) = D2(E_c) + 5 clk_div2 cycles for every word. A stage added later in
the core domain must be balanced by removing the balance register or by
adding another register ahead of the slot.

A pulse with theta_c < 0 lies in word c-1 but is processed with word c. Its
true sampling edge is E_c - 1, and when E_c is an even core edge that edge
belongs to the previous clk_div2 period. The east side carries one clk_div2
register (the phase delay) for every block and bypasses it for such a block,
so every block leaves exactly K = 10 clk_div2 cycles after D2 of its true
sampling edge: 21 or 22 core cycles, within the 24 allowed.

The clk_div2 side has capture, pack, accumulate and close, block register,
phase delay and east register, one clk_div2 cycle each. Every stage between
adc_data and east_data has a fixed depth, with no FIFO, stall or variable
wait.

Extractor
---------

The accumulator takes a cycle's valid samples through a rotating working copy
of the seed that turns 8 bits a sample, so the XOR array reads fixed
columns. Valid samples are packed first, and a lone sample goes to the first
position. A block closes after its 40th sample. After a slip, blocks can
close between the two positions of a cycle: block n's last sample is in
position 0 and block n+1's first in position 1. A second 192 by 8 column set,
wired from the seed's first columns, and a second accumulator then start the
new block in the same cycle as the old one closes, and the working copy
reloads as the seed turned by 8. Block boundaries follow the pulse index
only: sample i closes a block when i mod 40 = 39.

The extractor enable gates delivery, not the hashing. A block is delivered
when the enable was seen high at the capture of each of its 40 samples and
the entropy state allows it. The seed can be written only while the
extractor is disabled, so a delivered block always uses one seed. A block
hashes with the seed in place at its first sample.

Histograms and estimator
------------------------

Each histogram lane owns two banks (``qsmp_hist_bank``, wrapping
fakeregfile_128x64, 128 rows of two 32-bit bins) in ping-pong. A sample of
value q updates bin q, row q >> 1, half q & 1, of its lane's open bank by a
read-modify-write: the read address is registered in the bank one clk_div4
edge after capture, and the incremented row is written at the next edge.
Back-to-back hits on the same bank and row take the count from the write
stage, so every sample counts once.

When a window ends the banks swap. Its last write lands two edges after the
last sample's capture, and the scan of the closed banks starts one edge
later. The scan reads one row a clk_div4 cycle from all four lanes, sums each
bin over the lanes, keeps the maximum, and writes the row to zero behind the
read, so the closed banks are empty again before they reopen. The smallest
window, 2^12 samples, takes at least 1024 clk_div4 cycles, well above the 128
of the scan. The estimator result is registered exactly 136 clk_div4 edges
after the capture of the window's last sample, padded where the pipeline is
shorter.

After a core reset all eight banks are cleared, one row a cycle from the
first clk_div4 edge out of reset, before the first window opens. Without that
clear the first window would add to old or random counts.

Configuration transfers
-----------------------

The ring node (``qsmp_ring``) decodes packets as the interface document
describes, checks the address, the access type and the refusal conditions,
and starts a transfer on the ``qsmp_cfg_port`` of the register's domain.
ID and RING_STATUS are answered by the node itself.

A ``qsmp_cfg_port`` has a clk_ring side and a destination side. The clk_ring
side holds the address, write data and operation, raises a request level,
waits for the acknowledge through a ``qsmp_sync``, drops the request and
waits for the acknowledge to fall. The destination side synchronizes the
request with a ``qsmp_sync`` and, on its rising edge, asserts ``cfg_write``
or ``cfg_read`` for one cycle, so the register acts at the third destination
edge after the clk_ring edge that raised the request. It then holds the read
data in a destination register and raises the acknowledge. The clk_ring side
samples the read data only after it has seen the acknowledge, so the data
has been stable for two clk_ring cycles.

Either side's reset clears its half of the handshake, and each side sees the
other's reset through a ``qsmp_sync``. A destination in reset is refused by
the node.

Register bus
~~~~~~~~~~~~

Inside each domain, the destination side of its cfg_port drives:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - cfg_write
     - 1
     - high for one cycle; the addressed register takes cfg_wdata at the edge ending it
   * - cfg_read
     - 1
     - high for one cycle; cfg_rdata is captured at the edge ending it
   * - cfg_address
     - 16
     - register address, stable while a transfer is pending
   * - cfg_wdata
     - 32
     - write data, stable while a transfer is pending
   * - cfg_rdata
     - 32
     - from the units, OR-combined; each unit drives zero unless addressed

A COEF read is captured one core edge later, because the table's output
follows the edge that registers its address. The lane drives cfg_rdata from
its table in the cycle after cfg_read.

Module boundaries
-----------------

The clk_core data path modules have these ports (clock ``clk`` and active
high synchronous reset ``reset`` besides). Each unit decodes its own
registers on the core register bus.

.. list-table::
   :header-rows: 1

   * - module
     - inputs
     - outputs
   * - qsmp_adc_in
     - adc_data[39:0], adc_valid
     - window_data[159:0] (r = -4 to 11, 10 bits each, r = -4 in bits 9:0),
       window_valid[3:0] (words c-1 to c+2, c-1 in bit 0)
   * - qsmp_loop
     - detector_error[12:0], bus
     - theta[19:0], pulse_slip, pulse_early (aligned with the lane
       registers, edge E_c + 5), cfg_rdata
   * - qsmp_lane #(LANE, TAPS)
     - theta[19:0], window_data, window_valid, bus
     - lane_value[11:0], lane_valid, lane_held (edge E_c + 5), cfg_rdata
   * - qsmp_mf_ted
     - lane_value x4, lane_valid x4, lane_held x4, pulse_slip, pulse_early, bus
     - y[21:0], pulse, early (edge E_c + 7), detector_error[12:0] (E_c + 8), cfg_rdata
   * - qsmp_quant
     - y, pulse, early, bus
     - sample_valid, sample_data[7:0], sample_early (edge E_c + 9), cfg_rdata

The divided-clock units have these ports, again with the clock and
synchronous reset of their domain and the register bus of that domain.

.. list-table::
   :header-rows: 1

   * - module
     - inputs
     - outputs
   * - qsmp_xfer
     - clk_core, clk_div2, clk_div4 and their resets, divider_count[1:0],
       sample_valid, sample_data[7:0], sample_early
     - pair_valid[1:0], pair_data[15:0], pair_early[1:0] (clk_div2, edge X),
       quad_valid[3:0], quad_data[31:0] (clk_div4)
   * - qsmp_health
     - pair_valid, pair_data, bus
     - health_alarm, cfg_rdata
   * - qsmp_extract
     - pair_valid, pair_data, pair_early, bus
     - block_valid, block_hash[191:0], block_index[15:0], block_enabled,
       block_bypass (edge X + 3), extract_enable, cfg_rdata
   * - qsmp_east
     - block outputs, health_alarm, window_done, window_pass
     - east_data[63:0], east_valid, east_block[15:0], east_alarm
   * - qsmp_hist
     - quad_valid, quad_data, bus
     - scan results to qsmp_entropy, cfg_rdata
   * - qsmp_entropy
     - scan results, bus
     - window_done, window_pass, cfg_rdata

``qsmp_xfer`` takes the sample at the next core edge into slot 0 of the
clk_div2 pair when that edge is even (the divider count reads 1 or 3 before it)
and slot 1 otherwise, and into histogram lane (count + 1) mod 4, with count
the divider count before the edge.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - clock
   * - fakeram7_64x21
     - 4 ceil(TAPS/2), 8 at TAPS = 4
     - coefficient tables, single port
     - clk_core
   * - fakeregfile_128x64
     - 8
     - histogram banks, 1R1W
     - clk_div4

Both are abstract models with one typical Liberty view, so their timing
carries a 10% derate and every figure that rests on them is an estimate. The
shipped fakeregfile model has ports that do not match its LEF and Liberty, so
the project writes its own model (``rtl/macro_models/fakeregfile_128x64.sv``) with a
registered read that returns the old data when the same row is written at
the same edge. The write mask is tied high. A coefficient table is read every
core cycle with its chip enable high and its write enable only for ring
writes.

Size
----

The first synthesis at TAPS = 4 (hierarchical, slow corner, LVT and RVT)
gave 48,096 cells and 5,977.1 um2 of standard cells: 15,003 in the four lanes,
17,522 in the extractor, 4,697 in the histograms, 2,779 in the matched filter
and detector, 2,453 in the loop, and 5,642 in the rest. Timing-driven
placement removed about 5,200 of the buffers that synthesis had inserted and
left 45,277 cells with the scan flops and lockup latches. On top of that we
expect about five hold buffers on each of the 864 untied SRAM inputs, one scan
hold buffer for every four flops and one clock buffer for every 20 sinks.

.. list-table::
   :header-rows: 1

   * - TAPS
     - tables
     - synthesized
     - expected placed
   * - 3
     - 8
     - 45,458
     - 48,400
   * - 4
     - 8
     - 48,096
     - 50,900
   * - 5
     - 12
     - 50,959
     - 54,200
   * - 6
     - 12
     - 54,535
     - 57,600

TAPS = 4 comes nearest 50,000, so it stays at its default. The expected
placed count applies the ratio of placed to synthesized cells seen at
TAPS = 4 (0.941) before adding the hold and clock buffers. The run records
give the counts by unit for every TAPS.

Floorplan
---------

The outline is a 2:1 rectangle, long axis west to east, sized for 53%
starting utilization from the synthesized standard-cell area and the macro
area:

.. code-block:: none

   macro area  = 8 x (5.51 x 11.2) + 8 x (8.36 x 33.6)   = 2,740.9 um2
   core area   = (5,977.1 + 2,740.9) / 0.53             = 16,449 um2
   core        = 182.52 x 90.18 um (rows of 0.27 um, sites of 0.054 um)
   die         = core + 1.08 um on every side            = 184.68 x 92.34 um

These figures come from the synthesized netlist of the RTL of commit 026c43a
(see "RTL freeze" below). The outline is fixed as DIE_AREA and CORE_AREA in the flow
configuration, and the floorplan step stops if a later netlist would start
more than two points away from 53% in it.

The data flows west to east, and the floorplan follows it.

- West band (0 to 15% of the width): the ADC pins along the middle of the
  west edge (25 to 75% of its length), the port registers and the window.
- Lane band (15 to 45%): lanes 0 to 3 as strips of 22.5 um, north to south.
  A strip is too low for two 11.2 um tables with their halos (24.6 um), so
  the table column for three tables a lane is built as three columns of one
  table each, at the east end of the band, 14.15 um apart (the table and an
  8.64 um channel for the next column's pins). The tables are in R0, so their
  pins, all on the west edge in M4, face the multipliers. TAPS = 4 fills the
  first two columns; TAPS = 5 or 6 fills the third with no change to the
  scripts. A 2.16 um strip on each table's pin edge is kept free of logic by
  a soft blockage for the hold buffers of its inputs.
- Loop: matched filter, detector, loop filter and NCO between the table
  columns and the centre, within about 50 um of every table.
- Centre (45 to 55%): the clock generator, the quantizer and the slot
  registers, so the crossing flops of all three clocks sit near the root.
  clk_core and rst_core_n enter on the south edge at 47.5 to 49.5%.
- Histogram pairs (50 to 85%): two pairs of banks against the north edge
  and two against the south edge, each pair mirrored (MY and R0) so both
  banks face a 12 um shared channel that holds the lane's read-modify-write
  logic. Two pairs of 28.72 um fit in the band with 6.4 um to spare, which
  is shared out evenly. The estimator sits between the rows.
- East band (55 to 100%): health tests and the extractor on the centre line,
  the east output registers at the east edge, and the east pins with
  clk_east at the middle of the east edge.
- North edge: ring pins at 36 to 49%, beside the ring node. South edge: scan
  pins on both sides of the clock pins.

The pin placer put the pins within these spans for release 1.2. Since then
every signal pin is placed at floorplan where that layout has it
(flow/scripts/pin_positions.tcl, written by scripts/pin_positions.py from
release 1.2's LEF), so a change of the logic leaves the chip's routing to the
block as it is.

Macros keep halos of 2.16 um at their sides and 1.08 um above and below, and
the northern and southern banks stand flush with the core edge, so no short
row is left outside them. Taps stand 25 um apart and end every row segment,
within the kit's 30 um.

Spare cells
~~~~~~~~~~~

A logic change after the base layers are frozen must be made in metal, so
the block carries groups of spare cells spread over the rows. Every placed
standard cell must lie within 20 um (Manhattan, from its centre to the
outline of the group) of a group, so that a change reaches a spare gate
with a short wire on M2 to M4.

A group holds what a small change to a control register, a health-test
count or the east port would need. The flop is the kind that holds the ring
registers and the health and east state, and the gates are those that
synthesis uses most in those units.

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - count
     - width (um)
   * - flop
     - SDFHx1_ASAP7_75t_L
     - 1
     - 1.350
   * - inverter
     - INVx1_ASAP7_75t_R
     - 2
     - 0.162
   * - NAND, NOR
     - NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R
     - 1 each
     - 0.324
   * - AND-OR
     - AO21x1_ASAP7_75t_R
     - 1
     - 0.324
   * - XOR
     - XOR2x2_ASAP7_75t_R
     - 1
     - 0.594
   * - two-input AND-OR (mux)
     - AO22x1_ASAP7_75t_R
     - 1
     - 0.486
   * - tie-low
     - TIELOx1_ASAP7_75t_R
     - 1
     - 0.162

The nine cells stand in two adjacent rows (the flop, the inverters and the
tie cell in the lower one), 2.05 um wide at most, and take 1.05 um2. Every
input, the flop's clock pin included, is tied to the group's tie-low cell,
and every output is left open. The cells are named ``spare_NN_KIND``, are
fixed, are marked do-not-touch (cells and tie nets), and stay out of the
scan chains.

The groups stand on a lattice of rows dy apart, whose points are 2a apart
within a row and offset by a from the next row. Every point of the plane
then lies within (a + dy) / 2 of a lattice point. The plan works to a radius
R of 18 um, which leaves 2 um of the 20 um for the coverage sampling below
and for placing a group beside its point:

.. code-block:: none

   a  = 182.52 / ceil(182.52 / R)         = 16.59 um   (11 steps across)
   dy = 90.18 / ceil(90.18 / (2R - a))    = 18.04 um   (5 steps up)
   (a + dy) / 2                           = 17.31 um  <= R
   lattice points                         = 6 rows of 6 = 36

The outer rows and columns of the lattice lie on the core edges. Each
lattice point takes the legal place nearest to it, within R, where both rows
of the group exist, no tap stands, and the group keeps out of every
placement blockage, of the room in front of each macro's pin edge, and of a
band as deep along each side's span of signal pins, which the port buffers
and registers need. The room is 4.32 um deep (the 2.16 um halo and a
2.16 um strip for the pin wires and input hold buffers), so the tables' hold
strips and the banks' pin sides stay free. The middle 3.36 um of each bank
pair's 12 um channel may take a group, and needs one, because the channel is
closed at the core edge 34.7 um from its mouth. Points every 1.08 um along
every fourth row then stand for the cells, and a point that no group covers
within R gets a further group at the legal place nearest to it. On the
frozen floorplan this gives 44 groups, 36 from the lattice and eight around
the macros and pin spans, so 396 spare cells, 0.78% of about 51,000 placed
cells (the limit is 1.2%) and 46.2 um2.

The groups are placed by ``flow/scripts/spare_cells.tcl`` once the pins are
placed and before global placement, so the logic is placed around them. It
reads rows, sites, taps, blockages, macro pins and port pins from the
database. ``make -C flow spare_cells`` reads the final database and writes
the spare-cell list (instance, master, lower left corner, orientation,
group, state), and fails where a placed cell lies more than 20 um from every
group, where a spare cell is half connected (an output connected while an
input is still tied, or an input neither tied nor used), or where the count
differs from the one that the sign-off goals use. A change of the
floorplan (TAPS = 5 or 6 adds tables and cuts the rows again) changes the
count, and the count in the goals must then be edited with it.

A metal-only change takes the cells of the nearest group. Their
do-not-touch marks and that of the group's tie net are cleared first (the
database refuses to connect a marked cell), their inputs are taken off the
tie net, and they are connected and routed on the existing placement. A
used cell then has its output connected and no input tied, and the check
lists it as used. A used spare flop stays out of the scan chains, so its
state is not scan-tested, and its clock pin goes onto the nearest leaf net
of its domain.

Power grid
----------

VDD and VSS run on M1 and M2 rails, M5 straps (0.12 um at a 5.4 um pitch),
M6 straps (0.288 um at 5.4 um), and a mesh on M8 and M9 (1.6 um at 10.8 um)
that forms the block's supply pins. M6 reaches M8 through M7 landing straps
of 0.544 um under each M9 strap, which take about 10% of the M7 tracks. Each
macro gets M5 straps at 1.35 um across its M4 supply bars. The first routed
layout had the upper straps at 21.6 um, and its static drop was 4.9% (VDD)
and 5.3% (VSS) over the coefficient tables, which draw most of the power, so
the pitch was halved.

By estimate the macros take 28 mW (1.5 mW a table, 2.0 mW a bank) and the
logic about as much, close to 3 W/mm2 over the 0.0165 mm2 core. The static
drop limit is 2.5% per rail, 17.5 mV at the typical 0.7 V.

Sign-off adds the per-macro figures of the locked limits (1.5 mW a table,
2.0 mW a bank) to the power that the macros' own Liberty models give for the
workload, so the macros count twice over the estimate above. In run 09 the
models gave 22.6 mW for the eight tables and 11.8 mW for the eight banks, the
added figures 28.0 mW, and the logic 9.5 mW, 71.9 mW in all at TT. Both the
models and the added figures are abstract and typical-only, so the power and
the drop are estimates, and pessimistic ones for the macros.

The drop analysis feeds each rail over every one of its M9 pin shapes (17 a
rail), because no bump positions are known. The chip must join every M9
strap of both rails. In run 09 the worst drop of both rails sat on the
coefficient tables (VSS 16.8 mV, 2.39%, at lanes[2] table 1), against 3 to
4 mV over the logic. Sign-off draws a macro's current at its center, and a
table is 5.5 um wide, so with M5 macro straps 2.7 um apart the current ran
up to 1.35 um along an M4 supply bar of 0.096 um to reach a strap. The straps
now stand 1.35 um apart. With only the macros drawing current (4.3 mW a
table and 3.5 mW a bank, as sign-off counts them; ``make -C flow
macro_drop`` on the grid stage's database), the drop fell from 17.6 mV
(2.51%) at 2.7 um to 13.7 mV (1.96%) at 1.35 um, and to 12.6 mV (1.80%) with
the pitch set to 0.9 um, which would take a third of the M5 tracks over the
macros.

Clock tree
----------

clk_core enters at the middle of the south edge beside the clock generator,
so its tree needs no trunk. The clk_core tree is built from the port and the
two divided trees from the gate outputs, with clock wires estimated on M5.
The ring tree starts at its mux. The targets are insertion delay at most
350 ps on clk_core and 420 ps on the divided clocks, skew at most 80 ps within
each domain, and at most 80 ps between clk_core and the divided clocks at the
flops of every crossing path. The divided clocks carry the one gate within
their larger budget. After the tree the earlier side's leaf nets at the
crossing flops get delay cells until the crossing-skew script reads at most
40 ps at SS and FF. clk_east is balanced at its port to the east registers'
mean clk_div2 arrival, because the east outputs are also constrained against
clk_east. The macros' clock pins join their domain's register tree.

Both modes limit the transition at every pin of the clock trees to 60 ps
(``set_max_transition -clock_path``), and the tree is built to meet it at SS.
The flops' clock pins are characterized from 5 to 320 ps and the macros' up to
227 ps, so the limit sits well inside both, and it is sign-off's own bar at
TT. It keeps the clock-to-output and the hold time of the flops near their
values at the tree's usual 15 to 40 ps, and leaves room for ECO loads on a
leaf net. A register file's two clock pins load its leaf buffer with 50 fF,
which gave 89 ps from a BUFx8 at SS, so each register file gets a BUFx16f of
its own. The clk_east pin's buffer, a BUFx2 from the flow's port buffering,
gave 65 ps at SS on its 10 fF load in run 10 and is upsized to a BUFx4f. check_clock_slew.py reads the transition at every pin of the trees,
in both modes at SS, TT and FF, on the final layout.

Scan
----

4,370 flops are scan flops in eight chains of 546 or 547, stitched by
location after global placement, with scan_in and scan_out on the south edge.
The clock generator's flops, both reset synchronizers and the first stage of
each of the eleven two-flop synchronizers stay out of the chains, so no chain
ends on a synchronizer's first stage. The domains hold 1,726 (clk_core),
1,712 (clk_div2), 589 (clk_div4) and 343 (clk_ring) flops, so chains kept
inside one domain could not be balanced. The chains take the domains in the
order clk_core, clk_ring, clk_div2, clk_div4, so the ring domain lies inside
a chain. A chain that ended on a ring flop would make its scan_out, which is
timed on clk_core, an asynchronous crossing in functional mode. Where a chain
passes from one tree to the next it goes through a DLLx1 lockup latch
clocked by the launching tree. In run 09 chain 3 takes two of them
(clk_core to clk_ring to clk_div2) and chain 6 one. Each scan_out port has a
buffer of its own beside the pin. The SDFH scan flops have only QN, so every
flop inverts. A chain of odd length, as chains 3 and 7 are in run 09, delivers
its scan_in pattern inverted at scan_out. The divider gates take scan_mode on
their test enable.

RTL freeze
----------

The RTL is frozen at the state of commit e56424e, which every layout run from
run 21 on was built from. The outline above is derived from the synthesized
netlist of commit 026c43a, the RTL of runs 04 to 20. Commit e56424e
synthesizes to 5,983.6 um2 of cells against 5,977.1 um2, which leaves the
starting utilization at 53.0%. A later change to rtl/ needs a reason from a report, a review
finding or a failing test, and the commit that makes it names that reason.
The macro models and the testbench are not part of the freeze.

Sign-off
--------

One level, ``qsmp``, configured by signoff/qsmp.toml, which includes the
locked limits. The modes func and shift each have their SDC under
constraints/. The targets that ``signoff`` does not measure are measured by
the project's own scripts: insertion delay and skew per domain, crossing
skew, both latencies, the SLVT share, utilization, a scan shift simulation
through every chain and a four-state simulation of the reset. The design is
flat, so flat timing across a hierarchy does not apply.

The flow's stages after synthesis time the functional mode with both corners
loaded, and repair setup and the electrical limits there. They leave scan_en
free up to placement, because the port buffering and the electrical repair
skip an input under case analysis, and hold it low from the clock tree on, as
sign-off does, so that the setup repair leaves alone the scan_en paths that
no mode times. They repair no hold. With both corners in one
session the divided clocks take the slow corner's latency up to their gates
at the fast corner too, and shift mode is not timed at all, so hold is
repaired once, after global routing and ahead of detailed routing, for each
mode at FF alone with that mode's own SDC, to the flow's 20 ps plus the
difference between the global-route estimate and the extracted slack
(flow/scripts/eco_hold.tcl, QSMP_ECO_HOLD_MARGIN in flow/config.mk). What
the extraction of the detailed route still finds under the flow's 20 ps, in
either mode at FF, is repaired on the routed database with 1 ps more, by
swapping a cell of each short path to its RVT flavour, which has the same
footprint and pins, where the cell keeps 400 ps of setup slack at FF
(flow/scripts/eco_route_hold.tcl); with nothing under the margin, that stage
changes nothing. The report after the final stage reads hold and setup in each mode at SS, TT and
FF, one session each (flow/scripts/hold_report.tcl).
