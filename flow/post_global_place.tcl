# Timing-driven placement adds repair buffers with no supply connection, and
# the checks after global placement need every cell on the grid.
global_connect
