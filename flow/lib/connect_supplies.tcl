# Supply connections

# Connect the cells that placement and repair added to the supply nets
global_connect
