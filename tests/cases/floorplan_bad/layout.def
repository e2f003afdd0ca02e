VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN redstart_dpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1778 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 97740 N DO 1778 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 52160 N DO 500 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - g_bank\[0\].u_bank.u_signature.u_ram fakeram_256x64 + FIXED ( 10000 10000 ) N ;
    - g_bank\[0\].u_bank.u_meta.u_ram fakeram7_256x34 + FIXED ( 38720 10000 ) N ;
    - g_bank\[1\].u_bank.u_signature.u_ram fakeram_256x64 + FIXED ( 50000 55000 ) W ;
    - g_bank\[1\].u_bank.u_meta.u_ram fakeram7_256x34 + FIXED ( 80000 55000 ) N + HALO 1000 0 0 0 ;
    - u_core_reset_sync.stage_first DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 80000 ) N ;
END COMPONENTS
PINS 3 ;
    - dat_fil_valid + NET dat_fil_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20016 99958 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 90012 ) N ;
    - flt_data_err + NET flt_data_err + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60012 99958 ) N ;
END PINS
END DESIGN
