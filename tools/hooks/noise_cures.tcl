# Crosstalk cures

# Leave out the layout tool's buffering of nets that switching neighbours
# may slow. No sign-off limit asks for it, and at the top it put 42,374
# buffers on the bus wires at global route and overflowed the crossing.
set_signoff_parts -noise_cures 0
puts "noise cures: off"
