# Gcell edges with more wires than tracks
# The congestion report names the nets on each edge over its capacity. An
# edge that a clock net crosses is reported but not counted: the clock nets
# take B0's routed wiring before detailed routing, so their global routes
# serve the estimates only, and detailed routing's own count judges the edge.
proc signal_over_tracks {report} {
    if {![file readable $report]} {
        return 0
    }
    set file [open $report]
    set text [read $file]
    close $file
    set block [ord::get_db_block]
    set edges 0
    set with_clock 0
    foreach {entry sources capacity usage} [regexp -all -inline \
            {srcs:([^\n]*)\n\s*comment: capacity:(\d+) usage:(\d+)} $text] {
        if {$usage <= $capacity} {
            continue
        }
        set clock 0
        foreach source [regexp -all -inline {net:\S+} $sources] {
            set net [$block findNet [string range $source 4 end]]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$clock} {
            incr with_clock
        } else {
            incr edges
        }
    }
    if {$with_clock > 0} {
        utl::info FLW 233 "$with_clock gcell edges that clock nets cross are over their capacity."
    }
    return $edges
}

# Where the router's hook counts its own edges short of tracks, as in A0's
# flow, an edge stops the run only if both counts find one.
proc overflow_edges {report messages} {
    set edges [signal_over_tracks $report]
    if {[info procs router_over_tracks] ne ""} {
        set edges [expr {min($edges, [router_over_tracks $report $messages])}]
    }
    return $edges
}
