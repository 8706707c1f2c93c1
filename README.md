# qsmp: pulsed phase-noise interferometer sampler

`qsmp` is the sampler of a laser QRNG controller. It takes the 4 GS/s
interferometer ADC stream (four 10-bit samples a 1.0 GHz clk_core cycle),
realigns it to the laser pulse grid with four polyphase interpolator lanes,
tracks the pulse phase with a PI loop and NCO, quantizes one 8-bit value a
pulse, runs the SP 800-90B health tests and a min-entropy estimator over
ping-pong histograms, and hashes 320-bit raw blocks to 192 bits with a
Toeplitz extractor for the key-delivery interface. It is built flat in ASAP7
as one level named `qsmp`, with eight fakeram7_64x21 coefficient tables and
eight fakeregfile_128x64 histogram banks.

![placed layout](runs/placed.png)

The block is **not signed off**. The layout has been taken through
placement, clock tree synthesis, where every clock target is met, and global
routing with no overflow; detailed routing, the GDS and the whole `signoff`
run are the next work.

## Targets and results

Figures come from the runs named, on the RTL of commit 026c43a (the RTL is
unchanged since). Function figures are from `make function` (signoff's
bench, coverage and mutants checks) at commit a534aff; placement figures from
run 04 in [runs/](runs/README.rst), with ideal clocks; clock figures from run
05 (commit 8f76ca4) measured by the project's scripts in
[scripts/](scripts/README.rst) on its CTS database, with placement
parasitics.

| target | specification | measured | run | state |
|---|---|---|---|---|
| raw throughput | 8000 Mb/s | 8000 Mb/s (bench_raw_mbps) | bench, workload | met |
| extracted throughput | 4800 Mb/s | 4800 Mb/s (bench_out_mbps) | bench, workload | met |
| bench | every run passes | 12 of 12 | bench | met |
| coverage | 90% lines and branches | 98.2% lines, 96.6% branches | coverage | met |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | mutants | met |
| fixed latency | at most 24 core cycles, identical | K = 10: 21 or 22 core cycles for every block | bench, all runs | met in RTL |
| tracking loop | at most 14 core cycles | 12 | bench, loop_step | met in RTL |
| setup clk_core, SS with OCV | 1.0 ns, placed within 50 ps | +162.7 ps | 04, placement | met at placement |
| setup clk_div2 / clk_div4, SS | 2.0 / 4.0 ns | +305.0 / +318.2 ps | 04, placement | met at placement |
| setup clk_core after the tree, SS | no violation | +6.9 ps, propagated clocks | 05, CTS | met at CTS |
| hold, FF | no violation | -8.3 ps after repair at CTS, propagated clocks | 05, CTS | open |
| placed cells | about 50,000 | 45,277 plus 16 macros | 04 | see runs/01 (TAPS = 4) |
| starting utilization | 53% | 53.0% | 04 | met |
| SLVT share | at most 25% | 0% | 04 | met at placement |
| insertion delay | 350 ps clk_core, 420 ps divided | 308 / 316 / 346 ps (clk_core / clk_div2 / clk_div4, SS) | 05, own script | met at CTS |
| skew in each domain | 80 ps | 42.8 / 31.3 / 66.0 ps (SS) | 05, own script | met at CTS |
| crossing skew | 80 ps (trim target 40 ps) | 31.1 ps worst (FF, clk_core to clk_div4) | 05, own script | met at CTS |
| clk_east at its port | balanced to the east registers | 15.9 ps from their mean (SS) | 05 | met at CTS |
| scan chains | eight, balanced | 8 chains of 546 or 547, shift simulation passes | 05, own script | met |
| reset, four-state | no control output unknown | none in 8,000 cycles from all X | own script | met |
| global route | no overflow | 0 overflow, setup +9.2 ps at SS after repair | 06 | met at global route |
| static IR drop | 2.5% per rail | not run | | open |
| DRC, LVS, routing | clean | not routed | | open |

Every check that `signoff` has nothing to judge yet stands in
[signoff/pending](signoff/pending) with its reason.

## Closed and open

Closed: the specification and interface ([doc/](doc/)), the review table
with findings R1 to R14 and C1 to C6 ([doc/design_review.rst](doc/design_review.rst)),
the full RTL at TAPS = 4, the reference model and its cases, the
self-checking testbench with coverage and mutants, unit tests of the limits
that the bench cannot reach, the constraints of both modes, and the flow
through placement with its floorplan and scan checks.

Open: routing, antennas, fill and GDS, the whole `signoff` run (`make
signoff`, which also runs the project's own scripts), the clock figures on
the routed database with extracted parasitics, hold at FF after routing,
static IR drop, DRC and LVS, and the RTL freeze. The design is flat, so flat
timing across a hierarchy does not apply.

The locked limits give a planned size of 100,000 cells, twice the
specification's 50,000, so signoff's size check would pass up to 150,000
synthesized cells. That misstatement is listed in signoff/pending; the
synthesized count is 48,096.

## Tools

`signoff` is a required tool: it is the project's sign-off, and only its
SIGNOFF PASS signs the block off. The flow also needs OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang,
Verilator, Python 3 with NumPy, and pytest (installed by `.ci/run` if
missing).

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs the model's tests, checks that `tests/cases` is what the generator
writes, runs signoff's lock, design, bench, coverage and mutants checks, the
unit tests, the flow through placement with its own checks (unconstrained
endpoints, unmatched constraints, illegal macros, unconnected supplies,
floorplan and scan targets), and `signoff run --early` on the placed
database.

Other targets: `make bench`, `make cases` (regenerate `tests/cases` from
the model), `make unit`, `make place`, `make -C flow synth cells TAPS=N`,
`make -C flow cts`, and `make signoff`, which rebuilds the block from a
clean checkout to GDS and runs `signoff run signoff/qsmp.toml` and
`scripts/own_signoff.sh` (hours; outside CI).

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/macro_models/ the histogram bank's simulation model |
| tb/ | the top-level testbench |
| model/ | the Python reference model and the case generator |
| tests/cases/ | generated stimulus and expected outputs of the twelve bench runs |
| tests/unit/ | unit tests of limits outside the bench |
| constraints/ | SDC of the func and shift modes |
| flow/ | the implementation flow and its Tcl scripts |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, locked limits and pending list |
| runs/ | run table and records |
| doc/ | specification, interface, review table, test plan |
