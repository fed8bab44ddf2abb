# Hand-off views of the finished block at one corner: LEF abstract, Liberty model, netlist and parasitics.
source [file join [file dirname [file normalize [info script]]] settings.tcl]

set corner $::env(VIEW_CORNER)
set view_dir [file normalize $::env(VIEW_DIR)]
file mkdir $view_dir

# SESSION
# One corner a session, so that each Liberty view has that corner's delays alone.
read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs [dict get $::corners $corner]] $::macro_libs] {
  read_liberty $lib
}
read_db $::pnr_dir/6_final.odb
set_wire_values
set ::clock_tree_built 1
# The constraints without their port drivers: the drivers are the chip's, not the block's, and would go into
# every arc of the model.
read_sdc $::env(VIEW_SDC)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $view_dir/$::top.$corner.spef

# VIEWS
write_timing_model -library_name ${::top}_$corner $view_dir/$::top.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::top.lef
  write_verilog -remove_cells [concat $::fill_masters $::tap_master] $view_dir/$::top.v
}
