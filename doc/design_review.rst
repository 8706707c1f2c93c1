Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below was shown by a failing case. The table keeps the
case, its severity, the fix taken into the specification, and the test or
run that covers it. Findings R1 to R14 come from the first round, C1 to C6
from a second reading of the plan against the requirements, and S1 to S5
from a review of the spare-cell plan of release 1.2.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After a slip, block n ends in slot 0 and block n+1 starts in slot 1 of
       one clk_div2 cycle. A single working copy of the seed at fixed columns
       cannot hash both, so about half the blocks below one pulse a cycle
       would be wrong.
     - serious
     - Samples are packed, the working copy turns 8 bits a sample, and a
       second 192 by 8 column set with its own accumulator opens the next
       block in the same cycle.
     - bench run slips, against the reference model
   * - R2
     - A modulo-4 phase near the word edge wraps downwards (0.01 to 3.99), so
       one pulse is never sampled and the indices slip.
     - serious
     - theta is signed in a band from -h to 4, wraps upwards only and
       saturates at -h = -0.5 sample; it starts at 2.0.
     - bench runs edge_low and edge_high, pulse count against the model
   * - R3
     - The receiver cannot tell which clk_core edges are clk_div2 edges after
       an asynchronous reset release, and can sample east_data mid-change.
     - serious
     - clk_east forwards clk_div2 and is a generated clock on its port.
     - sign-off timing group; the bench checks every east change against
       clk_east
   * - R4
     - After reset or a change of W the histogram holds stale counts, and H
       can go negative or be scored with the wrong W.
     - serious
     - All banks are cleared after every core reset before the first window,
       W is latched with each window, H saturates at zero.
     - bench runs entropy and both_resets; gate simulation from random and
       all-ones starts
   * - R5
     - A ring reset over bytes 2 to 4 of a packet makes the node count bytes
       from the wrong start and write an arbitrary register.
     - serious
     - Packets are framed by ring_in_valid with an idle cycle between them;
       after a reset or a cut packet the node waits for valid low.
     - bench run ring_reset, reset over each byte position
   * - R6
     - With an odd core depth to the slot registers, half the blocks leave
       one clk_div2 cycle early.
     - serious
     - The core depth is even (10), with a balance register ahead of the
       slot.
     - fixed-latency check in every bench run
   * - R7
     - The size estimate left out hold and scan buffers, and a larger TAPS
       broke the lane strip and the window.
     - serious
     - The window and the table column are sized for TAPS = 6, and TAPS is
       chosen from the synthesis count plus expected buffers.
     - first synthesis record in runs/
   * - R8
     - Separately built trees below the dividers differed by 84 ps, beyond
       the 80 ps crossing skew limit.
     - serious
     - Crossing flops of all three clocks sit together beside the clock
       generator, and the earlier side's leaf nets get delay cells after CTS.
     - crossing-skew script after CTS and at sign-off
   * - R9
     - An always-enabled gate on clk_core left the 1 GHz registers untimed in
       the flow and put insertion over 350 ps.
     - serious
     - clk_core passes no gate; its pin is at the middle of the south edge
       beside the clock generator.
     - the flow's unconstrained-endpoint check in CI; insertion-delay script
   * - R10
     - The NCO added the step again in the slip cycle, so the next pulse was
       interpolated one step late.
     - minor
     - The wrap subtracts 4 and adds no step.
     - bench runs slips and edge_high, against the model
   * - R11
     - A coefficient write paired the previous coefficients with a new tap
       select, nearly a sample off, and kicked the loop.
     - minor
     - The lane holds its whole address with its coefficients, and the
       detector output of that pulse is zero.
     - bench run ring, single and broadcast writes during tracking
   * - R12
     - Divided domains with their own synchronizers on a 1 GHz clock during
       reset could leave reset in either order.
     - minor
     - One synchronizer on clk_core; the divider starts first, and the
       divided resets follow through short pipelines on their own clocks.
     - bench runs core_reset and both_resets, first east word latency and
       first window
   * - R13
     - At the swap, forwarding on row alone carried the old bank's count, and
       a scan in the first cycle after the swap could miss the last write.
     - minor
     - Forwarding matches bank and row; the scan starts one clk_div4 cycle
       after the last write.
     - bench run entropy, same row across the swap
   * - R14
     - The loop and latency tables did not add up.
     - minor
     - Both tables corrected in the specification (loop 12 cycles, K = 10).
     - bench run loop_step, latency from a step in the pulse phase

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The plan held both divider gates enabled during a core reset, so
       clk_div2 and clk_east ran at 1 GHz for the length of the reset and a
       receiver rated at 2 ns could take a corrupt word as valid.
     - serious
     - On reset entry the gates stop for five core edges and the divider
       restarts from zero at its normal rate; the divided resets act on their
       own clocks.
     - bench: clk_east edges never closer than 2 ns, in every run and across
       every core reset
   * - C2
     - East data were bounded only against the mean clk_div2 arrival at the
       registers, and clk_east at its port was bounded by nothing. A 200 ps
       difference either way fails the receiver's setup or hold while every
       planned check passes.
     - serious
     - east_* are also constrained against clk_east for setup and hold at
       both corners, and clk_east at the port is balanced to the east
       registers after CTS.
     - sign-off timing in both corners
   * - C3
     - Enabling the extractor in mid-block either sent a hash of a partial
       block or shifted every later block boundary, depending on how the
       enable was read.
     - serious
     - Block boundaries follow the pulse index only, and a block is sent
       only if the extractor was enabled for all 40 of its samples.
     - bench run ring, enable and disable in mid-block
   * - C4
     - A block's last pulse at negative theta lies in the previous word but
       was processed with the current one, so its latency came out one
       clk_div2 cycle longer.
     - serious
     - Each sample carries an early flag, and the east side bypasses one
       clk_div2 delay stage when the true word fell in the previous clk_div2
       period; K = 10 for every block.
     - bench run edge_low and the latency check in every run
   * - C5
     - The effect of adc_valid low on the window, the loop and the pulse
       index was undefined, so a pulse could be built from invalid samples or
       the host's indices could drift.
     - serious
     - The window and NCO advance through invalid words; a pulse whose taps
       touch one gets no slot, no index and zero detector error; the index
       rule is stated for the host.
     - bench run adc_invalid
   * - C6
     - An asynchronously asserted reset feeding synchronous resets reaches
       flops at different edges, so a ring request could survive a reset that
       cleared its data and write a partial value.
     - serious
     - Both reset synchronizers pass the reset as data through two flops, so
       assertion and release are both synchronous.
     - bench runs core_reset, ring_reset and both_resets; crossings check

Spare cells
-----------

The plan in the specification's "Spare cells" subsection was reviewed with
the flow script and the check that implement it, on release 1.1's floorplan
and final layout with the groups added. The review found that the lattice
bound holds for the outline, that every cell of release 1.1's final layout
lay within 17.9 um of a group, that the marks survive a database write, and
that one group holds a configuration bit with reset, write enable and
read-back.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The placement check skipped the spare clock pins that check_setup
       lists but counted the line above them ("There are 42 unclocked
       register/latch pins"), so the flow through placement, and with it
       CI, failed once the spares were in.
     - serious
     - That summary line is skipped like the unconstrained-endpoint one,
       and the pins under it are counted one by one, spares apart.
     - ``make -C flow place`` in run 19 and in CI
   * - S2
     - The first metal-only change would fail the spare check. The database
       refuses to connect a do-not-touch cell, and with the marks cleared the
       check read the used cell as untied and its output as connected.
     - moderate
     - The specification gives the change's steps (clear the marks, take
       the inputs off the tie net). The check lists a cell with its output
       connected and no input tied as used, and holds every other cell to
       the rules.
     - ``make -C flow spare_cells`` on a copy of run 19's final database
       with a planted use (passes, lists it) and a half-connected cell
       (fails)
   * - S3
     - The spare count is typed into two goals and the check read only one,
       so the two could drift apart, and a floorplan change (TAPS = 5 gives
       44 groups on release 1.1's floorplan) would leave both wrong.
     - minor
     - The check reads both goals and fails unless they give one count
       equal to the database's. The specification says that a floorplan
       change means editing the count.
     - ``make -C flow spare_cells`` in run 19, and on a copy of the goals
       with mismatched counts
   * - S4
     - Lattice points on the west and east core edges put groups among the
       ADC and east pins (spare_14 on the sites of two ADC port buffers),
       because the pins were placed only after the script ran.
     - minor
     - The script runs after pin placement, ahead of global placement, and
       keeps groups out of a 4.32 um band along each side's pin span. That
       moved the west and east edge groups inward and added two groups (44
       in all, 396 cells).
     - run 19's placed database and layout picture
   * - S5
     - The specification said that the pin rooms keep the middle of the
       banks' shared channels free, but 3.36 um of each 12 um channel stays
       open and four groups stand there.
     - minor
     - The specification now says that the middle of each channel may take
       a group, and why it needs one (the channel is closed at the core
       edge, 34.7 um from its mouth).
     - reading of the specification

