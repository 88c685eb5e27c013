VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN terrapin_lar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 10800 0 ) ( 10800 10800 ) ( 0 10800 ) ( 0 21600 ) ( 21600 21600 ) ( 21600 0 ) ;
ROW ROW_0 asap7sc7p5t 12960 2160 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 12960 2430 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 12960 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 13230 FS DO 320 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u1 INVx1_ASAP7_75t_SL + PLACED ( 12960 2160 ) N ;
    - u2 INVx1_ASAP7_75t_SL + PLACED ( 13122 2160 ) N ;
    - u3 NAND2x1_ASAP7_75t_SL + PLACED ( 13284 2160 ) N ;
    - u4 NOR2x1_ASAP7_75t_SL + PLACED ( 13500 2160 ) N ;
    - u5 BUFx2_ASAP7_75t_SL + PLACED ( 13716 2160 ) N ;
    - u6 BUFx2_ASAP7_75t_SL + PLACED ( 2160 12960 ) N ;
    - u7 INVx1_ASAP7_75t_R + PLACED ( 2592 12960 ) N ;
    - u8 INVx1_ASAP7_75t_L + PLACED ( 2808 12960 ) N ;
    - u9 DFFHQNx1_ASAP7_75t_R + PLACED ( 3024 12960 ) N ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 2160 13230 ) FS ;
END COMPONENTS
END DESIGN
