set results $::env(HANDOFF_RESULTS)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)

proc stop {message} {
    puts "handoff: $message"
    exit 2
}

set database $results/6_final.odb
set spef $results/6_final.spef
foreach file [list $database $spef constraints/func.sdc] {
    if {![file isfile $file]} {
        stop "cannot read $file"
    }
}

# one corner a session, so that the model's arcs take no delay from another corner
source [file join [file dirname [info script]] corner_libraries.tcl]
if {[catch {read_corner_libraries $corner} process]} {
    stop $process
}
file mkdir $out
read_db $database

# the model is read against the integrator's own drivers, so the ports' driving
# cell is left out; it would otherwise be counted into every input arc
set text [read [open constraints/func.sdc]]
set model_sdc $out/kano_grd_model.sdc
set channel [open $model_sdc w]
puts $channel [regsub -all -line {^set_driving_cell .*$} $text {}]
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $spef
set_clock_latency -source 0 [all_clocks]

set name kano_grd_$process
write_timing_model -library_name $name -cell_name kano_grd $out/$name.lib
puts "handoff: $out/$name.lib"

# the abstract once, in the slow corner's session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/kano_grd.lef
    puts "handoff: $out/kano_grd.lef"
}
