# Synthesis of ddr5_einj to ASAP7 (yosys -c flow/synth.tcl)
yosys -import
source flow/settings.tcl

set rtl_files $::env(RTL_FILES)
set lib_copy_dir $build_dir/lib
file mkdir $lib_copy_dir

# Slow-corner Liberty, unpacked for ABC
set synth_libs {}
foreach vt $vt_list {
    foreach name [dict get $corner_libs ss] {
        set source $lib_dir/asap7sc7p5t_[string map [list VT ${vt}VT] $name]
        set copy $lib_copy_dir/[file rootname [file tail $source]]
        if {[file extension $source] ne ".gz"} {
            set copy $lib_copy_dir/[file tail $source]
        }
        if {![file exists $copy]} {
            exec gzip -dcf $source > $copy
        }
        lappend synth_libs $copy
    }
}
set flop_lib [lsearch -inline $synth_libs "*SEQ_[lindex $vt_list 0]VT_SS*"]

set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

# Cells and macros as black boxes
foreach lib [concat $synth_libs $macro_libs] {
    read_liberty -lib $lib
}

# RTL
foreach file $rtl_files {
    read_verilog -defer $file
}
hierarchy -check -top $design

# No state machine recoding. A one-hot recode drops the codes that the RTL's
# default arms cover, and a flop that powers up in the all-zero code then
# never leaves it (the AHB bridge in run r06). It also keeps the registers'
# names for the netlist-to-RTL comparison.
synth -top $design -flatten -noabc -nofsm
opt -purge

# Registers are named after their Q nets so that equivalence and the scan
# stitch can find them by name
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops first, then logic
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver_cell"
puts $file "set_load $abc_load_ff"
close $file
set liberty_args {}
foreach lib $synth_libs {
    lappend liberty_args -liberty $lib
}
abc -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

# Clean-up and constants
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
check -assert -mapped

# Reports
tee -o $build_dir/synth_check.txt check
tee -q -o $build_dir/synth_stat.txt stat {*}$liberty_args
tee -q -o $build_dir/synth_stat.json stat -json {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# Summary: macros have no area in the cell libraries, so the area is the
# standard cells' alone
set stat [read [open $build_dir/synth_stat.json]]
regexp {"area":\s+([0-9.]+)} $stat -> cell_area
regexp {"num_cells_by_type": \{([^\}]*)\}} $stat -> by_type
set counts [dict create cells 0 flops 0 macros 0 R 0 L 0 SL 0]
foreach {- type count} [regexp -all -inline {"([^"]+)":\s+([0-9]+)} $by_type] {
    if {$type in $macro_masters} {
        dict incr counts macros $count
        continue
    }
    dict incr counts cells $count
    if {[string match $flop_pattern $type]} {
        dict incr counts flops $count
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $type -> vt
    dict incr counts $vt $count
}
set cells [dict get $counts cells]
set summary [format "cells %d\nflops %d\nmacros %d\ncell_area_um2 %.2f\nvt_mix_pct R %.1f L %.1f SL %.1f" \
    $cells [dict get $counts flops] [dict get $counts macros] $cell_area \
    [expr {100.0 * [dict get $counts R] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]
set file [open $build_dir/synth_summary.txt w]
puts $file $summary
close $file
puts "synth summary\n$summary"
