# Cells that placement added (port and repair buffers) join the supplies.
global_connect
