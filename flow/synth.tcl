# Synthesis

yosys -import
package require json

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/platform.tcl
source flow/$level/synthesis.tcl

# Collect the RTL
# Behavioural RAM models under rtl/models are for simulation only.
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set rtl_files {}
foreach file [dict get $design files] {
    if {![string match rtl/models/* $file]} {
        lappend rtl_files $file
    }
}
puts "synth: $level from [llength $rtl_files] RTL files"

# Read cells and RAMs as black boxes
set synth_libs [corner_libs slow L]
foreach lib [concat [corner_libs slow $vt_list] [ram_libs]] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set slang_args [list -D SYNTHESIS --ignore-assertions --top $level]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $level

# Elaborate and flatten
synth -top $level -flatten -booth -run :fine
opt_clean -purge

# Gate wide enable registers
# clockgate acts only on fine-grained flops, so the registers are split into them first. A reset that
# overrides the enable would be lost behind a closed gate, so dfflegalize moves every reset below the
# enable and ORs it into the enable, which opens the gate during reset. scan_swap.tcl later ties each
# gate's SE to scan_en.
if {$synth_clock_gate_width > 0} {
    simplemap t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$sdffce
    dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFFE_PP_ 01 -cell \$_SDFFCE_PP?P_ 01 -cell \$_SDFFCE_PN?P_ 01
    tee -q -o $out_dir/clock_gate.txt clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE \
        -min_net_size $synth_clock_gate_width
    set handle [open $out_dir/clock_gate.txt]
    set gate_log [read $handle]
    close $handle
    if {![regexp {Converted (\d+) FFs} $gate_log -> gated_flops] || $gated_flops == 0} {
        error "FLOW FAIL: clockgate gated no register"
    }
    puts "synth: clockgate gated $gated_flops flops"
}

# Map to gates
synth -top $level -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# Keep register names
# Flops are named after the wire they drive, so that equivalence pairs them with the RTL's registers.
splitnets
yosys rename -wire {t:$_DFF*} {t:$_SDFF*} {t:$_DFFE*} {t:$_SDFFE*} {t:$_SDFFCE*}

# Map flops to scan-capable cells
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0] {*}$dont_use_args
opt

# Map logic for delay at the slow corner
setundef -zero
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set abc_libs {}
foreach lib $synth_libs {
    lappend abc_libs -liberty $lib
}
abc -script flow/abc.script {*}$abc_libs {*}$dont_use_args -constr $constraint_file -D $synth_period_ps
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Report and write
tee -o $out_dir/synth_check.txt check
set stat_libs {}
foreach lib [concat [corner_libs slow $vt_list] [ram_libs]] {
    lappend stat_libs -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
