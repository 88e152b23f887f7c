# Final views and GDS of the top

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
puts "top_finish: wrote $out_dir/final.odb, final.def, final.v"

# Stream the GDS with the slices as instances of their own GDS
# Until the routed slice has a GDS, a trial may stream the slices as empty cells with SLICE_PLACEHOLDER=1.
# Such a GDS must not be signed off.
set slice_gds build/vdec_slice/$revision/final.gds
set allow_empty {fake.*}
set gds_files {}
foreach vt $vt_list {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
if {[file exists $slice_gds]} {
    lappend gds_files $slice_gds
    puts "top_finish: slices from $slice_gds"
} elseif {[info exists ::env(SLICE_PLACEHOLDER)]} {
    set allow_empty {fake.*|vdec_slice}
    puts "top_finish: WARNING $slice_gds is missing, the slices stay empty cells in this trial GDS"
} else {
    error "top_finish: $slice_gds is missing"
}
set lefs [concat $tech_lef $cell_lefs [ram_lefs] [block_lefs]]
exec klayout -zz -rd lyt=$platform_dir/KLayout/asap7.lyt -rd def_file=$out_dir/final.def \
    -rd top=$level -rd lef_files=[join [lmap file $lefs {file normalize $file}]] \
    -rd gds_files=[join [lmap file $gds_files {file normalize $file}]] -rd allow_empty=$allow_empty \
    -rd gds_file=$out_dir/final.gds -r flow/stream.py >@ stdout 2>@ stderr

# Extract and time both corners
extract_corners $out_dir/final.spef
read_constraints_on_spef $out_dir/final.spef
report_clock_skew
report_corners final
