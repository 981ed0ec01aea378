# Supply connection of new cells

# Connect the buffers that placement and repair added, since only the floorplan ran global_connect.
global_connect
