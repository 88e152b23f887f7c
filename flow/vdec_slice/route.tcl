# Slice routing settings

# Global route
# Every layer keeps a quarter of its tracks back for the detailed router, as the platform does.
# A revision may set its own.
if {![info exists layer_adjustments]} {
    set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
}
# The router runs up to 100 iterations to clear overflow, against its default of 50. The overflow sits on the
# pending buffer's 256 read pins, which fill every M4 track over 12.3 um of its east edge: slice-base-make-8
# cleared it only in a third round, after the router had dropped the clock's wide spacing, and the tree with
# one flop moved (commit 3d25ba4) still had 5 gcells one track over after 50 iterations, and none after 65.
set congestion_iterations 100

# Ties and slew repair before routing
# Slew is repaired 20% under the limit on the global-route estimate, so that the extracted wires stay under it.
set tie_separation 2.0
set route_slew_margin 20

# Detailed route
# The router stops after 40 iterations. Past 50, a stubborn-tile iteration on one via marker between two of
# the pending buffer's read pins ran over an hour without an end, twice (slice-base-make-5).
set route_iterations 40

# Fill
# The filler must match the threshold implant of the cells beside a gap, so each flavour gets its own.
set fill_cells {}
foreach vt {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
