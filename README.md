# qsmp: pulsed phase-noise interferometer sampler

`qsmp` is the sampler of a laser QRNG controller. It takes the 4 GS/s
interferometer ADC stream (four 10-bit samples a 1.0 GHz clk_core cycle),
realigns it to the laser pulse grid with four polyphase interpolator lanes,
tracks the pulse phase with a PI loop and NCO, quantizes one 8-bit value a
pulse, runs the SP 800-90B health tests and a min-entropy estimator over
ping-pong histograms, and hashes 320-bit raw blocks to 192 bits with a
Toeplitz extractor for the key-delivery interface. It is built flat in ASAP7
as one level named `qsmp`, 184.68 by 92.34 um, with eight fakeram7_64x21
coefficient tables and eight fakeregfile_128x64 histogram banks.

<img src="runs/layout.png" width="600" alt="final layout coloured by unit">

The picture is the final layout of run 27, drawn by `make -C flow
layout_picture` with the standard cells coloured by unit, the 44 spare-cell
groups in magenta, the macros white, the pins marked by side and the supply
mesh left out.

**The state of this branch is signed off (run 28).** It mends two faults
of releases 1.0 to 1.2: the tracking loop could lock up for good at theta =
-h, and the east outputs kept sending for two clk_div2 edges into a core
reset (commit e56424e; section "After release 1.2"). Its clock tree stage
splits tree nets that would exceed release 1.2's clock-path transition of
54 ps at SS. Run 27 built the layout with `make layout NUM_CORES=8` from a
clean clone, with every signal pin where release 1.2 has it, so the LEF is
unchanged, and its views and `runs/signoff.csv` are committed (commits
cceb809 and 120d43c). Run 28, `make signoff NUM_CORES=8
SIGNOFF_ARGS=--release` from a clean clone of commit 120d43c with an empty
HOME, ended in `SIGNOFF PASS qsmp: 29 passed` with rebuilt and record
passing, and `scripts/own_signoff.sh` passed 9 of 9. The table below gives
run 28's figures.

Release 1.1 (run 17, commit dd83243) and release 1.0 (run 12, commit
ad9d801) were signed off in the same way, each rebuilt from a clean checkout
of its commit. The RTL is frozen at the state of commit e56424e, and the
outline (184.68 by 92.34 um) is a goal of the locked limits.

## Targets and results

Power and IR drop are estimates: they rest on the macros' abstract,
typical-only models, to which sign-off adds the locked per-macro figures
(the run 10 record gives the breakdown). Figures are run 28's; each
release has its own section.

| target | specification | measured | source | state |
|---|---|---|---|---|
| raw throughput | 8000 Mb/s | 8000 Mb/s (bench_raw_mbps) | signoff bench, workload | met |
| extracted throughput | 4800 Mb/s | 4800 Mb/s (bench_out_mbps) | signoff bench, workload | met |
| bench | every run passes | 12 of 12, and 12 of 12 on the final netlist | signoff bench, gatesim | met |
| coverage | 90% lines and branches | 98.0% lines, 96.3% branches | signoff coverage | met |
| mutants | 85% of all, 70% of control | 30 of 30, 17 of 20; the three survivors proven equivalent (`make formal`) | signoff mutants, tests/formal | met |
| equivalence | final netlist equals RTL | all outputs, registers and macro inputs | signoff equiv, rtl | met |
| fixed latency | at most 24 core cycles, identical | K = 10 clk_div2 cycles, 21 or 22 core cycles, from the bench's block lines | own check_latency | met |
| tracking loop | at most 14 core cycles | 12 | own check_latency | met |
| setup, 1.0 GHz, SS with OCV | no violation; release 1.2: func at least +130 ps, shift at least +700 ps | +132.3 ps (func), +716.9 ps (shift) | signoff slack | met |
| hold, every mode and corner | no violation; the flow keeps 20 ps | func +43.0 / +32.0 / +21.6, shift +43.0 / +32.0 / +21.6 ps (SS / TT / FF) in the flow's report | signoff slack, flow hold_report | met |
| placed cells | about 50,000, judged on the placed count (the locked `cells = 100000` is only a ceiling on synthesized size); release 1.2: at most 51,000 besides the spares | 50,380 plus 396 spare cells and 16 macros (release 1.2: 50,313) | signoff placement, goals | met |
| spare cells | release 1.2: at most 1.2% of placed cells, every placed cell within 20 um of a group | 396 in 44 groups (0.78%), the same list as release 1.2's | signoff goals, `make -C flow spare_cells` | met |
| cell area | release 1.2: below release 1.0's 6,836.65 um2 | 6,491.6 um2, 46.2 um2 of it spare | signoff placement, goals | met |
| outline | 184.68 x 92.34 um (17,053 um2), locked goal | 17,053.4 um2 | signoff goals | met |
| starting utilization | 53% | 53.0% from synthesis, 54.4% placed | own check_floorplan | met |
| SLVT share | at most 25% | 0.00% (no SLVT cell) | own check_slvt | met |
| insertion delay | 350 ps clk_core, 420 ps divided | 254.2 / 258.5 / 265.0 ps (clk_core / clk_div2 / clk_div4, SS) | own check_clock_tree | met |
| skew in each domain | 80 ps | 45.1 / 19.4 / 38.2 / 13.3 ps (with clk_ring, SS) | own check_clock_tree | met |
| crossing skew | 80 ps (trim target 40 ps) | 28.5 ps worst | own check_crossing_skew | met |
| clock-path transition | 60 ps at every corner and mode (SDC); release 1.2: at most 54 ps at SS | 52.5 ps worst (SS), 38.3 (TT), 36.5 (FF), every tree pin in both modes | own check_clock_slew | met |
| port register skew | signoff's bars | 23.0 ps worst (func, SS, clk_core, bar 50 ps) | signoff clocks | met |
| scan chains | eight, balanced, shift through every chain | 8 chains of 546 or 547, 0 wrong samples | own check_scan_shift | met |
| reset, four-state | no control output unknown | none in 8,000 cycles from all X | own check_reset_x | met |
| static IR drop | 2.5% per rail | 1.74% VDD, 1.88% VSS | signoff ir | met (estimate) |
| routing | M1 to M7, no violation | 0 violations, 233,695 um | signoff routing | met |
| transition, capacitance, fanout | Liberty and SDC limits | worst data pin 306.1 ps at SS, 270.5 at TT, 275.5 at FF against 320 ps, after `route_slew` split scan_en's net | signoff electrical | met |
| DRC, LVS | no class beyond a stock block's; clean | pass, pass | signoff drc, lvs | met |
| hand-off views | read back; release 1.2: early and late models with sign-off's derates, within 5 ps of flat timing and never optimistic by more than 1 ps | worst difference 0.00 ps to two decimals, none optimistic, in every library and in the chip's reading of each pair; LEF byte-identical to release 1.2's; LEF, Liberty, netlist and SPEF read back | make views | met |
| power | estimate; release 1.2: below release 1.0's 71.894 mW | 70.8 mW at TT, 62.3 mW of it in the macros and 8.44 mW in the standard cells (release 1.2: 70.9, 8.53) | signoff power, goals | met (estimate) |

## Release 1.0

Release 1.0 is the state of commit ad9d801, signed off by run 12: `make
signoff NUM_CORES=8 SIGNOFF_ARGS=--release` from a clean clone of that
commit, with an empty HOME, ended in `SIGNOFF PASS qsmp: 29 passed`
under the release bars, and `scripts/own_signoff.sh` passed 8 of 8. Commit
120cc9c added the run's record and changed only documents. Release 1.0
stays buildable from a checkout of its commit:

    git checkout ad9d801
    make signoff NUM_CORES=8 SIGNOFF_ARGS=--release

Its figures: setup +138.4 ps (func) and +716.3 ps (shift) at SS, hold func
+62.6 / +40.0 / +25.6 and shift +62.6 / +40.0 / +23.3 ps (SS / TT / FF),
53,620 placed cells, 6,836.6 um2 of cells, 71.9 mW at TT (62.3 mW in the
macros), a worst clock-path transition of 58.7 ps at SS and a crossing skew
of 21.3 ps.

Run 12 reproduced run 11 exactly: at 8 threads every result of the flow,
from the synthesized netlist to the final database, has run 11's checksum
(the GDS and SPEF differ only in their date stamps), and the views built
from it equal the committed ones, so rebuilt passes with no entry
differing.

The release contains, as they stand in commit ad9d801 (release 1.1 carries
its own views, report and figures in the same places):

| item | where |
|---|---|
| RTL, frozen at commit 026c43a | rtl/, design.json |
| constraints of the func and shift modes | constraints/ |
| flow, from RTL to GDS and views | flow/, Makefile |
| LEF abstract and Liberty models (func SS, TT, FF; shift SS, FF) | views/, equal to those `make views` builds |
| GDS, netlists with and without physical cells, SPEF, SDCs as integration reads them | built by `make views` into build/views/ (not committed) |
| integration notes | doc/integration.rst |
| specification, interface, test plan, review table | doc/ |
| crossing-skew script and its report from run 12 | scripts/check_crossing_skew.py, runs/crossing_skew.rpt |
| run record and figures | runs/12_release.rst, runs/signoff.csv |

What stays open or estimated in release 1.0:

- The tracking loop can lock up at theta = -h, and the east outputs run on
  for two clk_div2 edges into a core reset; the RTL after release 1.2 mends
  both (section "After release 1.2").
- Power (71.9 mW at TT) and static IR drop (1.74% VDD, 1.88% VSS) are
  estimates on the macros' abstract, typical-only models, with their power
  counted about twice, and the drop fed over every M9 pin shape.
- Timing of paths through the macros uses their typical view at every
  corner, derated by 10%.
- The timing models carry no OCV derate and give clock-to-output for the
  late side only.
- Three control mutants survive (see below).
- The placed count is 53,620, 7% over "about 50,000".
- Capture with scan_en low was neither simulated nor run through ATPG.

## Release 1.1

Release 1.1 is the state of commit dd83243, signed off by run 17: `make
signoff NUM_CORES=8 SIGNOFF_ARGS=--release` from a clean clone of that
commit, with an empty HOME, ended in `SIGNOFF PASS qsmp: 29 passed` under
the release bars, with sign-off judging the three goals of release 1.1,
and `scripts/own_signoff.sh` passed 8 of 8. Run 18, a clean-checkout `make
signoff SIGNOFF_ARGS=--record` of the same commit beside it, wrote
`runs/signoff.csv` exactly as committed, and run 17 reproduced run 16's
databases file for file. The commit that carries run 17's record and this
section begins "Release 1.1" and changes only documents. Release 1.1
rebuilds from a checkout of its commit:

    git checkout dd83243
    make signoff NUM_CORES=8 SIGNOFF_ARGS=--release

Release 1.1 takes back the cells, area and power that release 1.0 spent on
hold repair, with the RTL and testbench unchanged. Run 13 classed release
1.0's 7,174 hold cells by the endpoints they serve and built the fixes on
run 12's placement, run 14 recorded them from a clean checkout, and runs 15
and 16 closed the transition that run 14 left open
([runs/13_hold_recovery.rst](runs/13_hold_recovery.rst) to
[runs/17_release.rst](runs/17_release.rst)). What changed, and why:

- Hold is repaired once, at global route, one mode and corner at a time.
  Release 1.0 repaired it at the clock tree stage with both corners loaded,
  and again at global route to 30 ps, so many paths carried a BUFx2 and an
  HB4xp67 where one cell would have served.
- The repair offers its cells one at a time, HB4xp67 to HB1xp67, each
  against the margin less the next smaller cell's delay, so that each path
  gets the one cell that covers what it lacks. HB1xp67 gives a BUFx2's delay
  in 80% of its area.
- The repair margin is 26 ps: the global-route estimate read 1.7 ps above
  the extraction on average and 6 ps at the 99th percentile in run 12, 1.4
  and 3.9 ps in run 13 and 1.4 and 4.0 ps in run 17, whose lowest final
  hold is 21.3 ps on a path with no repair cell.
- Each macro's clock buffer hangs one tree level higher, so the macros are
  the earliest sinks of their domains, not the latest. Their inputs need 143
  hold cells instead of 1,040; setup into them keeps 399 ps (tables) and
  2.6 ns (banks) at SS.
- The tree has no dummy loads (480 cells in release 1.0), and a trunk buffer
  at the centre of the clk_core root net's loads brings the divider gates'
  clock transition from 58.7 to under 53 ps at SS.
- Scan order was left alone: along a chain the hold gains of reordering add
  up to at most a domain's skew, and nearly every scan input lacks a few ps
  against the 20 ps margin on its own.
- scan_en is free up to placement, where the port buffering and the
  electrical repair build its tree (they skip an input under case
  analysis, which left the scan enables unbuffered in run 15), and held low
  from the clock tree on, as sign-off holds it, so that the setup repair no
  longer loads its port buffer (run 14: 326.4 ps at FF against 320 ps).
- A last stage after the detailed route (`make -C flow route_eco`) reads
  hold at FF in each mode on the extracted route and swaps cells of any
  path under 21 ps to their RVT flavour, which changes no wire. Run 15
  ended at 18.6 ps at one bank input; on a copy of its routed database the
  stage took it to 21.1 ps with two swaps. Runs 16 and 17 needed none. On a
  copy of run 16's route with the stage's margin raised to 24 ps for a test,
  it swapped 36 flops, and sign-off's layout and timing checks passed on the
  final database that followed (run 17's record).

| figure | release 1.0 (run 12) | release 1.1 (run 17) |
|---|---|---|
| placed cells (goal at most 51,000) | 53,620 | 50,321 |
| hold cells | 7,174 | 4,350 |
| clock tree cells | 1,145 | 666 |
| cell area (goal below 6,836.65 um2) | 6,836.6 um2 | 6,441.5 um2 |
| power at TT, estimate (goal below 71.894 mW), standard cells | 71.894 mW, 9.552 | 71.012 mW, 8.670 |
| setup func / shift, SS | +138.4 / +716.3 ps | +139.7 / +706.6 ps |
| hold func SS / TT / FF | +62.6 / +40.0 / +25.6 ps | +41.3 / +31.8 / +21.3 ps |
| hold shift SS / TT / FF | +62.6 / +40.0 / +23.3 ps | +41.3 / +31.8 / +21.3 ps |
| clock-path transition, SS | 58.7 ps | 52.7 ps |
| insertion clk_core / clk_div2 / clk_div4, SS | 255.9 / 247.4 / 260.5 ps | 263.4 / 263.8 / 266.7 ps |
| crossing skew, worst | 21.3 ps | 16.0 ps |
| static IR drop, estimate | 1.74% VDD, 1.88% VSS | 1.74% VDD, 1.88% VSS |

The flow's `hold_report` and sign-off give the same hold in every mode and
corner. The release contains the items listed under release 1.0, as they
stand in commit dd83243, with run 17's record and report.

What stays open or estimated in release 1.1:

- The tracking loop can lock up at theta = -h, and the east outputs run on
  for two clk_div2 edges into a core reset; the RTL after release 1.2 mends
  both (section "After release 1.2").
- Power and IR drop remain estimates on the macros' abstract, typical-only
  models, and timing through the macros uses their typical view at every
  corner, derated by 10%.
- The timing models carry no OCV derate and give clock-to-output for the
  late side only. They changed from release 1.0 (the LEF did not), so a
  chip timed against release 1.0 must be timed again.
- The 1 ps that `route_eco` leaves for the final stage's fill was not
  measured on its own.
- Nearly every scan input still carries one hold cell (3,957 of 4,350).
- Capture with scan_en low was neither simulated nor run through ATPG.

## Release 1.2

Release 1.2 is the state of commit 2209ea7, signed off by run 20: `make
signoff NUM_CORES=8 SIGNOFF_ARGS=--release` from a clean clone of that
commit, with an empty HOME, ended in `SIGNOFF PASS qsmp: 29 passed` under
the release bars, with sign-off judging the four goals of release 1.2, and
`scripts/own_signoff.sh` passed 9 of 9. Commit 2209ea7 carries the views
and `runs/signoff.csv` of run 19, the clean-checkout `make signoff
SIGNOFF_ARGS=--record` of commit 2c9c2a8, which changed the layout, and
run 20 reproduced run 19's databases file for file (the GDS and SPEF differ
only in their date stamps). The commit that carries run 20's record and this section
begins "Release 1.2" and changes only documents. Release 1.2 rebuilds from
a checkout of its commit:

    git checkout 2209ea7
    make signoff NUM_CORES=8 SIGNOFF_ARGS=--release

What changed against release 1.1, and why
([runs/19_spare_cells.rst](runs/19_spare_cells.rst),
[runs/20_release.rst](runs/20_release.rst)):

- Spare cells, so that a logic change after the base layers are frozen can
  be made in metal. 44 groups of nine cells (a configuration flop, two
  inverters, NAND, NOR, AO21, XOR, AO22 and a tie-low cell) stand on a
  lattice over the rows, outside the macro halos, the room in front of the
  macros' pin edges and the pin spans, so that every placed cell lies
  within 20 um of a group (17.98 um in run 20). The plan and its sizes are
  in the specification's "Spare cells" subsection, reviewed with findings
  S1 to S5 in the review table. `flow/scripts/spare_cells.tcl` places them,
  fixed and untouchable, after pin placement and ahead of global
  placement, and `make -C flow spare_cells` writes the list that a
  metal-only change starts from ([runs/spare_cells.txt](runs/spare_cells.txt))
  and checks ties, open outputs, the count and the distance.
- Timing models with both sides. Each mode and corner is now an early and
  a late Liberty library (`views/qsmp_MODE_CORNER_early.lib` and
  `_late.lib`), with setup and hold at every input, the earliest and the
  latest clock-to-output at every output, the port wire counted in, and
  sign-off's derates (5% OCV early and late, 10% on the macros) applied, so
  that the chip reads them without derating the block's arcs again. `make
  views` holds every figure to derated flat timing of the final netlist
  and SPEF, within 5 ps and never optimistic by more than 1 ps, and reads
  each pair back as the chip would. The integration notes give the
  commands.
- Nothing else in the flow, constraints, RTL or testbench changed. The
  placement around the spare groups moved the worst functional setup path
  by 7.7 ps (+139.7 to +132.0 ps, the same endpoint), and the tree builder
  built the clk_core tree with one level fewer (29 fewer cells, 15.5 ps
  less insertion delay); `route_eco` swapped six flops to RVT for hold, the
  first time that path acted in a whole sign-off run.
- The 9.7 ps that shift-mode setup lost in release 1.1 is explained: its
  budget counts from the mean clk_core register arrival, which release
  1.1's clock tree made 10.5 ps later. In release 1.2 the mean is 5.4 ps
  earlier again and the slack +708.2 ps.

| figure | release 1.1 (run 17) | release 1.2 (run 20) |
|---|---|---|
| placed cells besides spares (goal at most 51,000) | 50,321 | 50,313 |
| spare cells, tie cells included (goal at most 1.2%) | none | 396 (0.78%) in 44 groups |
| hold cells / clock tree cells | 4,350 / 666 | 4,358 / 637 |
| cell area (goal below 6,836.65 um2) | 6,441.5 um2 | 6,484.5 um2 |
| power at TT, estimate (goal below 71.894 mW), standard cells | 71.012 mW, 8.670 | 70.873 mW, 8.531 |
| setup func / shift, SS | +139.7 / +706.6 ps | +132.0 / +708.2 ps |
| hold func and shift, SS / TT / FF | +41.3 / +31.8 / +21.3 ps | +37.0 / +30.1 / +21.1 ps |
| clock-path transition, SS / TT / FF | 52.7 / 37.0 / 31.1 ps | 52.6 / 44.4 / 42.5 ps |
| insertion clk_core / clk_div2 / clk_div4, SS | 263.4 / 263.8 / 266.7 ps | 247.9 / 265.0 / 268.7 ps |
| skew clk_core / clk_div2 / clk_div4 / clk_ring, SS | 38.6 / 20.6 / 38.6 / 7.9 ps | 42.5 / 20.6 / 42.8 / 40.4 ps |
| crossing skew, worst | 16.0 ps | 18.1 ps |
| static IR drop, estimate | 1.74% VDD, 1.88% VSS | 1.74% VDD, 1.88% VSS |
| timing models | late clock-to-output only, no derate; worst 1.8 ps from flat | early and late, derated; worst 0.001 ps from flat, none optimistic |

The flow's `hold_report` and sign-off give the same hold and setup in
every mode and corner. The release contains the items listed under release
1.0, as they stand in commit 2209ea7, with ten Liberty libraries in place
of five, run 20's record, and the spare-cell list.

What stays open or estimated in release 1.2:

- The tracking loop can lock up at theta = -h, and the east outputs run on
  for two clk_div2 edges into a core reset; the RTL after release 1.2 mends
  both (section "After release 1.2").
- Power and IR drop remain estimates on the macros' abstract, typical-only
  models, and timing through the macros uses their typical view at every
  corner, derated by 10%.
- The models changed from release 1.1 (the LEF did not), so a chip timed
  against release 1.1 or 1.0 must be timed again with the pairs.
- The setup and hold figures at the inputs are scalars for a sharp edge at
  the pin, since the views leave the driving cell out.
- The worst clock-path transition at TT and FF (44.4 ps at the input of
  `clkbuf_leaf_76`, the farthest of 21 leaf buffers on one level-4 BUFx12
  in the ADC band, with the tree one level shallower) and the clk_ring skew of 40.4 ps (one early ring port register)
  rose against release 1.1; both are within their limits, and the tree was
  left as built.
- No metal-only change was routed; the spare check was tested on planted
  uses in copies of a placed database.
- Nearly every scan input still carries one hold cell (3,973 of 4,358).
- Capture with scan_en low was neither simulated nor run through ATPG.

## After release 1.2

The mended RTL is signed off by run 28: `make signoff NUM_CORES=8
SIGNOFF_ARGS=--release` from a clean clone of commit 120d43c, which carries
the views and `runs/signoff.csv` of run 27, ended in `SIGNOFF PASS qsmp: 29
passed` with rebuilt and record passing, and `scripts/own_signoff.sh` passed
9 of 9. Run 24, the same RTL without the clock tree split, was signed off
too but missed release 1.2's clock-path transition (59.7 ps at SS). Run 22
failed sign-off's electrical check on scan_en's net
([runs/21_rtl_change.rst](runs/21_rtl_change.rst),
[runs/22_layout.rst](runs/22_layout.rst),
[runs/23_route_slew.rst](runs/23_route_slew.rst),
[runs/26_tree_split.rst](runs/26_tree_split.rst)).

What changed against release 1.2, and why:

- The tracking loop could lock up for good at theta = -h. The integrator's
  increment Ki e / 256 was rounded towards minus infinity, so the
  integrator drifted down while e took both signs and walked theta back to
  -h, where no slip can happen and a sample leaves every word. The increment
  is now rounded to nearest (specification, "Loop filter"), with no gate
  added for it.
- The east outputs kept sending for two clk_div2 edges into a core reset,
  because the divider restarts before the clk_div2 reset takes hold.
  east_valid, east_data and east_block are now cleared at every clk_div2
  edge at which the core domain is in reset (interface document, "Core
  reset").
- The bench's loop_step and core_reset runs carry new parts that fail on
  release 1.2's RTL and pass on this one: a pulse train that starts 1.9
  samples behind theta at Kp 11 and Ki 1, and six core resets against the
  first east word of a block. The reference model, every case and the unit
  benches follow the new rules. Bench 12 of 12, coverage 98.0% of lines and
  96.3% of branches, mutants 30 of 30 and 17 of 20 control, with the same
  three survivors, still proven equivalent.
- Every signal pin is placed where release 1.2 has it
  (`flow/scripts/pin_positions.tcl`, written by `scripts/pin_positions.py`
  from release 1.2's LEF), and the LEF that `make views` writes is
  byte-identical to release 1.2's. Run 21, the same RTL with the pins left to
  the pin placer, moved 142 of the 164 pins and lost one spare group, so it
  was stopped after its layout.
- The timing-model headers name TT at 25 C and FF at 0 C, as the kit's
  libraries and the models' bodies do. They are read from each model's own
  nominal conditions now.
- The interface document states six ring and reset rules that a reader had
  to guess before: ring reset against transfers in flight, the first packet
  after a ring reset, the acknowledge edge, the edge at which ID and
  RING_STATUS are read, cut packets, and the east outputs in a core reset.
- `make -C flow route` now ends with `route_slew` ahead of `route_eco`. It
  extracts the fresh detailed route at SS and splits each data net with a
  pin over its Liberty transition limit by a copy of its driver at its far
  loads. In run 24 it split scan_en's port-buffer net (16 of 31 loads to
  one BUFx12), where run 22 left eight pins at up to 349.3 ps against 320
  ps. Its first detailed route stops with DRT-1231 on a scan flop's SE pin
  whose net it did not touch; the make target then routes that pin's net
  afresh and runs the step again, which closed in the second attempt.
- The clock tree stage splits each clock tree buffer's net whose estimated
  transition at SS exceeds 40 ps (`QSMP_TREE_SLEW_TARGET`), by moving its
  far loads to a copy of the driver (`flow/scripts/cts_clocks.tcl`). In
  run 24 two clk_core level-4 nets reached 59.7 and 57.7 ps once routed,
  most of it on the wire to their far leaf buffers. Run 27 split 13 nets,
  and the worst tree pin is now 52.5 ps at SS. Run 23's resizing of those
  drivers after the detailed route made their new routes worse and is not
  in the flow; it runs at commit 18d355f.

| figure | release 1.2 (run 20) | run 24 | run 28 |
|---|---|---|---|
| placed cells besides spares / spares | 50,313 / 396 | 50,331 / 396 | 50,380 / 396 |
| hold cells / clock tree cells | 4,358 / 637 | 4,319 / 626 | 4,353 / 641 |
| cell area | 6,484.5 um2 | 6,487.8 um2 | 6,491.6 um2 |
| power at TT, estimate | 70.873 mW | 70.737 mW | 70.782 mW |
| setup func / shift, SS | +132.0 / +708.2 ps | +131.4 / +716.5 ps | +132.3 / +716.9 ps |
| hold SS / TT / FF (worst of both modes) | +37.0 / +30.1 / +21.1 ps | +45.3 / +33.9 / +21.3 ps | +43.0 / +32.0 / +21.6 ps |
| clock-path transition, SS / TT / FF | 52.6 / 44.4 / 42.5 ps | 59.7 / 54.8 / 53.7 ps | 52.5 / 38.3 / 36.5 ps |
| skew clk_core / clk_div2 / clk_div4 / clk_ring, SS | 42.5 / 20.6 / 42.8 / 40.4 ps | 48.0 / 24.0 / 37.3 / 13.5 ps | 45.1 / 19.4 / 38.2 / 13.3 ps |
| crossing skew, worst | 18.1 ps | 26.5 ps | 28.5 ps |
| worst data-pin transition, SS | within the limit | 317.9 ps against 320 ps | 306.1 ps against 320 ps |

What stays open after run 28:

- The clock-path transition keeps 1.5 ps to release 1.2's 54 ps at SS. The
  worst pin (52.5 ps) is the output of the BUFx16f that clocks one
  histogram bank, which the split leaves alone; the split nets stay under
  40 ps.
- Functional setup at SS is 2.3 ps above release 1.2's +130 ps. The split
  moves the arrivals of the moved loads by a few ps, and run 26 (target 45
  ps) lost 9 ps on one lane path that way.
- The port registers of clk_core in func mode spread 23.0 ps around their
  mean at SS (8.5 ps in run 24), within sign-off's 50 ps bar.
- Why the detailed route of `route_slew` loses the access point of a scan
  flop's SE pin (DRT-1231) was not found; the retry routes that net afresh.
- In run 27's `route_eco` one reading of worst setup at FF (-217.6 ps after
  the func swaps) disagreed with `report_checks` in the same session and
  with the final stage (+378.5 ps); its cause was not found.

## Closed and open

Closed: the specification and interface ([doc/](doc/)), the review table
with findings R1 to R14, C1 to C6 and S1 to S5, the full RTL at TAPS = 4
and its freeze, the reference model and its cases, the self-checking
testbench with coverage and mutants in CI, unit tests of the limits that
the bench cannot reach, the constraints of both modes with a clock-path
transition limit, the flow from synthesis to GDS with its floorplan, spare
cells, grid, scan, clock-tree, per-mode hold repair and report scripts, the
whole sign-off with the project's own scripts (runs 11, 12, 14, 16, 17, 19,
20, 24 and 28), the hand-off views (`make views`, committed LEF and early and late
Liberty under `views/`), the integration notes
([doc/integration.rst](doc/integration.rst)), releases 1.0 (run 12), 1.1
(run 17) and 1.2 (run 20), with the accounting and classification of the
hold cells, the flow changes and their runs (13 to 20), the transition at
FF on scan_en's tree, the cause of release 1.1's shift-mode setup loss, and
the formal proofs of the three surviving mutants, the mended tracking loop
and east reset in the RTL with bench cases that fail on release 1.2's RTL,
the pins fixed at release 1.2's positions, the corrected model headers, the
interface document's ring and reset rules, the max-transition repair on
the routed database, and release 1.2's clock-path transition restored by
splitting clock tree nets in the clock tree stage, with run 28's
clean-checkout sign-off. There is no pending row.
The crossing-skew script (`scripts/check_crossing_skew.py`) is a hand-off
item, and its report from run 27 (equal in run 28) is
[runs/crossing_skew.rpt](runs/crossing_skew.rpt); the spare-cell list is
[runs/spare_cells.txt](runs/spare_cells.txt).

The design is flat, so flat timing across a hierarchy does not apply.

Open and weak points:

- The clock-path transition keeps 1.5 ps to the 54 ps target at SS, and
  functional setup 2.3 ps to release 1.2's +130 ps (section "After release
  1.2").
- The core_reset run now uses proportional gain only, so an integrator
  that a core reset fails to clear is caught only by both_resets. The bench
  still exempts loop_step from the two-phase rule by name, although its
  second part shows both phases.
- Three control mutants survive the bench (a histogram bank's read enable
  forced on, twice, and the clk_div2 port's acknowledge clear). Each is now
  proven equivalent by a formal miter of its enclosing unit
  (`tests/formal`, `make formal`), under assumptions that
  tests/formal/README.rst lists: the ring node reduced to its refusal under
  the core reset, a port model of the register file, and a ring clock
  tolerance of 2.5%, which the interface document does not state.
- Power and IR drop are estimates on abstract, typical-only macro models,
  and sign-off counts the macros' power about twice (their Liberty power
  plus the locked per-macro figure). The drop is fed over every M9 pin shape
  because no bump positions are known.
- The models' setup and hold at the inputs are scalars for a sharp edge at
  the pin. Their figures equal derated flat timing to 0.001 ps because the
  builder and the check use the same timer on the same netlist and
  parasitics; the check catches a wrong fit or an edited arc, not an error
  of the timer itself.
- No metal-only change has been routed with the spare cells; the spare
  check was shown working on planted uses in copies of a placed database.
- Nearly every scan input still carries one hold cell (4,353 hold cells in
  run 28; 3,973 of 4,358 were on scan inputs in run 19): clock-to-Q into the
  next flop's SI leaves a few ps short of the flow's 20 ps margin at FF.
- The worst hold at FF is 21.6 ps, 1.6 ps above the flow's margin (run
  28).
- The Booth and carry-save rows are written out twice, in qsmp_lane and
  qsmp_mf_ted. A shared module would serve both, but the RTL is frozen.

## Tools

`signoff` is a required tool: it is the project's sign-off, and only its
SIGNOFF PASS signs the block off. The flow also needs OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, sby with z3 for the formal proofs,
Python 3 with NumPy, and pytest. `.ci/run` installs make, Python 3,
Verilator, z3, NumPy and pytest when they are missing, and fails on a
missing signoff, OpenROAD, flow platform, Yosys or sby.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs the model's tests, checks that `tests/cases` is what the generator
writes, runs signoff's lock, design, bench, coverage and mutants checks, the
unit tests, the formal proofs of the surviving mutants, the flow through placement with its own checks (unconstrained
endpoints, unmatched constraints, illegal macros, unconnected supplies,
floorplan and scan targets), and `signoff run --early` on the placed
database.

`make signoff` rebuilds the block from a clean checkout to GDS, builds and
checks the hand-off views (`make views`, into `build/views/`), and runs
`signoff run signoff/qsmp.toml` and `scripts/own_signoff.sh` (about two hours
at 8 threads and 17 GB; outside CI). `make signoff SIGNOFF_ARGS=--record`
also writes `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the
release bars. Other targets: `make bench`, `make cases` (regenerate
`tests/cases` from the model), `make unit`, `make place`, `make -C flow synth
cells TAPS=N`, `make -C flow cts`, `make -C flow hold_report` (hold and setup
of each mode at SS, TT and FF), `make -C flow stage_cells` (cells added at
each stage), `make -C flow hold_cells` (hold cells by the endpoints they
serve), `make -C flow hold_estimate` (global-route against extracted hold
slack of the repaired endpoints), `make -C flow spare_cells` (the spare-cell
list and its checks, on the final database), `make formal`, `make -C
flow macro_drop` and `make -C flow route_slew` (the max-transition
stage, part of `route`). `flow/scripts/pin_positions.tcl`
is generated: `python3 scripts/pin_positions.py LEF
flow/scripts/pin_positions.tcl --source TEXT` writes it from a LEF, here
release 1.2's `views/qsmp.lef` of commit 2209ea7.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/macro_models/ the histogram bank's simulation model |
| tb/ | the top-level testbench |
| model/ | the Python reference model and the case generator |
| tests/cases/ | generated stimulus and expected outputs of the twelve bench runs |
| tests/unit/ | unit tests of limits outside the bench |
| tests/formal/ | formal proofs that the surviving mutants change no port |
| constraints/ | SDC of the func and shift modes |
| flow/ | the implementation flow and its Tcl scripts |
| scripts/ | the project's own checks and the view builder |
| signoff/ | the sign-off configuration and locked limits |
| views/ | the committed LEF abstract and the early and late Liberty models, equal to those `make views` builds |
| runs/ | run table, records, recorded figures, the crossing-skew report and the spare-cell list |
| doc/ | specification, interface, integration notes, review table, test plan |
