# Tie the scan enable of the first scan flop in the netlist low
0,/\.SE(/s/\.SE([^)]*)/.SE(1'b0)/
