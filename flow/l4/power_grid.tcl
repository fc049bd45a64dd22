source [file join [file dirname [info script]] .. scripts power_grid.tcl]

# DENSER UPPER GRID
# A derivative die is narrower than the bump pitch allows for three bump
# columns per rail, and a bank may sit under a single M7 pair. A second set
# of M7, M8 and M9 straps halfway between the first halves the spreading
# resistance above M6.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 6.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 16.2 -offset 10.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 16.2 -offset 10.1
