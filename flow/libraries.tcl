# Cell libraries of lcal

# Name one version of each library
# The kit ships SIMPLE_RVT at FF in two versions, 211120 and 250407, which
# define the same cells. Read together, the later one gave the FF delays,
# while sign-off reads 211120 alone. Every corner reads these versions, the
# set that sign-off reads, in this order: LVT first, since the first
# library read gives the flops and clock buffers and wins name ties.
set library_families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set library_flavors {LVT RVT SLVT}

# List the cell libraries of one corner
# The tag is SS, TT or FF. Exactly one file must match each family,
# flavor and version, or the corner's list is not the one that was meant.
proc corner_libraries {platform_dir tag} {
    global library_families library_flavors
    set libraries {}
    foreach flavor $library_flavors {
        foreach {family version} $library_families {
            set pattern $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${tag}_nldm_${version}.lib*
            set found [glob -nocomplain $pattern]
            if {[llength $found] != 1} {
                error "libraries: [llength $found] files match $pattern, expected one"
            }
            lappend libraries [lindex $found 0]
        }
    }
    return $libraries
}
