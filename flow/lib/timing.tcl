# ============================================================================
# timing.tcl  Slack summaries by unit
# ============================================================================

# The unit of a pin is its register's module path, or "port" for a port
proc pin_unit {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    set inst [string map {\\ ""} $inst]
    set dot [string last . $inst]
    if {$dot < 0} {
        return top
    }
    return [string range $inst 0 [expr {$dot - 1}]]
}

# Worst setup slack and the count of missing endpoints for each pair of
# start and end units, over the worst paths of every endpoint.
proc report_unit_slack {{count 2000}} {
    set worst {}
    set misses {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                          -sort_by_slack] {
        set slack [get_property $path_end slack]
        set key [list [pin_unit [get_property $path_end startpoint]] [pin_unit [get_property $path_end endpoint]]]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
        if {$slack < 0} {
            dict incr misses $key
        }
    }
    puts [format "%-44s %-44s %9s %7s" "from unit" "to unit" "slack ns" "misses"]
    foreach entry [lsort -real -index 1 [lmap {key slack} $worst {list $key $slack}]] {
        lassign $entry key slack
        lassign $key from to
        set missed [expr {[dict exists $misses $key] ? [dict get $misses $key] : 0}]
        puts [format "%-44s %-44s %9.3f %7d" $from $to $slack $missed]
    }
}
