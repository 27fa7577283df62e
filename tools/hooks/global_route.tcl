# Global route tracks

# Keep the router to the tracks that the floorplan made. Without the layout
# tool's option, an overfull region gets closer tracks on the upper layers,
# which would take the free M6 tracks.
append ::env(GLOBAL_ROUTE_ARGS) " -keep_to_tracks"
puts "global route tracks: $::env(GLOBAL_ROUTE_ARGS)"
