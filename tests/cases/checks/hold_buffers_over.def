# check: check_hold_buffers.py
# args: --def {case}
# expect: FAIL hold_buffers
# about: four holdN buffers beside six flops, about a fifth of the cell area
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 6480 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 3240 2430 ) FS ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 4320 2430 ) FS ;
    - hold3 BUFx2_ASAP7_75t_L + PLACED ( 5400 2430 ) FS ;
    - hold4 BUFx2_ASAP7_75t_L + PLACED ( 6480 2430 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 0 1000 ) E ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ;
END NETS
END DESIGN
