# ============================================================================
# routing.tcl  Routing capacity, congestion and the router's own checks
# ============================================================================

# Metal1 holds the rails and the pins, and Metal2 the way into them, so both
# lose most of their capacity to global routing; the upper layers keep nearly
# all of theirs. The detailed router then has room at every pin and finishes
# in about half the time of an even cut.
proc set_routing_capacity {} {
    set_global_routing_layer_adjustment Metal1 0.80
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
}

# Markers of the router's own checker over the whole design, written to
# the report; a clean design leaves it empty
proc routing_markers {report} {
    drt::check_drc -output_file $report
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# Global route with its overflow: the tracks over capacity in the router's
# final report, and the gcell edges short of tracks. The router writes its
# congestion report only when an edge is short, so an old copy is removed
# first, and the final report must be found in the captured log.
proc routed_overflow {report args} {
    global build_dir
    file delete -force $report
    set capture $build_dir/[file rootname [file tail $report]].log
    utl::teeFileBegin $capture
    global_route {*}$args -verbose -congestion_report_file $report
    utl::teeFileEnd
    set channel [open $capture]
    set text [read $channel]
    close $channel
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical tracks]} {
        error "global route: no final congestion report in $capture"
    }
    # A full route logs the edges short of tracks after each round; an
    # incremental one logs none, and its congestion report lists them
    set short [regexp -all -inline {(\d+) edges short of tracks} $text]
    if {[llength $short] > 0} {
        set edges [lindex $short end]
    } elseif {[file exists $report]} {
        set channel [open $report]
        set edges [regexp -all -line {^violation type: .* congestion} [read $channel]]
        close $channel
    } else {
        set edges 0
    }
    list $tracks $edges
}
