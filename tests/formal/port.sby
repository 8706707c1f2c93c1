[tasks]
func_level0
func_level1
func_compare
scan
control_func
control_scan
alone

[options]
func_level0: mode prove
func_level1: mode prove
func_level1: depth 3
func_compare: mode prove
func_compare: depth 3
scan: mode prove
control_func: mode bmc
control_func: depth 400
control_scan: mode prove
alone: mode bmc
alone: depth 30
multiclock on

[engines]
func_level0: abc pdr
func_level1: smtbmc z3
func_compare: smtbmc z3
scan: abc pdr
control_func: abc bmc3
control_scan: abc pdr
alone: smtbmc z3

[script]
~alone: read_verilog -formal port_clocks.v port_timers.v
func_level0: read_slang -D TIMING -D LEVEL=0 -G SCAN=0 --top port_miter icg_model.sv qsmp_icg.sv qsmp_sync.sv qsmp_reset_sync.sv qsmp_clock_mux.sv qsmp_clkgen.sv qsmp_cfg_port.sv qsmp_cfg_port_96.sv port_miter.sv
func_level1: read_slang -D TIMING -D LEVEL=1 -G SCAN=0 --top port_miter icg_model.sv qsmp_icg.sv qsmp_sync.sv qsmp_reset_sync.sv qsmp_clock_mux.sv qsmp_clkgen.sv qsmp_cfg_port.sv qsmp_cfg_port_96.sv port_miter.sv
func_compare: read_slang -D LEVEL=2 -G SCAN=0 --top port_miter icg_model.sv qsmp_icg.sv qsmp_sync.sv qsmp_reset_sync.sv qsmp_clock_mux.sv qsmp_clkgen.sv qsmp_cfg_port.sv qsmp_cfg_port_96.sv port_miter.sv
scan: read_slang -D LEVEL=2 -G SCAN=1 --top port_miter icg_model.sv qsmp_icg.sv qsmp_sync.sv qsmp_reset_sync.sv qsmp_clock_mux.sv qsmp_clkgen.sv qsmp_cfg_port.sv qsmp_cfg_port_96.sv port_miter.sv
control_func: read_slang -D LEVEL=2 -G SCAN=0 --top port_miter icg_model.sv qsmp_icg.sv qsmp_sync.sv qsmp_reset_sync.sv qsmp_clock_mux.sv qsmp_clkgen.sv qsmp_cfg_port.sv qsmp_cfg_port_control.sv port_miter.sv
control_scan: read_slang -D LEVEL=2 -G SCAN=1 --top port_miter icg_model.sv qsmp_icg.sv qsmp_sync.sv qsmp_reset_sync.sv qsmp_clock_mux.sv qsmp_clkgen.sv qsmp_cfg_port.sv qsmp_cfg_port_control.sv port_miter.sv
alone: read_slang --top port_alone qsmp_sync.sv qsmp_cfg_port.sv qsmp_cfg_port_96.sv port_alone.sv
setundef -zero
~alone: prep -top port_miter
alone: prep -top port_alone

[files]
src/port_clocks.v
src/port_timers.v
src/icg_model.sv
src/qsmp_icg.sv
src/qsmp_sync.sv
src/qsmp_reset_sync.sv
src/qsmp_clock_mux.sv
src/qsmp_clkgen.sv
src/qsmp_cfg_port.sv
src/qsmp_cfg_port_96.sv
src/qsmp_cfg_port_control.sv
src/port_miter.sv
src/port_alone.sv
