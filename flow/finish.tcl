source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage 5_route

# FINAL VIEWS
save_stage 6_final
write_verilog $pnr_dir/6_final.v
write_verilog -include_pwr_gnd $pnr_dir/6_final_pg.v

# GDS
# The RAMs are abstracts with no layout of their own and stay empty cells.
set gds_files [lmap vt $vt_tags {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
exec klayout -zz \
  -rd def=$pnr_dir/6_final.def \
  -rd out=$pnr_dir/6_final.gds \
  -rd top=$top \
  -rd tech=$platform/KLayout/asap7.lyt \
  -rd lefs=[join [concat [list $tech_lef] $cell_lefs $macro_lefs]] \
  -rd gds=[join $gds_files] \
  -rd allow_empty=fake.* \
  -r $flow_dir/merge_gds.py >@ stdout 2>@ stderr
