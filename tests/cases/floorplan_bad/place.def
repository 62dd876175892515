VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bayamo_tbp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 231120 155520 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4200 BY 1 STEP 54 0 ;
ROW ROW_559 asap7sc7p5t 2160 153090 FS DO 4200 BY 1 STEP 54 0 ;
COMPONENTS 29 ;
    - g_link\[0\].u_link.g_candidate\[0\].u_image.u_macro fakeram_256x64 + FIXED ( 22032 69360 ) N ;
    - g_link\[0\].u_link.g_candidate\[1\].u_image.u_macro fakeram_256x64 + FIXED ( 22032 111360 ) FN ;
    - g_link\[0\].u_link.g_candidate\[2\].u_image.u_macro fakeram_256x64 + FIXED ( 48768 69360 ) N ;
    - g_link\[0\].u_link.g_candidate\[3\].u_image.u_macro fakeram_256x64 + FIXED ( 48768 111360 ) N ;
    - g_link\[0\].u_link.g_candidate\[0\].u_desc.u_macro fakeram_32x46 + FIXED ( 26544 55968 ) N ;
    - g_link\[0\].u_link.g_candidate\[1\].u_desc.u_macro fakeram_32x46 + FIXED ( 32640 55968 ) N ;
    - g_link\[0\].u_link.g_candidate\[2\].u_desc.u_macro fakeram_32x46 + FIXED ( 48768 55970 ) N ;
    - g_link\[0\].u_link.g_candidate\[3\].u_desc.u_macro fakeram_32x46 + FIXED ( 54864 55968 ) FN ;
    - g_link\[0\].u_stager.count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 40000 80000 ) N ;
    - g_link\[0\].u_stager.count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 90000 20000 ) N ;
    - u_regs.scratch_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 30000 ) N ;
    - u_regs.scratch_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 40000 ) N ;
    - u_regs.ctrl_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 50000 ) N ;
    - g_link\[0\].u_psdu_pin.out_data\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 120000 10260 ) N ;
    - g_link\[0\].u_psdu_pin.skid_data_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 120000 59940 ) N ;
    - g_link\[1\].u_trigger.trig_data\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 140000 19980 ) N ;
    - g_link\[1\].u_trigger.trig_valid_buffer BUFx2_ASAP7_75t_R + PLACED ( 140000 80000 ) N ;
    - u_dma_if.g_link\[0\].u_beat_pin.out_data\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 100008 140130 ) N ;
    - u_dma_if.g_link\[1\].u_cmd_pin.out_data\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 206982 99900 ) N ;
    - u_dma_if.g_link\[2\].u_beat_pin.out_data\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 219996 90180 ) N ;
    - u_dma_if.g_link\[2\].u_cmd_pin.out_data\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 219996 40230 ) N ;
    - u_dma_if.g_link\[2\].u_beat_stage.out_data\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 9990 100170 ) N ;
    - g_link\[2\].u_link.u_stager.entry_length_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 150012 49950 ) N ;
    - g_link\[2\].u_link.u_stager.entry_length_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 160002 49950 ) N ;
    - g_link\[2\].u_desc_pin.out_valid$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 144990 52110 ) N ;
    - g_link\[2\].u_desc_pin.out_data\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 9990 45090 ) N ;
    - g_link\[2\].u_desc_pin.out_data\[40\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 9990 20250 ) N ;
    - u_regs.scratch_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 60000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -75609 ) ( 800 75609 )
        + FIXED ( 4596 77760 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -54 ) ( 12 54 )
        + PLACED ( 10000 54 ) N ;
    - phy0_trig_valid + NET phy0_trig_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 20000 ) N ;
    - dma2_tvalid + NET dma2_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -54 ) ( 20 54 )
        + PLACED ( 200000 155466 ) N ;
    - dma1_tready + NET dma1_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -54 ) ( 12 54 )
        + PLACED ( 60000 155466 ) N ;
    - qm0_desc_valid + NET qm0_desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 60000 ) N ;
    - debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 231086 60000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 30000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 140000 ) N ;
END PINS
END DESIGN
