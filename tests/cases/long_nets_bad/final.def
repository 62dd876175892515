VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bayamo_tbp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 217728 146880 ) ;
PINS 8 ;
    - axil_arvalid + NET axil_arvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 20556 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 16 73440 ) N ;
    - phy0_psdu_data[0] + NET phy0_psdu_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30012 12 ) N ;
    - phy1_trig_data[0] + NET phy1_trig_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60012 12 ) N ;
    - phy1_trig_data[3] + NET phy1_trig_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -16 ) ( 16 16 )
        + PLACED ( 60336 16 ) N ;
    - phy2_psdu_ready + NET phy2_psdu_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 150012 12 ) N ;
    - qm2_desc_data[35] + NET qm2_desc_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 52500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 16 144432 ) N ;
END PINS
NETS 9 ;
    - axil_arvalid ( PIN axil_arvalid ) ( input8045 A ) + USE SIGNAL
      + ROUTED M3 ( 45 20556 ) ( * 20601 )
      NEW M2 ( 45 20601 ) ( 2565 * )
      NEW M3 ( 45 20556 ) VIA34
      NEW M2 ( 45 20601 ) VIA23
      NEW M1 ( 2565 20601 ) VIA12
      NEW M4 ( 45 20556 ) ( 12 * )
      NEW M4 ( 45 20556 ) RECT ( 0 -12 39 12 )  ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M6 ( 16 73440 ) ( 9000 * )
      NEW M5 ( 9000 73440 ) ( * 72900 )
      NEW M4 TAPER ( 9000 72900 ) ( 9045 * )
      NEW M5 ( 9000 73440 ) VIA56
      NEW M4 ( 9000 72900 ) VIA45 ;
    - net4410 ( input8045 Y ) ( u_axil.arvalid_q D ) + USE SIGNAL
      + ROUTED M2 ( 2601 20601 ) ( 3969 * )
      NEW M1 ( 2601 20601 ) VIA12
      NEW M1 ( 3969 20601 ) VIA12 ;
    - phy0_psdu_data[0] ( PIN phy0_psdu_data[0] ) ( output8800 Y ) + USE SIGNAL
      + ROUTED M5 ( 30012 12 ) ( * 41000 )
      NEW M5 ( 30012 41000 ) VIA45 ;
    - phy1_trig_data[0] ( PIN phy1_trig_data[0] ) ( input8500 A ) + USE SIGNAL
      + ROUTED M5 ( 60012 12 ) ( * 2300 )
      NEW M4 ( 60012 2300 ) ( 60093 * )
      NEW M5 ( 60012 2300 ) VIA45
      NEW M3 ( 60093 2300 ) VIA34 ;
    - phy1_trig_data[3] ( PIN phy1_trig_data[3] ) ( hold14002 A ) + USE SIGNAL
      + ROUTED M7 ( 60336 16 ) ( * 120000 ) ( 63336 * )
      NEW M6 ( 63336 120000 ) VIA67
      NEW M6 MASK 1 ( 63336 120000 ) ( * 120450 0 )
      NEW M5 ( 63336 120450 ) RECT ( -12 -28 12 -15 )
      NEW M5 ( 63336 120450 ) ( * 120466 ) VIA45 ;
    - phy2_psdu_ready ( PIN phy2_psdu_ready ) ( rebuffer7001 A ) + USE SIGNAL
      + ROUTED M5 ( 150012 12 ) ( * 95000 )
      NEW M4 ( 150012 95000 ) ( 150060 * )
      NEW M5 ( 150012 95000 ) VIA45
      NEW M3 ( 150060 95000 ) VIA34 ;
    - qm2_desc_data[35] ( PIN qm2_desc_data[35] ) ( rebuffer5937 A ) + USE SIGNAL
      + ROUTED M4 ( 12 52500 ) ( 39 * )
      NEW M5 ( 39 52500 ) ( * 52524 )
      NEW M6 ( 39 52524 ) ( 80940 * )
      NEW M5 ( 80940 52524 ) ( * 57600 )
      NEW M4 ( 80940 57600 ) ( 80970 * )
      NEW M4 ( 39 52500 ) VIA45
      NEW M5 ( 39 52524 ) VIA56
      NEW M5 ( 80940 52524 ) VIA56
      NEW M4 ( 80940 57600 ) VIA45
      NEW M3 ( 80970 57600 ) VIA34 ;
    - scan_in[1] ( PIN scan_in[1] ) ( input8700 A ) ( rebuffer10660 A ) + USE SIGNAL
      + ROUTED M6 ( 16 144432 ) ( 3300 * )
      NEW M5 ( 3300 144432 ) ( * 144000 )
      NEW M6 ( 3300 144432 ) ( 51000 * )
      NEW M6 ( 3300 144432 ) VIA56
      NEW M5 ( 3300 144000 ) VIA45
      NEW M5 ( 51000 144432 ) VIA56 ;
END NETS
END DESIGN
