# Supply connections

# Connect the supplies of the port, repair and timing buffers added since the power grid.
global_connect
