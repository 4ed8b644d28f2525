# dcn_top ports

# Drivers and loads
# The session that writes the top's timing views leaves the drivers out, since write_timing_model would fold their
# delay into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Transition limit on every pin
# The slices' timing views carry no transition limit on their pins, while the slice's own input buffers behind
# them have the kit's 320 ps at SS. Without a limit of the design's own, the flow and sign-off read none at the
# slices' inputs, where nets from the spine reached 0.53 ns on the layout of run top-signoff-5.
set_max_transition 320 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, since their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# Count port budgets from the mean clock arrival at the registers
# Flat timing reads the slices' registers as well, which would move the mean. It defines flat_port_reference,
# which picks the register by the same rule among the top's own registers, so that its budgets keep this
# reference.
source /opt/signoff/sdc.tcl
if {[llength [info procs ::flat_port_reference]]} {
  set core_arrival [::flat_port_reference core_clk]
  set axil_arrival [::flat_port_reference axil_clk]
} else {
  set core_arrival [at_mean_arrival core_clk]
  set axil_arrival [at_mean_arrival axil_clk]
}

# Tile, weight and offset streams
set stream_inputs [get_ports -filter "direction == input" {s_tile_* s_wgt_* s_off_*}]
set stream_outputs [get_ports {s_tile_tready s_wgt_tready s_off_tready}]
set_input_delay {*}$core_arrival -max 450 $stream_inputs
set_input_delay {*}$core_arrival -min 0 $stream_inputs
set_output_delay {*}$core_arrival -max 450 $stream_outputs
set_output_delay {*}$core_arrival -min 0 $stream_outputs

# AXI4-Lite control and interrupt
set control_inputs [get_ports -filter "direction == input" {s_axil_*}]
set control_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$axil_arrival -max 900 $control_inputs
set_input_delay {*}$axil_arrival -min 0 $control_inputs
set_output_delay {*}$axil_arrival -max 900 $control_outputs
set_output_delay {*}$axil_arrival -min 0 $control_outputs

# Results stream
set_input_delay {*}$core_arrival -max 400 [get_ports m_res_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports m_res_tready]
set_output_delay {*}$core_arrival -max 400 [get_ports -filter "direction == output" {m_res_*}]
set_output_delay {*}$core_arrival -min 0 [get_ports -filter "direction == output" {m_res_*}]

# Pass-through bus
set_input_delay {*}$core_arrival -max 550 [get_ports {pt_in_*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {pt_in_*}]
set_output_delay {*}$core_arrival -max 550 [get_ports {pt_out_*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {pt_out_*}]

# Scan ports
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_arrival -max 3000 $scan_inputs
set_input_delay {*}$core_arrival -min 0 $scan_inputs
set_output_delay {*}$core_arrival -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]

# Resets
# Give each asynchronous reset a zero input delay on its own clock, so that the port counts as constrained.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock axil_clk 0 [get_ports axil_rst_n]
# Bound every path from the resets to one core_clk period in place of a budget: the outside asserts them at any
# time. The bound also covers the direct path from each synchroniser's clear to the handshake outputs.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n axil_rst_n}]
# Drop hold from the resets for the same reason: they have no timing relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n axil_rst_n}]
