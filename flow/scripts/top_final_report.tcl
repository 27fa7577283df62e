# Top final report setup

# Give M8 and M9, which carry the supply mesh, the resistance of the
# extraction rules. The platform leaves it out, and the supply analysis of
# the final report stops on the grid without it.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
