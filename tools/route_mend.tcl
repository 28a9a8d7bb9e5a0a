# The router's own repair of the markers that detailed routing leaves, with
# the count that remains.
proc route_mend {} {
    return [finish_route]
}
