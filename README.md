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

The picture is the final layout of run 12 (release 1.0), drawn by `make -C
flow layout_picture` with the standard cells coloured by unit, the macros white,
the pins marked by side and the supply mesh left out.

The block is **signed off and released as 1.0**: `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of commit ad9d801 rebuilt it
from the RTL to GDS, built and checked the hand-off views, and ended in
`SIGNOFF PASS qsmp: 29 passed` under the release bars (lock, frozen,
antenna, levels and faults had nothing to judge there; lock passes in the
project folder), with rebuilt proving the committed views equal to the
built ones, and the project's own scripts passed 8 of 8. That is run 12 in
[runs/](runs/README.rst). It reproduced run 11 exactly, and every figure
below comes from it unless a row says otherwise. The RTL is frozen at the
state of commit 026c43a, and the outline (184.68 by 92.34 um) is a goal of
the locked limits.

## Targets and results

Power and IR drop are estimates: they rest on the macros' abstract,
typical-only models, to which sign-off adds the locked per-macro figures
(runs/10 gives the breakdown).

| target | specification | measured | source | state |
|---|---|---|---|---|
| raw throughput | 8000 Mb/s | 8000 Mb/s (bench_raw_mbps) | signoff bench, workload | met |
| extracted throughput | 4800 Mb/s | 4800 Mb/s (bench_out_mbps) | signoff bench, workload | met |
| bench | every run passes | 12 of 12, and 12 of 12 on the final netlist | signoff bench, gatesim | met |
| coverage | 90% lines and branches | 98.2% lines, 96.6% branches | signoff coverage | met |
| mutants | 85% of all, 70% of control | 30 of 30, 17 of 20 (three survivors listed below) | signoff mutants | met |
| equivalence | final netlist equals RTL | all outputs, registers and macro inputs | signoff equiv, rtl | met |
| fixed latency | at most 24 core cycles, identical | K = 10 clk_div2 cycles, 21 or 22 core cycles, from the bench's block lines | own check_latency | met |
| tracking loop | at most 14 core cycles | 12 | own check_latency | met |
| setup, 1.0 GHz, SS with OCV | no violation | +138.4 ps (func), +716.3 ps (shift) | signoff slack | met |
| hold, every mode and corner | no violation; the flow keeps 20 ps | func +62.6 / +40.0 / +25.6, shift +62.6 / +40.0 / +23.3 ps (SS / TT / FF), equal in the flow's report | signoff slack, flow hold_report | met |
| placed cells | about 50,000, judged on the placed count (the locked `cells = 100000` is only a ceiling on synthesized size) | 53,620 plus 16 macros | signoff placement | met, 7% over after the hold repair |
| outline | 184.68 x 92.34 um (17,053 um2), locked goal | 17,053.4 um2 | signoff goals | met |
| starting utilization | 53% | 53.0% from synthesis, 58.8% final | own check_floorplan, signoff | met |
| SLVT share | at most 25% | 0.13% | own check_slvt | met |
| insertion delay | 350 ps clk_core, 420 ps divided | 255.9 / 247.4 / 260.5 ps (clk_core / clk_div2 / clk_div4, SS) | own check_clock_tree | met |
| skew in each domain | 80 ps | 32.0 / 15.1 / 27.3 / 3.3 ps (with clk_ring, SS) | own check_clock_tree | met |
| crossing skew | 80 ps (trim target 40 ps) | 21.3 ps worst | own check_crossing_skew | met |
| clock-path transition | 60 ps at every corner and mode (SDC) | 58.7 ps worst (SS), 55.6 (TT), 55.2 (FF), every tree pin in both modes | own check_clock_slew | met |
| port register skew | signoff's bars | 22.9 ps worst | signoff clocks | met |
| scan chains | eight, balanced, shift through every chain | 8 chains of 546 or 547, 0 wrong samples | own check_scan_shift | met |
| reset, four-state | no control output unknown | none in 8,000 cycles from all X | own check_reset_x | met |
| static IR drop | 2.5% per rail | 1.74% VDD, 1.88% VSS | signoff ir | met (estimate) |
| routing | M1 to M7, no violation | 0 violations, 238,956 um | signoff routing | met |
| DRC, LVS | no class beyond a stock block's; clean | pass, pass | signoff drc, lvs | met |
| hand-off views | read back; models within 5 ps of flat timing | worst model difference 1.8 ps (func SS); LEF, Liberty, netlist and SPEF read back | make views | met |
| power | estimate | 71.9 mW at TT, 62.3 mW of it in the macros | signoff power | reported (estimate) |

## Release 1.0

Release 1.0 is the state of commit ad9d801, signed off by run 12: `make
signoff NUM_CORES=8 SIGNOFF_ARGS=--release` from a clean clone of that
commit, with an empty HOME, ended in `SIGNOFF PASS qsmp: 29 passed`
under the release bars, and `scripts/own_signoff.sh` passed 8 of 8. The
commit that carries this section adds the run's record and changes only
documents (this README, the run table, and the interface and integration
notes, which now state clk_east's duty cycle and the minimum reset length in
scan mode); no file that the build or sign-off reads has changed since
ad9d801.

Run 12 reproduced run 11 exactly: at 8 threads every result of the flow,
from the synthesized netlist to the final database, has run 11's checksum
(the GDS and SPEF differ only in their date stamps), and the views built
from it equal the committed ones, so rebuilt passes with no entry
differing.

The release contains:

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

## Closed and open

Closed: the specification and interface ([doc/](doc/)), the review table
with findings R1 to R14 and C1 to C6, the full RTL at TAPS = 4 and its
freeze, the reference model and its cases, the self-checking testbench with
coverage and mutants in CI, unit tests of the limits that the bench cannot
reach, the constraints of both modes with a clock-path transition limit,
the flow from synthesis to GDS with its floorplan, grid, scan, clock-tree,
per-mode hold repair and report scripts, the whole sign-off with the
project's own scripts (runs 11 and 12), the hand-off views (`make views`, committed
LEF and Liberty under `views/`), the integration notes
([doc/integration.rst](doc/integration.rst)) and release 1.0 (run 12). There is no signoff/pending
file: no check is open. The crossing-skew script
(`scripts/check_crossing_skew.py`) is a hand-off item, and its report from
the release run is [runs/crossing_skew.rpt](runs/crossing_skew.rpt).

The design is flat, so flat timing across a hierarchy does not apply.

Open and weak points:

- Three control mutants survive (a histogram bank's read enable forced on,
  twice, and the clk_div2 port's acknowledge clear). The test plan argues
  that they change no port, so no port-level bench can catch them; that rests
  on reading and on one scratch comparison, not on a proof.
- Power and IR drop are estimates on abstract, typical-only macro models,
  and sign-off counts the macros' power about twice (their Liberty power
  plus the locked per-macro figure). The drop is fed over every M9 pin shape
  because no bump positions are known.
- The timing models carry no OCV derate and give clock-to-output for the
  late side only; the integration notes say what the chip must add.
- The hold repair before detailed routing works to 30 ps on global-route
  estimates, and added about 2,300 cells; the placed count is 7% over the
  specification's "about 50,000".
- The clock inputs of the divider gates reach 59 ps of the 60 ps clock-path
  limit at SS, mostly wire on the clk_core root net.
- The Booth and carry-save rows are written out twice, in qsmp_lane and
  qsmp_mf_ted. A shared module would serve both, but the RTL is frozen.

## Tools

`signoff` is a required tool: it is the project's sign-off, and only its
SIGNOFF PASS signs the block off. The flow also needs OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and pytest
(installed by `.ci/run` if missing).

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs the model's tests, checks that `tests/cases` is what the generator
writes, runs signoff's lock, design, bench, coverage and mutants checks, the
unit tests, the flow through placement with its own checks (unconstrained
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
of each mode at SS, TT and FF) and `make -C flow macro_drop`.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/macro_models/ the histogram bank's simulation model |
| tb/ | the top-level testbench |
| model/ | the Python reference model and the case generator |
| tests/cases/ | generated stimulus and expected outputs of the twelve bench runs |
| tests/unit/ | unit tests of limits outside the bench |
| constraints/ | SDC of the func and shift modes |
| flow/ | the implementation flow and its Tcl scripts |
| scripts/ | the project's own checks and the view builder |
| signoff/ | the sign-off configuration and locked limits |
| views/ | the committed LEF abstract and Liberty models, equal to those `make views` builds |
| runs/ | run table, records, recorded figures and the crossing-skew report |
| doc/ | specification, interface, integration notes, review table, test plan |
