# ----------------------------------------------------------------------------
# tests/cases/channels_port.lef               Outline-only partition abstract
# ----------------------------------------------------------------------------
# The partition's outline without pins, for the channel-width case.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sfl_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 57.24 BY 169.83 ;
END sfl_port

END LIBRARY
