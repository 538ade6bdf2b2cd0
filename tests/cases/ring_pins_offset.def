VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ring_pins_offset ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 8 ;
    - ring_in[0] + NET ring_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -160 -16 ) ( 160 16 )
        + FIXED ( 160 4000 ) N ;
    - ring_in[1] + NET ring_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -160 -16 ) ( 160 16 )
        + FIXED ( 160 4192 ) N ;
    - ring_in[2] + NET ring_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -160 -16 ) ( 160 16 )
        + FIXED ( 160 4384 ) N ;
    - ring_in[3] + NET ring_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -160 -16 ) ( 160 16 )
        + FIXED ( 160 4576 ) N ;
    - ring_out[0] + NET ring_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -160 -16 ) ( 160 16 )
        + FIXED ( 19840 4000 ) N ;
    - ring_out[1] + NET ring_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -160 -16 ) ( 160 16 )
        + FIXED ( 19840 4192 ) N ;
    - ring_out[2] + NET ring_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -160 -16 ) ( 160 16 )
        + FIXED ( 19840 4448 ) N ;
    - ring_out[3] + NET ring_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -160 -16 ) ( 160 16 )
        + FIXED ( 19840 4576 ) N ;
END PINS
END DESIGN
