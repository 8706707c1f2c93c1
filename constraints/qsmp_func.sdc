source /opt/signoff/sdc.tcl

# CLOCKS

create_clock -name clk_core -period 1000 [get_ports clk_core]

# The divider gates are open for one core cycle in two or four, so each
# divided clock is high for the first half of that core cycle.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 5} [get_pins u_clkgen/div2_gate/gate/GCLK]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 9} [get_pins u_clkgen/div4_gate/gate/GCLK]

# clk_east is clk_div2 forwarded to the receiver, so its latency runs from the
# gate output through the forwarding buffers to the port.
create_generated_clock -name clk_east -source [get_pins u_clkgen/div2_gate/gate/GCLK] \
  -master_clock clk_div2 -divide_by 1 [get_ports clk_east]

create_clock -name clk_ring -period 20000 [get_ports clk_ring]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks {clk_div2 clk_east}]
set_clock_uncertainty -setup 120 [get_clocks clk_div4]
set_clock_uncertainty -setup 600 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [all_clocks]

# CLOCK TRANSITION

set_max_transition 60 -clock_path [all_clocks]

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Both macros have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x21 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x21 */fakeregfile_128x64}]

# MODE

# Functional mode selects clk_ring at the ring clock mux and leaves the
# divider gates to their enables.
set_case_analysis 0 [get_ports scan_mode]

# Shift is off in functional mode. QSMP_SCAN_FREE=1 in the flow leaves scan_en
# free instead, so that the shift paths get hold repair at the core clock.
if {!([info exists ::env(QSMP_SCAN_FREE)] && $::env(QSMP_SCAN_FREE))} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT ENVIRONMENT

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set adc_ports [get_ports {adc_data[*] adc_valid}]
set east_ports [get_ports {east_data[*] east_valid east_block[*] east_alarm}]
set ring_in_ports [get_ports {ring_in_data[*] ring_in_valid}]
set ring_out_ports [get_ports {ring_out_data[*] ring_out_valid}]
set scan_in_ports [get_ports {scan_en scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]

set_load 4 $adc_ports
set_load 10 $east_ports
set_load 10 [get_ports clk_east]
set_load 4 $ring_in_ports
set_load 4 $ring_out_ports
set_load 4 $scan_out_ports

# WEST ADC PORT

set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 400 $adc_ports
set_input_delay {*}$core_outside -min 0 $adc_ports

# EAST OUTPUT PORT

set div2_outside [at_mean_arrival clk_div2]
set_output_delay {*}$div2_outside -max 1000 $east_ports
set_output_delay {*}$div2_outside -min 0 $east_ports

# The receiver captures east_* with clk_east, and nothing above ties clk_east
# at its port to the clock of the east registers. These checks count from
# clk_east itself, so setup fails if the forwarded clock leads the data by
# more than the channel allows and hold fails if it lags the registers' clock.
set_output_delay -clock clk_east -max 1000 -add_delay $east_ports
set_output_delay -clock clk_east -min 0 -add_delay $east_ports

# NORTH RING PORTS

set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 10000 $ring_in_ports
set_input_delay {*}$ring_outside -min 0 $ring_in_ports
set_output_delay {*}$ring_outside -max 10000 $ring_out_ports
set_output_delay {*}$ring_outside -min 0 $ring_out_ports

# SOUTH SCAN PORTS

# The scan ports carry no data in functional mode. They keep the core period
# with the tester's 40% at each end, so that every endpoint stays timed.
set_input_delay {*}$core_outside -max 400 $scan_in_ports
set_input_delay {*}$core_outside -min 0 $scan_in_ports
set_output_delay {*}$core_outside -max 400 $scan_out_ports
set_output_delay {*}$core_outside -min 0 $scan_out_ports

# RESETS

# rst_core_n and rst_ring_n are asynchronous and reach only the first stage of
# their reset synchronizers. The zero input delay on each synchronizer's clock
# keeps that stage a timed endpoint, and the bound below replaces its setup
# check, so only the wire delay counts, as for a ring crossing.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$ring_outside 0 [get_ports rst_ring_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# RING CROSSINGS

# clk_ring is asynchronous to the core clocks. Every crossing ends on a
# two flip-flop synchronizer or carries ring data held by the handshake, so
# only the wire delay is bounded and there is no hold relation.
set core_clocks [get_clocks {clk_core clk_div2 clk_div4}]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_ring] -to $core_clocks
set_max_delay -ignore_clock_latency 1000 -from $core_clocks -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks clk_ring]
