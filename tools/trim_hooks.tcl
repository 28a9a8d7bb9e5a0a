# MARKER REPAIR
# The router's own repair of the markers that detailed routing leaves, with
# the count that remains.
proc route_mend {} {
    return [finish_route]
}

# HOLD REPAIR
# Repair of the ends that miss the margin, leaving every other end as it is.
proc repair_hold_ends {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
