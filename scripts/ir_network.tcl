# Resistive network of one supply net in SPICE, with the resistances and instance power of sign-off's IR run
# openroad -no_init -exit -threads 1 scripts/ir_network.tcl (IR_ODB, IR_SIGNOFF_DIR, IR_NET, IR_OUT)
set signoff_ir $::env(IR_SIGNOFF_DIR)/ir
set net_name $::env(IR_NET)
set out_dir $::env(IR_OUT)
file mkdir $out_dir
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet and cut resistances and instance power, as sign-off's own script
# for this net sets them
set script_file $signoff_ir/$net_name.tcl
if {![file readable $script_file]} {
    puts "ir_network: $script_file is missing"
    exit 1
}
set stream [open $script_file]
set text [read $stream]
close $stream
if {![regexp {set ::so::ohms \[list ([^\n]+)\]\n} $text -> ohms_text]
        || ![regexp {set ::so::watts \[list ([^\n]+)\]\n} $text -> watts_text]
        || ![regexp {set ::so::volts "([0-9.]+)"} $text -> volts]} {
    puts "ir_network: no resistances, power or supply in $script_file"
    exit 1
}
foreach {layer ohms} [eval list $ohms_text] {
    [$tech findLayer $layer] setResistance $ohms
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $volts
    }
    if {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}
set watts [eval list $watts_text]
set count 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
        incr count
    }
}
if {$count != [dict size $watts]} {
    puts "ir_network: power for [dict size $watts] instances, $count found in $::env(IR_ODB)"
    exit 1
}

# The solver's own figure, then the network. write_pg_spice stops with
# map::at after the first current sinks. The resistors come before them and
# are complete, which scripts/ir_split.py shows by solving them and meeting
# sign-off's voltage at every terminal.
analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv
catch {write_pg_spice -net $net_name $out_dir/$net_name.sp} message
puts "ir_network: write_pg_spice ended with: $message"
if {![file exists $out_dir/$net_name.sp]} {
    puts "ir_network: no network written"
    exit 1
}
puts "ir_network: $out_dir/$net_name.sp written, power on $count instances"
