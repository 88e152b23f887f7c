# Final views and GDS

source flow/load.tcl
source flow/corners.tcl
source flow/$level/route.tcl
read_physical_views
load_corners $out_dir/eco_hold.odb
set ::clock_tree_built 1

# Write the database, DEF and netlist
# The netlist leaves out the cells that have no logic.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out_dir/final.v
puts "finish: wrote $out_dir/final.odb, final.def, final.v"

# Stream the GDS
# The RAMs have no layout in the kit and stay empty cells.
set lefs [concat $tech_lef $cell_lefs [ram_lefs]]
set gds_files {}
foreach vt $vt_list {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec klayout -zz -rd lyt=$platform_dir/KLayout/asap7.lyt -rd def_file=$out_dir/final.def \
    -rd top=$level -rd lef_files=[join [lmap file $lefs {file normalize $file}]] \
    -rd gds_files=[join $gds_files] -rd allow_empty=fake.* -rd gds_file=$out_dir/final.gds \
    -r flow/stream.py >@ stdout 2>@ stderr

# Extract and time both corners
extract_corners $out_dir/final.spef
read_constraints_on_spef $out_dir/final.spef
report_clock_skew
report_corners final
