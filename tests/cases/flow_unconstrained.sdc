# Functional constraints without hclk

source $::env(ASCELLA_FLOW)/../constraints/func.sdc

# Drop the register clock, so that the AHB registers end no timed path
delete_clock [get_clocks hclk]
