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

# Gcell edges over their adjusted capacity, as the global router's
# congestion report lists them
proc congested_edges {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type: .* congestion} [read $channel]]
    close $channel
    return $count
}
