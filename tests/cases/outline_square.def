# ----------------------------------------------------------------------------
# tests/cases/outline_square.def              Square, nearly empty partition
# ----------------------------------------------------------------------------
# The die is 100 x 100 um with a 1.08 um band, and three cells stand in the
# core, so scripts/check_outline.tcl must fail on both aspect and utilization.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfl_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 98650 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_inv INVx1_ASAP7_75t_R + PLACED ( 50004 1080 ) N ;
- u_buf BUFx2_ASAP7_75t_R + PLACED ( 50004 98650 ) FS ;
END COMPONENTS
END DESIGN
