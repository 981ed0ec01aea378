VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ascella_ll ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 426465 94770 ) ;
ROW ROW_0 asap7sc7p5t 1458 1080 N DO 7843 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1458 1350 FS DO 7843 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_rx_buffer.u_bank_vc0_even.u_macro fakeram_256x128 + FIXED ( 18972 76970 ) W ;
    u_rx_buffer.u_bank_vc0_odd.u_macro fakeram_256x128 + FIXED ( 120444 76970 ) W ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
