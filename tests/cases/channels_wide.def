# ----------------------------------------------------------------------------
# tests/cases/channels_wide.def               Partition row with a wide channel
# ----------------------------------------------------------------------------
# The eight slots of the top stand 10 um apart except S3 to S4, which is
# 16 um, so scripts/check_channels.tcl must fail on u_port6 to u_port2.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 553920 294830 ) ;
COMPONENTS 8 ;
- u_port0 sfl_port + FIXED ( 10000 6000 ) N ;
- u_port7 sfl_port + FIXED ( 77240 6000 ) N ;
- u_port1 sfl_port + FIXED ( 144480 6000 ) N ;
- u_port6 sfl_port + FIXED ( 211720 6000 ) N ;
- u_port2 sfl_port + FIXED ( 284960 6000 ) N ;
- u_port5 sfl_port + FIXED ( 352200 6000 ) N ;
- u_port3 sfl_port + FIXED ( 419440 6000 ) N ;
- u_port4 sfl_port + FIXED ( 486680 6000 ) N ;
END COMPONENTS
END DESIGN
