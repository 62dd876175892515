VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bayamo_tbp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 12 ;
    - FILLER_0_3 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3000 2160 ) N ;
    - FILLER_0_4 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 3108 2160 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - _002_ NAND2xp5_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - eco_fix_buffer_1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7000 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8000 2160 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9000 2160 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 10000 2160 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4000 2160 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 11000 2160 ) N ;
    - u_core.state$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 3240 ) FS ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - _000_ ( _002_ Y ) ( u_gate.u_icg ENA ) ( u_core.state$_DFF_P_ D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_gate.u_icg CLK ) + USE CLOCK ;
    - clk_gated ( u_gate.u_icg GCLK ) ( u_core.state$_DFF_P_ CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( _002_ A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_gate.u_icg SE ) ( u_core.state$_DFF_P_ SE ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( hold1 A ) + USE SIGNAL ;
    - net2 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - net3 ( hold2 Y ) ( u_core.state$_DFF_P_ SI ) + USE SIGNAL ;
    - state ( u_core.state$_DFF_P_ QN ) ( _002_ B ) ( scan_out_gate_0 A ) ( hold7 A ) ( eco_fix_buffer_1 A ) + USE SIGNAL ;
    - net4 ( hold7 Y ) + USE SIGNAL ;
END NETS
END DESIGN
