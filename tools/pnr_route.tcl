# laypnr's count of global route overflow

# laypnr names the gcell edges that exceed the reserve alone, with free tracks
# left, in GRT-9010, and those with more wires than tracks in GRT-9014. Only
# the second stop the run; the first stay in the congestion report.
proc over_tracks {report messages} {
    if {[regexp {GRT-9014\] (\d+)} $messages -> edges]} {
        return $edges
    }
    return 0
}
