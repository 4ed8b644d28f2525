# Slew of the pass-through input legs with other drivers at the west neighbour
# Times the top's sign-off netlist and extraction at SS, func mode, with the constraints' BUFx2 at every input
# and then with each other driving cell on pt_in_* alone, and reports the worst slew at the loads of those
# ports. The constraints keep the BUFx2; this only tells the integrator what a stronger neighbour gives.
# Usage: sta -no_init -exit scripts/leg_drivers.tcl (TOP_RUN, SLICE_VIEWS and LEG_DRIVERS may be set; LEG_NETLIST,
# LEG_SPEF and LEG_VARS time another netlist and extraction, such as that of the legs' judgement, flow/dcn_top/legs.tcl)

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set top_run [setting TOP_RUN build/signoff/dcn_top]
set slice_views [setting SLICE_VIEWS build/flow/dcn_slice/views]
set drivers [setting LEG_DRIVERS {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L}]
set netlist [setting LEG_NETLIST $top_run/layout/final.v]
set spef [setting LEG_SPEF $top_run/parasitics/SS.spef]
set limit 320.0

source [setting LEG_VARS build/flow/dcn_top/orfs/objects/asap7/dcn_top/base/vars.tcl]
foreach lib [concat $::env(WC_NLDM_LIB_FILES) [lsearch -all -inline -not $::env(ADDITIONAL_LIBS) */dcn_slice*] \
    $slice_views/dcn_slice_slow.lib] {
  read_liberty $lib
}
read_verilog $netlist
link_design dcn_top
read_spef $spef
set ::clock_tree_built 1
read_sdc flow/constraints/dcn_top.func.sdc
read_sdc flow/constraints/dcn_top.ports.sdc
set_propagated_clock [all_clocks]

# The loads of the pass-through inputs: their port buffers' input pins
set ports [get_ports pt_in_*]
set loads [get_pins -of_objects [get_nets pt_in_*] -filter "direction == input"]
if {[llength $loads] != [llength $ports]} {
  puts "LEG DRIVERS FAIL: [llength $ports] ports but [llength $loads] loads"
  exit 1
}
foreach driver $drivers {
  set_driving_cell -lib_cell $driver -pin Y $ports
  set worst 0
  set worst_pin ""
  set over 0
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} { incr over }
  }
  puts [format "LEG DRIVER %s: worst slew %.1f ps at %s, %d of %d legs over %.0f ps" $driver $worst $worst_pin \
    $over [llength $loads] $limit]
}
