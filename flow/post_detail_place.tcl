# Repair buffers have no supply connection until the final report connects
# them, and the checks after placement need every cell on the grid.
global_connect
