# Turn the VDD supply group back into a signal input, as write_timing_model lists it
/^    pg_pin("VDD") {$/,/^    }$/c\
    pin("VDD") {\
      direction : input;\
      capacitance : 0.0000;\
    }
