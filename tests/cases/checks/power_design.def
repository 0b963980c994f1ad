VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 1400 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - clock_trunk_root BUFx4_ASAP7_75t_SL + PLACED ( 20000 2160 ) N ;
    - u_core.u_gate.u_icg ICGx3_ASAP7_75t_SL + PLACED ( 21000 2160 ) N ;
    - u_core.u_tie TIEHIx1_ASAP7_75t_L + PLACED ( 22500 2160 ) N ;
    - u_core.r1 SDFHx1_ASAP7_75t_L + PLACED ( 2160 2430 ) N ;
    - u_core.r2 SDFHx1_ASAP7_75t_L + PLACED ( 10000 2430 ) N ;
    - u_core.r3 SDFHx1_ASAP7_75t_L + PLACED ( 12000 2430 ) N ;
    - u_bus.r4 SDFHx1_ASAP7_75t_R + PLACED ( 40000 2430 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 5000 2700 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 6000 2700 ) N ;
    - hold3 BUFx2_ASAP7_75t_L + PLACED ( 3000 2700 ) N ;
    - hold4 BUFx4_ASAP7_75t_L + PLACED ( 30000 2700 ) N ;
    - hold5 BUFx2_ASAP7_75t_L + PLACED ( 11000 2700 ) N ;
    - u_lsu.u_enable INVx1_ASAP7_75t_L + PLACED ( 50000 2700 ) N ;
    - u_lsu.u_ram.u_macro fakeram_256x64 + PLACED ( 58000 5000 ) N ;
    - output1 BUFx2_ASAP7_75t_L + PLACED ( 2500 2970 ) N ;
    - spare_A0_inv0 INVx1_ASAP7_75t_R + PLACED ( 30000 2970 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 2268 2160 ) N ;
END COMPONENTS
END DESIGN
