# Slice global route setup

# Keep less of M6 in reserve than of the other layers. The floorplan makes
# only two of every three M6 tracks, so each pair of the slice's own tracks
# has a free track beside it and the router can fill them. With the
# platform's 25% held back, the few nets that cross an SRAM, where M6 is the
# only horizontal layer, overflowed by a track.
set_global_routing_layer_adjustment M6 0.10

# Keep the router to the floorplan's tracks
source $::env(GLOBAL_ROUTE_TRACKS_TCL)
