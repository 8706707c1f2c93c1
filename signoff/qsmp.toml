include = "signoff/qsmp.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results/asap7/qsmp/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/qsmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qsmp_shift.sdc"]

# PORTS

# The specification budgets the west, east and north ports. These entries
# cover the rest: the clock and reset pins, the forwarded clock, the scan pins
# and the tester's view of every port in shift mode.
[[timing.port]]
name = "clk_east"
modes = ["func"]
load_ff = 10

[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# MACROS

[[macro]]
name = "fakeram7_64x21"

# The kit's model of the register file has ports that differ from its LEF and
# Liberty, so the project's own model stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
reason = "asynchronous reset pins, each taken as data by a two flip-flop qsmp_reset_sync on its own clock"

# Ring transfer handshake of the three qsmp_cfg_port instances.
[[crossing]]
scheme = "synchroniser"
from = ["u_core_port.request", "u_div2_port.request", "u_div4_port.request"]
reason = "the ring raises a request level and holds it until the acknowledge is seen, and the destination domain samples it through qsmp_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_port.acknowledge", "u_div2_port.acknowledge", "u_div4_port.acknowledge"]
reason = "the destination holds the acknowledge level until the request falls, and the ring samples it through qsmp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core_port.cfg_address", "u_core_port.cfg_wdata", "u_core_port.write", "u_div2_port.cfg_address", "u_div2_port.cfg_wdata", "u_div2_port.write", "u_div4_port.cfg_address", "u_div4_port.cfg_wdata", "u_div4_port.write"]
reason = "address, data and operation are ring flip-flops loaded only while no request is pending, and the destination uses them only in the cycle after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_core_port.hold_data", "u_div2_port.hold_data", "u_div4_port.hold_data"]
reason = "read data is captured in the destination before the acknowledge rises and held while the request is high, and the ring takes it only once the synchronized acknowledge is seen"

# Reset status and the extractor enable, seen by the other side.
[[crossing]]
scheme = "synchroniser"
from = ["u_clkgen.core_reset_sync.second_n"]
reason = "the core domain's reset level reaches the ring through qsmp_sync, so the node refuses transfers to a domain in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkgen.ring_reset_sync.second_n"]
reason = "the ring domain's reset level reaches each destination through qsmp_sync and clears that side of the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_extract.extract_enable"]
reason = "the extractor enable changes only by a ring write and reaches the ring through qsmp_sync, which refuses seed writes while it is set"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after floorplan and stitched after global placement, so the RTL has the scan ports but no chains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, open only while the clock is low"

# POWER

# No [power] sources are listed. The grid's supply pins are the M8 and M9
# mesh over the whole block and no bump positions are known, so the drop is
# fed over every M9 pin shape of each rail.

# RELEASE 1.2
# Release 1.0 took 53,620 placed cells, 6,836.65 um2 and 71.894 mW, and
# release 1.1 recovered them. Release 1.2 adds 44 spare groups of nine cells
# (396, tie cells included) and holds the rest to release 1.1's bounds. The
# count follows from the floorplan, and make -C flow spare_cells fails where
# the database holds another or the two goals disagree.
[[goal]]
figure = "placed_cells_without_spares"
value = "placed_cells - 396"
max = 51000

[[goal]]
figure = "spare_cells_pct"
value = "396 / placed_cells * 100"
max = 1.2

[[goal]]
figure = "cell_area_um2"
max = 6836.64

[[goal]]
figure = "power_mw"
max = 71.893

# HAND-OFF VIEWS
# make views writes them from the final database, an early and a late
# Liberty library for each mode and corner; the committed copies come from
# run 19's layout.
[[rebuilt]]
committed = "views/qsmp.lef"
built = "build/views/qsmp.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"
