# Turn receive bank vc0_even back to its LEF orientation, so that its pins face west
s/^\(    - u_rx_buffer\.u_bank_vc0_even\.u_macro fakeram_256x128 + [A-Z]* ( [0-9]* [0-9]* )\) [A-Z]* ;/\1 N ;/
