# Margins of the ECO stage, in ps

# Hold: leave 10 ps inside the block at every corner and mode
# Flat timing of a chip that holds a block reads hold inside the block 4 to 6 ps worse than the block read alone,
# because the chip's tree drives the block's clock pins with its own slew. The block therefore keeps that much
# above zero, with room for the ECO's own wires, which this session estimates from global routes.
set ::eco_hold_margin 10

# Setup: the small margin covers only the new wires of the ECO's own cells
set ::eco_setup_margin 3

# Slew and capacitance, in percent of the limits
set ::eco_slew_margin 5
set ::eco_cap_margin 5
