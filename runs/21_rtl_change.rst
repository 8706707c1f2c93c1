Run 21: rounded integrator and east clear, pins free
====================================================

``make layout NUM_CORES=8`` from a clean clone of commit e56424e, the first
RTL change since commit 026c43a. Two faults of releases 1.0 to 1.2 are
mended there:

- The tracking loop could lock up for good at theta = -h. The integrator's
  increment Ki e / 256 was truncated towards minus infinity, so while
  ``|Ki e|`` stayed below 256 every negative e took one LSB off the
  integrator and no positive e added one. The drift walked theta back to
  -h, where the NCO saturates and no slip can happen, so the loop stayed
  open and delivered a sample every word. The increment is now rounded to
  nearest, with the constant 128 in bit 7 of the shifted integrator, which
  was zero, so no gate is added for it.
- The east outputs ran on for two clk_div2 edges into a core reset. The east
  registers were reset only by the clk_div2 reset, which is core_reset
  through two clk_div2 flip-flops, and the divider restarts before those
  hold the reset. east_valid, east_data and east_block are now cleared at
  every clk_div2 edge at which core_reset is high.

The bench cases that fail on the old RTL and pass on the new are in the
loop_step and core_reset runs (section "Runs" of the test plan). On the RTL
of commit 6dcce1d, run with the new cases, they failed first at:

.. code-block:: none

   loop_step:  FAULT east mismatch: after core edge 38292 expected alarm 0 valid 0 block 0000
               data 0000000000000000, seen alarm 0 valid 1 block 0074 data e53da77a01ab7af1
   core_reset: FAULT east mismatch: after core edge 42047 expected alarm 0 valid 0 block 0000
               data 0000000000000000, seen alarm 0 valid 1 block 0079 data 11ac5b5c5cd44ab4

The other ten runs failed on the old RTL as well, each at its first block
whose samples the rounding changes (east data after core edge 30041 to
30087, and a THETA read in ring_reset). On the new RTL the bench passed 12 of
12, coverage 98.0% of lines and 96.3% of branches, and mutants 30 of 30
(17 of 20 control, the same three survivors, still proven equivalent by
``make formal``).

Result
------

The layout routed with no overflow and no violation, and met every timing
target of release 1.2:

.. code-block:: none

   func   SS  hold    48.0 ps (margin 20) kept   setup   131.5 ps pass
   func   TT  hold    34.3 ps (margin 20) kept   setup   326.9 ps pass
   func   FF  hold    21.3 ps (margin 20) kept   setup   366.2 ps pass
   shift  SS  hold    48.0 ps (margin 20) kept   setup   707.8 ps pass
   shift  TT  hold    34.3 ps (margin 20) kept   setup   786.6 ps pass
   shift  FF  hold    21.3 ps (margin 20) kept   setup   831.8 ps pass

The synthesized netlist has 85 more cells than release 1.2's (38,435 of
synthesized logic) and 5,983.6 um2 against 5,977.1 um2. The new netlist
changed the global placement, and the pin placer, which places the pins
within their spans after a placement without them, moved 142 of the 164
signal pins: 41 on the west edge by up to 3.9 um, 18 on the north edge and 18
on the south edge by up to 11 um, and 65 on the east edge by up to 46 um. The
spare-cell stage keeps its groups out of the pin spans as placed, so it
placed 43 groups (387 cells) instead of 44, and the goal of placed cells
without spares, which subtracts 396, would have counted nine cells wrong.

A chip that integrates release 1.2 would have had to reroute almost every
signal to the block for a change that touches no port. The run was
therefore stopped after the layout and its views, without sign-off, and the
flow now places every signal pin where release 1.2's LEF has it
(``flow/scripts/pin_positions.tcl``, written by ``scripts/pin_positions.py``
and read as FOOTPRINT_TCL, so that place_pins is skipped). Run 22 is the
same RTL with the pins fixed.

Not done on this run: sign-off, the project's own scripts and the spare
check. Its views were built and checked (``check_views: PASS``) but not
committed.
