QSMP interface
==============

The block takes four 10-bit ADC samples each clk_core cycle on its west edge,
delivers 192-bit extracted blocks as three 64-bit words on its east edge, and
is configured over a byte-wide register ring on its north edge. This document
gives what is seen at the ports and registers. The arithmetic of the data path
is defined bit for bit in the specification, section "Data path arithmetic".

Timing terms
------------

Every statement below is made at rising clock edges. A register "seen at
edge e" has the value written at edges before e, never at e itself. A port
sampled at edge e is the value driven before e. Core edges are numbered
n = 0, 1, 2, ... in clk_core cycles.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - clk_core
     - in
     - 1
     -
     - 1.0 GHz core clock, shared with the ADC
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - adc_data
     - in
     - 40
     - clk_core
     - four samples, sample 0 (earliest) in bits 9:0, offset binary
   * - adc_valid
     - in
     - 1
     - clk_core
     - the word is a valid ADC conversion
   * - east_data
     - out
     - 64
     - clk_east
     - extracted word, zero while east_valid is low
   * - east_valid
     - out
     - 1
     - clk_east
     - east_data holds a word of a delivered block
   * - east_block
     - out
     - 16
     - clk_east
     - block index, zero while east_valid is low
   * - east_alarm
     - out
     - 1
     - clk_east
     - a health test has failed since the alarm was last cleared
   * - clk_east
     - out
     - 1
     -
     - clk_div2, forwarded; east_* change after its rising edge
   * - clk_ring
     - in
     - 1
     -
     - 50 MHz ring clock, asynchronous to clk_core
   * - rst_ring_n
     - in
     - 1
     - async
     - ring reset, active low, synchronized inside
   * - ring_in_data
     - in
     - 8
     - clk_ring
     - ring byte from the previous node
   * - ring_in_valid
     - in
     - 1
     - clk_ring
     - ring_in_data holds a packet byte
   * - ring_out_data
     - out
     - 8
     - clk_ring
     - ring byte to the next node, zero while ring_out_valid is low
   * - ring_out_valid
     - out
     - 1
     - clk_ring
     - ring_out_data holds a packet byte
   * - scan_mode
     - in
     - 1
     - static
     - test mode; low in functional operation
   * - scan_en
     - in
     - 1
     - clk_core
     - scan shift enable
   * - scan_in
     - in
     - 8
     - clk_core
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - clk_core
     - scan chain outputs

scan_mode, scan_en and scan_in must be held low in functional operation.
With scan_mode high every clock domain runs on clk_core: both divider gates
pass every clk_core edge, so clk_east follows clk_core, and the ring node and
the clk_ring side of the transfers are clocked by clk_core instead of
clk_ring. With scan_en low the logic then captures as in functional
operation, only faster; ring_in is sampled at clk_core edges. Because every
domain then runs at one rate, a write's acknowledge reaches the node after
its decision edge t0 + 11, so ring writes in scan mode act but report the
error bit. Reads return their data.
In the RTL the scan ports are present and scan_out is tied low. The chains
are stitched in the layout.

The ADC drives adc_data and adc_valid with 0.4 ns of input delay against
clk_core. The receiver on the east side captures east_* with clk_east. The
east outputs have a budget of 1.0 ns against clk_div2 at the east registers.
clk_east is clk_div2 itself, so the receiver never needs to know which
clk_core edges are clk_div2 edges. Because the gate passes the high phase of
one clk_core cycle in two, clk_east is high for 0.5 ns and low for 1.5 ns
(25% duty cycle), and only its rising edge may be used.

Clocks
------

clk_div2 and clk_div4 are made inside from clk_core by clock gates, enabled
one cycle in two and one in four. Their rising edges coincide with clk_core
edges. They are never faster than their nominal rate in functional mode,
including across a core reset.

The divider has a two-bit count. While the core domain is out of reset the
count steps by one at each core edge. A clk_div2 edge happens at the core
edge after which the count reads 2 or 0, so a clk_div2 edge comes at every
core edge at which the count leaves 1 or 3, and a clk_div4 edge at every core
edge at which it leaves 3. The reset sequence of the divider is given under
"Resets".

Core pipeline phase
~~~~~~~~~~~~~~~~~~~

A core edge at which clk_div2 also rises is an even edge of that clk_div2
period, and the edge after it an odd edge. For any core edge n, D2(n) is the
first clk_div2 edge after n (strictly later) and D4(n) the first clk_div4
edge after n.

Data path
---------

Normal operation
~~~~~~~~~~~~~~~~

Word c is the ADC word sampled at core edge E_c. Each word carries four
samples, and sample k of word c is sample number 4c + k of the stream. The
block tracks the pulse position theta_c, in samples from the start of word c,
and interpolates four lanes around it. A word whose theta is 4.0 or more has
no pulse (a slip). Every other word yields one pulse, which is delivered as
one 8-bit sample if every ADC sample that its interpolators read comes from a
word with adc_valid high.

Each delivered sample gets the next pulse index, counted from zero after each
core reset. Pulses lost to a slip or to invalid ADC words take no index. The
host counts delivered samples in the same way: sample i belongs to block
floor(i / 40), at bit offset 8 (i mod 40) of its 320 raw bits.

The raw block is hashed to 192 bits by a Toeplitz matrix built from the seed.
The hash leaves as three 64-bit words on three consecutive clk_div2 cycles,
bits 63:0 first, each with east_valid high and east_block equal to the block
index modulo 2^16.

Drop rule
~~~~~~~~~

A block is dropped when any of the following holds when its last sample is
closed into the extractor (clk_div2 edge X + 2 below):

- no min-entropy window has completed since the last core reset;
- the last completed window's min-entropy H is below the threshold;
- the extractor was disabled when any of the block's 40 samples was captured
  (EXT_CTRL.enable seen at that sample's capture edge X).

A dropped block never asserts east_valid. Its three output cycles keep
east_valid low and east_data and east_block at zero. Nothing stalls, and the
pulse index and block index keep counting.

Fixed latency
~~~~~~~~~~~~~

Let E be the core edge that samples the ADC word that physically holds a
block's last pulse. For a pulse processed with word c and theta_c >= 0 that
is E_c. For theta_c < 0 the pulse lies in the previous word, and E = E_c - 1.
The block's first word is driven after clk_div2 edge D2(E) + 10 clk_div2
cycles, that is K = 10. The latency in clk_core cycles is therefore 21 or 22,
depending on the phase of E in its clk_div2 period. This holds for every
delivered block, at every pulse rate, and after every reset.

Latency table, ADC word to first east word (K = 10):

.. list-table::
   :header-rows: 1

   * - stage
     - clock
     - edge
   * - ADC port register (sampling edge)
     - clk_core
     - E_c
   * - window lookahead, words c+1 and c+2 arrive
     - clk_core
     - E_c + 1, E_c + 2
   * - tap select and partial products
     - clk_core
     - E_c + 3
   * - product sum
     - clk_core
     - E_c + 4
   * - tap sum, lane register
     - clk_core
     - E_c + 5
   * - matched filter products
     - clk_core
     - E_c + 6
   * - matched filter sum y
     - clk_core
     - E_c + 7
   * - quantizer, detector register
     - clk_core
     - E_c + 8
   * - balance register
     - clk_core
     - E_c + 9
   * - slot register S
     - clk_core
     - S = E_c + 10
   * - capture register X
     - clk_div2
     - X = D2(S) = D2(E_c) + 5 cycles
   * - pack, pulse index, health tests
     - clk_div2
     - X + 1
   * - extractor accumulate and close
     - clk_div2
     - X + 2
   * - block register
     - clk_div2
     - X + 3
   * - phase delay register
     - clk_div2
     - X + 4
   * - east register, first word
     - clk_div2
     - X + 5

A sample written at an even core edge goes to slot 0, and one written at an
odd core edge to slot 1, so slot 0 always holds the earlier sample of a
clk_div2 cycle. The phase delay register at X + 4 is bypassed when the
block's last pulse has theta_c < 0 and was written to slot 0, because its
true word was sampled one clk_div2 period earlier than E_c's. The first word
then leaves at X + 4, which is again D2(E) + 10.

Tracking loop
~~~~~~~~~~~~~

The NCO register at core edge E_c - 1 holds theta_c. The detector output of
word c is registered at E_c + 8 and reaches the NCO register at E_c + 11,
which is theta_(c+12). The loop latency is therefore 12 clk_core cycles,
within the 14 allowed. The stages are listed in the specification, section
"Tracking loop".

Histograms and min-entropy
~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample written at core edge S is also captured into the histograms at
clk_div4 edge D4(S), in histogram lane S - D4(S) + 4, so lane 0 takes the
sample written at a clk_div4 edge and lane 3 the one written just before the
next.
Samples are counted into windows of 2^W samples in capture order, the lower
slot first within one edge.

After a core reset the eight banks are cleared. Let F4 be the first clk_div4
edge at which the clk_div4 domain is out of reset. The clear writes row r of
every bank at edge F4 + r, r = 0 to 127. The first window takes the samples
captured at edge F4 + 128 and later. A window ends with its 2^W-th sample, and
the next window starts with the sample after it, possibly in the same
capture. W is taken from the WINDOW register as seen at the edge that
captures the first sample of the window, so a change of W applies from the
next window on.

H, in sixteenths of a bit per sample, is 16 W minus a table estimate of
16 log2(max), saturated at zero, where max is the largest of the 256 bin
counts of the window. The specification, section "Min-entropy estimate",
gives the estimate bit for bit. The result registers (ENTROPY) update at
clk_div4 edge Y + 136, where Y is the edge that captured the window's last
sample. The east side sees them from the next clk_div2 edge after that.

Health tests
~~~~~~~~~~~~

The repetition count test and the adaptive proportion test of NIST SP 800-90B,
section 4.4, run on every delivered sample in pulse order, from the first
sample after a core reset. The repetition count test raises its alarm when
a value repeats so that the count B reaches RCT_CUTOFF. The adaptive
proportion test uses windows of 512 samples: the first sample of a window is
the reference, B counts it and its repeats within the window, and the alarm
is raised when B reaches APT_CUTOFF. A window starts at the first sample
after each core reset and then every 512 samples.

Alarms are sticky. The test that trips on a sample captured at clk_div2 edge
X sets its ALARM bit at edge X + 2, and east_alarm, the OR of both bits,
follows at X + 3. Writing a one to an ALARM bit clears it. If a clear and a
new trip meet at one edge, the alarm stays set.

Configuration ring
------------------

Framing
~~~~~~~

A packet is 8 bytes, sent on 8 consecutive clk_ring cycles with ring_in_valid
high, and followed by at least one cycle with ring_in_valid low.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - command: bits 7:4 node, bits 3:0 operation (1 write, 2 read)
   * - 1, 2
     - register address, most significant byte first
   * - 3 to 6
     - data, most significant byte first
   * - 7
     - status: bit 0 done, bit 1 error, bits 7:2 passed through

The node samples ring_in at every clk_ring edge, in reset too. A packet
starts at an edge t0 where ring_in_valid is high after an edge where it was
low, and byte k is sampled at edge t0 + k. A packet whose valid falls before
its eighth byte is discarded and none of its bytes is forwarded. A read in
such a packet still acts if ring_in_valid was high at t0 + 3, and a COEF read
then holds its lane for one pulse. A write acts only if ring_in_valid is
still high at t0 + 7. Bytes after the eighth, while valid stays high, are
neither decoded nor forwarded. After a ring reset the node therefore waits
for ring_in_valid low before it frames again, so a reset in the middle of a
packet cannot misframe later packets.

Every framed packet leaves on ring_out 8 clk_ring cycles after it arrived:
byte k is driven after edge t0 + k + 8. Packets for other nodes, and packets
with other operations, pass unchanged. This node's number is 1.

For a packet addressed to this node the outgoing status byte has bit 0 set,
and bit 1 set when the access was refused. A read replaces bytes 3 to 6 by
the register value, or by zero when refused. A write passes its data bytes
unchanged.

Transfers
~~~~~~~~~

Registers live in the domain that uses them. The node holds address and data
in clk_ring flip-flops and raises a request towards the register's domain; the
domain synchronizes it with two flip-flops, acts at its third rising edge
after the clk_ring edge that raised the request, and returns an acknowledge
through two flip-flops. The request is raised at edge t0 + 7 for a write and
at t0 + 3 for a read.

A write updates the register at that third edge of its domain, so a register
seen at edge e includes writes that acted before e. A read captures the
register as seen at that third edge, except a coefficient read, which is
captured one core edge later when the table's output is valid. The
destination raises its acknowledge at the edge at which the write acts or the
read is captured. ID and RING_STATUS are held by the node itself and read as
seen at clk_ring edge t0 + 3. The read data goes out in bytes 3 to 6 of the
same packet.

An access is refused, with the error bit set and no effect, when:

- its domain is in reset, as seen in the clk_ring domain when the request
  would be raised, or the domain enters reset before it acknowledges;
- the address is not in the register map, or a write goes to a read-only
  register;
- a seed register is written while the extractor is enabled;
- a WINDOW write holds a W field (bits 4:0) outside 12 to 20.

The ring judges a destination's reset from one synchronized copy of the core
reset, for all three domains. A reset seen at the same clk_ring edge as the
acknowledge refuses the access. The outcome is decided before the data bytes
leave, at edge t0 + 11. A write whose domain is reset after it acted but
before the acknowledge was seen is reported as refused; its register is reset
anyway, but a coefficient table keeps the written row, because the tables
are not cleared by reset.

Clock domains in reset accept no transfer. The ring domain in reset accepts
no packet and drives ring_out_valid low.

Register map
------------

Addresses are 16-bit. Fields not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - fields
     - reset
   * - 0x0000
     - ID
     - clk_ring
     - R
     - 31:0 constant 0x51534D50
     - 0x51534D50
   * - 0x0001
     - RING_STATUS
     - clk_ring
     - R
     - 0 core domain in reset, as seen by the ring
     - 0
   * - 0x0100
     - LOOP_STEP
     - clk_core
     - RW
     - 15:0 nominal NCO step, unsigned, 2^-16 sample a cycle
     - 0
   * - 0x0101
     - LOOP_GAIN
     - clk_core
     - RW
     - 7:0 Kp, 15:8 Ki, unsigned
     - 0
   * - 0x0102
     - THETA
     - clk_core
     - R
     - 19:0 theta, signed, 2^-16 sample, sign-extended to 32 bits
     - 0x00020000
   * - 0x0103
     - INTEGRATOR
     - clk_core
     - R
     - 19:0 loop integrator, signed, sign-extended to 32 bits
     - 0
   * - 0x0110 to 0x0113
     - LANE_OFFSET0 to 3
     - clk_core
     - RW
     - 7:0 lane offset o_i, signed, 1/64 sample
     - 0xA0, 0xE0, 0x20, 0x60
   * - 0x0118 to 0x011B
     - MF_WEIGHT0 to 3
     - clk_core
     - RW
     - 7:0 matched filter weight w_i, signed
     - 0x20, 0x40, 0x40, 0x20
   * - 0x0120
     - QUANT
     - clk_core
     - RW
     - 3:0 shift, 15:8 offset, unsigned
     - 0x00008009
   * - 0x1000 to 0x17FF
     - COEF
     - clk_core
     - RW
     - 20:10 inner tap, 9:0 outer tap, signed, 2^-9
     - none (SRAM)
   * - 0x0200
     - EXT_CTRL
     - clk_div2
     - RW
     - 0 extractor enable
     - 0
   * - 0x0201
     - HEALTH_CUTOFF
     - clk_div2
     - RW
     - 7:0 RCT_CUTOFF, 25:16 APT_CUTOFF
     - 0x019A0020
   * - 0x0202
     - ALARM
     - clk_div2
     - RW1C
     - 0 repetition count alarm, 1 adaptive proportion alarm
     - 0
   * - 0x0210 to 0x021F
     - SEED0 to SEED15
     - clk_div2
     - RW
     - SEEDk holds seed bits 32k+31 to 32k; bit 31 of SEED15 reads zero
     - 0
   * - 0x0300
     - WINDOW
     - clk_div4
     - RW
     - 4:0 W, window of 2^W samples, 12 to 20
     - 12
   * - 0x0301
     - THRESHOLD
     - clk_div4
     - RW
     - 7:0 min-entropy threshold, 1/16 bit per sample
     - 0
   * - 0x0302
     - ENTROPY
     - clk_div4
     - R
     - 8:0 H of the last window (1/16 bit), 16 a window has completed,
       17 H >= THRESHOLD
     - 0

When a write applies
~~~~~~~~~~~~~~~~~~~~

A write acts at one edge of its domain, the third after the clk_ring edge
that raised the request. From that edge on:

.. list-table::
   :header-rows: 1

   * - register
     - first use of the new value
   * - LOOP_STEP, LOOP_GAIN
     - the next loop filter products and loop sum; theta moves one core cycle
       later
   * - LANE_OFFSETn
     - the next lane position, so the word whose position is registered at
       the following core edge
   * - MF_WEIGHTn
     - the next matched filter products
   * - QUANT
     - the next quantized sample
   * - COEF
     - the next table read; the write itself holds the lane for one pulse
   * - EXT_CTRL
     - samples captured from the following clk_div2 edge; a block with any
       sample captured while disabled is dropped
   * - HEALTH_CUTOFF
     - samples captured from the following clk_div2 edge
   * - ALARM
     - cleared at the write edge, unless a trip sets it at the same edge
   * - SEEDn
     - accepted only while the extractor is disabled; the next block to open
   * - WINDOW
     - the next window to open
   * - THRESHOLD
     - the next window result

Coefficient addresses
~~~~~~~~~~~~~~~~~~~~~

A COEF address is 0x1000 + (broadcast << 10) + (lane << 8) + (table << 6) +
phase, with lane 0 to 3, table 0 to ceil(TAPS/2) - 1 and phase 0 to 63. A
write with the broadcast bit writes the same row of that table in all four
lanes in one core cycle. A read with the broadcast bit, or any access to a
table that the TAPS setting does not build, is refused.

A coefficient table is single-ported and read by its lane every core cycle.
A ring access takes the table port for the one core edge at which it acts.
The lane that owns the table then repeats the previous cycle's tap select,
fraction and coefficients for the pulse whose table read falls on that edge,
and the detector output of that pulse is zero. The pulse is still delivered.
No other pulse is affected.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring access to a coefficient table against the lane's read
     - the ring wins the edge; the lane repeats its previous address and
       coefficients as above
   * - two histogram samples on one row of one bank in consecutive cycles
     - the second read-modify-write takes the first's result by forwarding;
       every sample is counted once
   * - samples on one row in the old and the new bank across a window swap
     - each sample counts in its own window; forwarding matches bank and row
   * - scan of the closed banks against the last write of its window
     - the scan starts after that write; no count is lost
   * - ring read in flight when its domain is reset
     - refused (data bytes zero, error bit set) if the reset is seen no later
       than the acknowledge; a read already acknowledged returns the value it
       captured
   * - ring transfer in flight when the ring is reset
     - the packet and its answer are lost; which requests still act is given
       under "Ring reset"
   * - seed write while the extractor runs
     - refused with the error bit; the seed is unchanged
   * - extractor enabled or disabled in mid-block
     - blocks keep their pulse-index boundaries; a block is delivered only if
       the extractor was enabled for all 40 of its samples
   * - WINDOW write in mid-window
     - the running window keeps its W; the next window takes the new one
   * - THRESHOLD write
     - compared with the next window's H; the pass flag of a completed
       window is not recomputed
   * - ALARM clear on the edge of a new trip
     - the alarm stays set

Resets
------

Both resets are asynchronous inputs that are synchronized inside with two
flip-flops on their own clock, for assertion and release alike. Every
flip-flop behind them has a synchronous reset. Registers return to the reset
values of the register map. The coefficient tables are SRAM and keep their
contents.

Core reset
~~~~~~~~~~

rst_core_n resets the clk_core, clk_div2 and clk_div4 domains. After the
synchronizer the core domain is in reset from the second core edge after
rst_core_n is sampled low. The divider then stops both clock gates for five
core edges and restarts from count 0 while the reset is still asserted, so
that the divided domains' synchronous resets act at their normal rates. The
clk_div2 and clk_div4 domains take the core reset through two flip-flops on
their own clocks, so they leave reset two of their own edges after the core
domain, in the same order after every reset.

While the core domain is in reset, ADC words are not accepted and every ring
access to the clk_core, clk_div2 and clk_div4 registers is refused. After
every clk_east edge at which the core domain is in reset, east_valid is low
and east_data and east_block are zero, and east_alarm may take either value.
A core reset can therefore cut a block after its first or second word, and
the receiver must discard a block of fewer than three words.

After power-up the divider's phase is arbitrary until the first core reset
that starts from a running divider, so the receiver must take its phase from
clk_east and never assume one.

The minimum length of rst_core_n low is 100 ns. That covers the synchronizer,
the five stopped edges, two clk_div4 edges through the reset pipeline, and
four clk_ring cycles, so that the ring side sees the reset and clears its
handshakes. After release the first east word can appear after the first
window, that is 128 clk_div4 cycles of clear plus 2^W samples.

Ring reset
~~~~~~~~~~

rst_ring_n resets the ring node and the clk_ring side of every transfer. It
does not touch the registers of the other domains. The delay line is
emptied, so packets in flight are lost. Each destination domain sees the
ring reset through its own two flip-flops and clears its side of the
handshake. A transfer whose request was raised at or before the clk_ring edge
that samples rst_ring_n low still acts in its domain. One raised at the next
edge may act or be lost, because the synchronized ring reset rises at that
same edge, and none is raised later while the ring domain is in reset.

The minimum length of rst_ring_n low is 80 ns, four clk_ring cycles. Byte 0
of a packet may be sampled from the second clk_ring edge after the one that
samples rst_ring_n high, provided ring_in_valid was low at the edge before
it.

Resets in scan mode
~~~~~~~~~~~~~~~~~~~

With scan_mode high every domain runs on clk_core, so the lengths above,
which count clk_div4 and clk_ring cycles, become clk_core cycles, and a slow
tester clock makes 100 ns too short. In scan mode both resets must be held
low together for at least 120 clk_core cycles. That is the length that the
testbench applies in its scan segment; shorter resets in scan mode were not
simulated.
