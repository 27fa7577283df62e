# Top global route setup

# Keep the router to the floorplan's tracks, so that over the slices it uses
# only the M6 tracks that their abstract leaves open
source $::env(GLOBAL_ROUTE_TRACKS_TCL)

# Repair the routed wires for timing and the limits alone
source $::env(NOISE_CURES_TCL)
