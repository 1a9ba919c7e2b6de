# Reads a global-route log of laypnr and prints one line for each full
# global route: its total overflow, and whether every overflowing gcell edge
# still has free tracks (the overflow is against the capacity left after the
# layer adjustments, GRT-9010). Exits 1 if any route overflows the tracks
# themselves, or if the log holds no route at all.
/GRT-9010/ { spare = ($0 ~ /all have free tracks/) }
/GRT-0096/ { report = 1; next }
report && /^Total/ {
    report = 0
    routes++
    overflow = $NF
    if (overflow == 0) {
        print "route " routes ": overflow 0"
    } else if (spare) {
        print "route " routes ": overflow " overflow " against the adjusted capacity, every such edge with free tracks"
    } else {
        print "route " routes ": overflow " overflow " beyond the free tracks"
        failed = 1
    }
    spare = 0
}
END {
    if (!routes) {
        print "no global route report in the log"
        exit 1
    }
    exit failed
}
