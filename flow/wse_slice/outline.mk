# Slice outline, from the first synthesis at 56% utilization and 1:1.6

export SLICE_WIDTH = 168.912
export SLICE_HEIGHT = 267.840
