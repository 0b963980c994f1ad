# check: check_scan_chains.py
# args: --def {case} --plan {cases}/two_chains.plan
# expect: FAIL scan_chains 25.0%
# about: chains of 4 and 5 flops, 25% apart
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
COMPONENTS 15 ;
    - tie_low TIELOx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - port_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - flop_0_0 SDFHx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - chain_inverter_0 INVx1_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
    - flop_0_1 SDFHx1_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - flop_0_2 SDFHx1_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
    - flop_0_3 SDFHx1_ASAP7_75t_L + PLACED ( 3240 2430 ) FS ;
    - port_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 4320 2430 ) FS ;
    - flop_1_0 SDFHx1_ASAP7_75t_L + PLACED ( 5400 2430 ) FS ;
    - chain_inverter_1 INVx1_ASAP7_75t_L + PLACED ( 6480 2430 ) FS ;
    - flop_1_1 SDFHx1_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
    - flop_1_2 SDFHx1_ASAP7_75t_L + PLACED ( 3240 2700 ) N ;
    - flop_1_3 SDFHx1_ASAP7_75t_L + PLACED ( 4320 2700 ) N ;
    - flop_1_4 SDFHx1_ASAP7_75t_L + PLACED ( 5400 2700 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 6480 2700 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 0 1000 ) E ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 0 1400 ) E ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 0 1800 ) E ;
    - hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 0 2200 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 0 2600 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 0 3000 ) E ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 0 3400 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 0 3800 ) E ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 0 4200 ) E ;
END PINS
NETS 18 ;
    - scan_in[0] ( PIN scan_in[0] ) ( port_buffer_0 A ) ;
    - chain_0_0 ( port_buffer_0 Y ) ( flop_0_0 SI ) ;
    - chain_0_inverted ( flop_0_0 QN ) ( chain_inverter_0 A ) ;
    - chain_0_1 ( chain_inverter_0 Y ) ( flop_0_1 SI ) ;
    - chain_0_2 ( flop_0_1 QN ) ( flop_0_2 SI ) ;
    - chain_0_3 ( flop_0_2 QN ) ( flop_0_3 SI ) ;
    - scan_out[0] ( flop_0_3 QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( port_buffer_1 A ) ;
    - chain_1_0 ( port_buffer_1 Y ) ( flop_1_0 SI ) ;
    - chain_1_inverted ( flop_1_0 QN ) ( chain_inverter_1 A ) ;
    - chain_1_1 ( chain_inverter_1 Y ) ( flop_1_1 SI ) ;
    - chain_1_2 ( flop_1_1 QN ) ( flop_1_2 SI ) ;
    - chain_1_3 ( flop_1_2 QN ) ( flop_1_3 SI ) ;
    - chain_1_4 ( flop_1_3 QN ) ( flop_1_4 SI ) ;
    - scan_out[1] ( flop_1_4 QN ) ( PIN scan_out[1] ) ;
    - clk ( PIN clk ) ( flop_0_0 CLK ) ( flop_0_1 CLK ) ( flop_0_2 CLK ) ( flop_0_3 CLK ) ( flop_1_0 CLK ) ( flop_1_1 CLK ) ( flop_1_2 CLK ) ( flop_1_3 CLK ) ( flop_1_4 CLK ) ;
    - scan_en ( PIN scan_en ) ( flop_0_0 SE ) ( flop_0_1 SE ) ( flop_0_2 SE ) ( flop_0_3 SE ) ( flop_1_0 SE ) ( flop_1_1 SE ) ( flop_1_2 SE ) ( flop_1_3 SE ) ( flop_1_4 SE ) ;
    - tie_low_net ( tie_low L ) ( flop_0_0 D ) ( flop_0_1 D ) ( flop_0_2 D ) ( flop_0_3 D ) ( flop_1_0 D ) ( flop_1_1 D ) ( flop_1_2 D ) ( flop_1_3 D ) ( flop_1_4 D ) ;
END NETS
END DESIGN
