# Sample output pin on the south edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lichinga_sjm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1598400 2079000 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 3246 BY 1 STEP 480 0 ;
PINS 3 ;
    - sample_in[0] + NET sample_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 728700 ) N ;
    - sample_in[1] + NET sample_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 735420 ) N ;
    - sample_out[0] + NET sample_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 799200 360 ) N ;
END PINS
NETS 3 ;
    - sample_in[0] ( PIN sample_in[0] ) + USE SIGNAL ;
    - sample_in[1] ( PIN sample_in[1] ) + USE SIGNAL ;
    - sample_out[0] ( PIN sample_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
