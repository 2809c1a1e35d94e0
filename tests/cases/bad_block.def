# Block that misses the cell, outline and clock targets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_block ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 19980 4050 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 370 BY 1 STEP 54 0 ;

COMPONENTS 43 ;
- clkbuf_0 BUFx2_ASAP7_75t_SL + PLACED ( 54 0 ) N ;
- clkbuf_1 BUFx2_ASAP7_75t_SL + PLACED ( 702 0 ) N ;
- clkbuf_2 BUFx2_ASAP7_75t_SL + PLACED ( 1350 0 ) N ;
- clkbuf_3 BUFx2_ASAP7_75t_SL + PLACED ( 1998 0 ) N ;
- clkbuf_4 BUFx2_ASAP7_75t_SL + PLACED ( 2646 0 ) N ;
- clkbuf_5 BUFx2_ASAP7_75t_SL + PLACED ( 3294 0 ) N ;
- clkbuf_6 BUFx2_ASAP7_75t_SL + PLACED ( 3942 0 ) N ;
- clkbuf_7 BUFx2_ASAP7_75t_SL + PLACED ( 4590 0 ) N ;
- clkbuf_8 BUFx2_ASAP7_75t_SL + PLACED ( 5238 0 ) N ;
- clkbuf_9 BUFx2_ASAP7_75t_SL + PLACED ( 5886 0 ) N ;
- clkbuf_10 BUFx2_ASAP7_75t_SL + PLACED ( 6534 0 ) N ;
- clkbuf_11 BUFx2_ASAP7_75t_SL + PLACED ( 7182 0 ) N ;
- clkbuf_12 BUFx2_ASAP7_75t_SL + PLACED ( 7830 0 ) N ;
- clkbuf_13 BUFx2_ASAP7_75t_SL + PLACED ( 8478 0 ) N ;
- clkbuf_14 BUFx2_ASAP7_75t_SL + PLACED ( 9126 0 ) N ;
- clkbuf_15 BUFx2_ASAP7_75t_SL + PLACED ( 9774 0 ) N ;
- clkbuf_16 BUFx2_ASAP7_75t_SL + PLACED ( 10422 0 ) N ;
- clkbuf_17 BUFx2_ASAP7_75t_SL + PLACED ( 11070 0 ) N ;
- clkbuf_18 BUFx2_ASAP7_75t_SL + PLACED ( 11718 0 ) N ;
- clkbuf_19 BUFx2_ASAP7_75t_SL + PLACED ( 12366 0 ) N ;
- clkbuf_20 BUFx2_ASAP7_75t_SL + PLACED ( 13014 0 ) N ;
- clkbuf_21 BUFx2_ASAP7_75t_SL + PLACED ( 13662 0 ) N ;
- clkbuf_22 BUFx2_ASAP7_75t_SL + PLACED ( 14310 0 ) N ;
- clkbuf_23 BUFx2_ASAP7_75t_SL + PLACED ( 14958 0 ) N ;
- clkbuf_24 BUFx2_ASAP7_75t_SL + PLACED ( 15606 0 ) N ;
- clkbuf_25 BUFx2_ASAP7_75t_SL + PLACED ( 16254 0 ) N ;
- clkbuf_26 BUFx2_ASAP7_75t_SL + PLACED ( 16902 0 ) N ;
- clkbuf_27 BUFx2_ASAP7_75t_SL + PLACED ( 17550 0 ) N ;
- clkbuf_28 BUFx2_ASAP7_75t_SL + PLACED ( 18198 0 ) N ;
- clkbuf_29 BUFx2_ASAP7_75t_SL + PLACED ( 18846 0 ) N ;
- hold1 BUFx2_ASAP7_75t_L + PLACED ( 54 1080 ) N ;
- hold2 BUFx2_ASAP7_75t_L + PLACED ( 702 1080 ) N ;
- hold3 BUFx2_ASAP7_75t_L + PLACED ( 1350 1080 ) N ;
- hold4 BUFx2_ASAP7_75t_L + PLACED ( 1998 1080 ) N ;
- hold5 BUFx2_ASAP7_75t_L + PLACED ( 2646 1080 ) N ;
- hold6 BUFx2_ASAP7_75t_L + PLACED ( 3294 1080 ) N ;
- hold7 BUFx2_ASAP7_75t_L + PLACED ( 3942 1080 ) N ;
- hold8 BUFx2_ASAP7_75t_L + PLACED ( 4590 1080 ) N ;
- hold9 BUFx2_ASAP7_75t_L + PLACED ( 5238 1080 ) N ;
- hold10 BUFx2_ASAP7_75t_L + PLACED ( 5886 1080 ) N ;
- ff_early DFFHQNx1_ASAP7_75t_L + PLACED ( 540 2160 ) N ;
- ff_late DFFHQNx1_ASAP7_75t_L + PLACED ( 18900 2160 ) N ;
- ff_fabric DFFHQNx1_ASAP7_75t_L + PLACED ( 9720 3240 ) N ;
END COMPONENTS

PINS 2 ;
- clk_shader + NET clk_shader + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 1890 ) E ;
- clk_fabric + NET clk_fabric + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 3510 ) E ;
END PINS

NETS 45 ;
- clk_shader ( PIN clk_shader ) ( clkbuf_0 A ) ;
- clock_1 ( clkbuf_0 Y ) ( clkbuf_1 A ) ( ff_early CLK ) ;
- clock_2 ( clkbuf_1 Y ) ( clkbuf_2 A ) ;
- clock_3 ( clkbuf_2 Y ) ( clkbuf_3 A ) ;
- clock_4 ( clkbuf_3 Y ) ( clkbuf_4 A ) ;
- clock_5 ( clkbuf_4 Y ) ( clkbuf_5 A ) ;
- clock_6 ( clkbuf_5 Y ) ( clkbuf_6 A ) ;
- clock_7 ( clkbuf_6 Y ) ( clkbuf_7 A ) ;
- clock_8 ( clkbuf_7 Y ) ( clkbuf_8 A ) ;
- clock_9 ( clkbuf_8 Y ) ( clkbuf_9 A ) ;
- clock_10 ( clkbuf_9 Y ) ( clkbuf_10 A ) ;
- clock_11 ( clkbuf_10 Y ) ( clkbuf_11 A ) ;
- clock_12 ( clkbuf_11 Y ) ( clkbuf_12 A ) ;
- clock_13 ( clkbuf_12 Y ) ( clkbuf_13 A ) ;
- clock_14 ( clkbuf_13 Y ) ( clkbuf_14 A ) ;
- clock_15 ( clkbuf_14 Y ) ( clkbuf_15 A ) ;
- clock_16 ( clkbuf_15 Y ) ( clkbuf_16 A ) ;
- clock_17 ( clkbuf_16 Y ) ( clkbuf_17 A ) ;
- clock_18 ( clkbuf_17 Y ) ( clkbuf_18 A ) ;
- clock_19 ( clkbuf_18 Y ) ( clkbuf_19 A ) ;
- clock_20 ( clkbuf_19 Y ) ( clkbuf_20 A ) ;
- clock_21 ( clkbuf_20 Y ) ( clkbuf_21 A ) ;
- clock_22 ( clkbuf_21 Y ) ( clkbuf_22 A ) ;
- clock_23 ( clkbuf_22 Y ) ( clkbuf_23 A ) ;
- clock_24 ( clkbuf_23 Y ) ( clkbuf_24 A ) ;
- clock_25 ( clkbuf_24 Y ) ( clkbuf_25 A ) ;
- clock_26 ( clkbuf_25 Y ) ( clkbuf_26 A ) ;
- clock_27 ( clkbuf_26 Y ) ( clkbuf_27 A ) ;
- clock_28 ( clkbuf_27 Y ) ( clkbuf_28 A ) ;
- clock_29 ( clkbuf_28 Y ) ( clkbuf_29 A ) ;
- clock_30 ( clkbuf_29 Y ) ( ff_late CLK ) ;
- clk_fabric ( PIN clk_fabric ) ( ff_fabric CLK ) ;
- fabric_q ( ff_fabric QN ) ( ff_fabric D ) ;
- late_q ( ff_late QN ) ( hold1 A ) ( ff_late D ) ;
- hold_1 ( hold1 Y ) ( hold2 A ) ;
- hold_2 ( hold2 Y ) ( hold3 A ) ;
- hold_3 ( hold3 Y ) ( hold4 A ) ;
- hold_4 ( hold4 Y ) ( hold5 A ) ;
- hold_5 ( hold5 Y ) ( hold6 A ) ;
- hold_6 ( hold6 Y ) ( hold7 A ) ;
- hold_7 ( hold7 Y ) ( hold8 A ) ;
- hold_8 ( hold8 Y ) ( hold9 A ) ;
- hold_9 ( hold9 Y ) ( hold10 A ) ;
- early_d ( hold10 Y ) ( ff_early D ) ;
- early_q ( ff_early QN ) ;
END NETS

END DESIGN
