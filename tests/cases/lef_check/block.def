VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 unit 0 0 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 unit 0 270 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 unit 0 540 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 unit 0 810 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_4 unit 0 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_5 unit 0 1350 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_6 unit 0 1620 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_7 unit 0 1890 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_8 unit 0 2160 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_9 unit 0 2430 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_10 unit 0 2700 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_11 unit 0 2970 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_12 unit 0 3240 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_13 unit 0 3510 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_14 unit 0 3780 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_15 unit 0 4050 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_16 unit 0 4320 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_17 unit 0 4590 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_18 unit 0 4860 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_19 unit 0 5130 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_20 unit 0 5400 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_21 unit 0 5670 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_22 unit 0 5940 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_23 unit 0 6210 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_24 unit 0 6480 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_25 unit 0 6750 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_26 unit 0 7020 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_27 unit 0 7290 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_28 unit 0 7560 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_29 unit 0 7830 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_30 unit 0 8100 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_31 unit 0 8370 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_32 unit 0 8640 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_33 unit 0 8910 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_34 unit 0 9180 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_35 unit 0 9450 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_36 unit 0 9720 N DO 370 BY 1 STEP 54 0 ;
TRACKS X 24 DO 416 STEP 48 LAYER M5 ;
TRACKS Y 24 DO 208 STEP 48 LAYER M4 ;
VIAS 1 ;
    - via8_9 + RECT M8 ( -800 -800 ) ( 800 800 ) + RECT V8 ( -20 -20 ) ( 20 20 ) + RECT M9 ( -800 -800 ) ( 800 800 ) ;
END VIAS
COMPONENTS 1 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + FIXED ( 4000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + FIXED ( 12000 5000 ) N ;
    - axi_rdata[0] + NET axi_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5004 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10008 9958 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5004 42 ) N ;
    - port_tx_valid[0] + NET port_tx_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 7008 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 4000 1000 ) ( 4000 9000 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 2000 ) ( 19000 2000 )
      NEW M8 0 + SHAPE STRIPE ( 4000 2000 ) via8_9 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 12000 1000 ) ( 12000 9000 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 8000 ) ( 19000 8000 )
      NEW M8 0 + SHAPE STRIPE ( 12000 8000 ) via8_9 ;
END SPECIALNETS
NETS 4 ;
    - axi_rdata[0] ( PIN axi_rdata[0] ) + USE SIGNAL
      + ROUTED M4 ( 0 5004 ) ( 600 * ) ;
    - core_clk ( PIN core_clk ) + USE CLOCK
      + ROUTED M5 ( 10008 9400 ) ( * 10000 ) ;
    - desc_valid ( PIN desc_valid ) + USE SIGNAL
      + ROUTED M5 ( 5004 0 ) ( * 600 ) ;
    - port_tx_valid[0] ( PIN port_tx_valid[0] ) + USE SIGNAL
      + ROUTED M4 ( 19400 7008 ) ( 20000 * ) ;
END NETS
END DESIGN
