# Mirror receive bank vc0_even so that its pins face east, away from its logic
s/^\(    - u_rx_buffer\.u_bank_vc0_even\.u_macro fakeram_256x128 + [A-Z]* ( [0-9]* [0-9]* )\) [A-Z]* ;/\1 FN ;/
