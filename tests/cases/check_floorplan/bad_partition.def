VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecr_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 154008 232200 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2812 BY 1 STEP 54 0 ;
ROW ROW_851 asap7sc7p5t 40014 230850 N DO 1296 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - ram0 fakeram_256x128 + FIXED ( 20844 62640 ) FN ;
    - ram1 fakeram_256x128 + FIXED ( 20844 146880 ) FN ;
    - ram2 fakeram_256x128 + FIXED ( 1080 62640 ) FN ;
    - ram3 fakeram_256x128 + FIXED ( 1080 146880 ) FN ;
    - ram4 fakeram_256x128 + FIXED ( 116424 62640 ) N ;
    - ram5 fakeram_256x128 + FIXED ( 116424 146880 ) N ;
    - ram6 fakeram_256x128 + FIXED ( 136188 62640 ) S ;
    - ram7 fakeram_256x128 + FIXED ( 130000 146880 ) N ;
    - stray BUFx2_ASAP7_75t_R + PLACED ( 38502 100170 ) N ;
END COMPONENTS
PINS 3 ;
    - act_in[0] + NET act_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 16 2448 ) N ;
    - act_out[0] + NET act_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 153992 2512 ) N ;
    - sc_valid + NET sc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 153996 100000 ) N ;
END PINS
NETS 3 ;
    - act_in[0] ( PIN act_in[0] ) ;
    - act_out[0] ( PIN act_out[0] ) ;
    - sc_valid ( PIN sc_valid ) + USE SIGNAL ;
END NETS
END DESIGN
