# ============================================================================
# eco3_load.tcl  Routed database of ECO 3 from the spliced DEF
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib routing.tcl]
source [file join [file dirname [info script]] .. lib eco.tcl]

if {![info exists ::env(ECO_SPLICED)] || ![file exists $::env(ECO_SPLICED)]} {
    error "eco3 load: ECO_SPLICED names no DEF"
}
read_def $::env(ECO_SPLICED)
set block [ord::get_db_block]
source $build_dir/5_eco3_start.tcl

set channel [open $build_dir/5_eco3_nets.txt]
set listed [split [string trim [read $channel]] \n]
close $channel

# ---------------------------------------------------------------- checks
# Every start cell in its place with its master, no cell more, and only the
# listed nets with other pins, each of them routed
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]
        || [dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
if {[llength $moved] > 0 || [dict size $start_places] != [llength [$block getInsts]]} {
    error "eco3 load: [llength $moved] cells moved, changed or appeared, first [lrange $moved 0 4]"
}
set changed {}
dict for {name pins} [connection_snapshot] {
    if {![dict exists $start_connections $name] || [dict get $start_connections $name] ne $pins} {
        lappend changed $name
    }
}
if {[lsort $changed] ne [lsort $listed]} {
    error "eco3 load: nets with other pins ([llength $changed]) are not the listed ones ([llength $listed])"
}
foreach name $listed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        error "eco3 load: $name has no wires"
    }
}

set violations [routing_markers $build_dir/5_route_drc.rpt]
set antennas   [check_antennas -report_file $build_dir/5_route_antenna.rpt]
puts "eco3 load: [llength $listed] nets changed, $violations routing violations, $antennas antenna nets"
write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def
