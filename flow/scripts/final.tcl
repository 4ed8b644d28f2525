# Final database, netlist and parasitics

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl

set reports $::env(STAGE_REPORTS)
set final [file rootname $::env(STAGE_OUTPUT)]
set level_dir $::env(FLOW_DIR)/$::env(DESIGN_NAME)
if {[file exists $level_dir/pre_final.tcl]} {
  source $level_dir/pre_final.tcl
}

# Connect and check the supplies of every cell
global_connect
check_supplies $block {VDD VSS}

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $::env(STAGE_OUTPUT)
write_def $final.def
# Leave out fill, decap and tap cells, which have no logic; the database's masters are matched, since the
# Liberty views name no decap or tap cell.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]] ||
        [string match {TAPCELL*} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final.v

# Extract, with the kit's one set of rules for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $final.spef
}
set_propagated_clock [all_clocks]

# Report setup and hold at each corner
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area
