# Sample output of phase 1 at the south end of the east edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lichinga_sjm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1565760 2037420 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 3178 BY 1 STEP 480 0 ;
PINS 26 ;
    - sample_in[0] + NET sample_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 728700 ) N ;
    - sample_in[1] + NET sample_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 734580 ) N ;
    - sample_in[2] + NET sample_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 740880 ) N ;
    - sample_in[3] + NET sample_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 746760 ) N ;
    - sample_in[4] + NET sample_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 752640 ) N ;
    - sample_in[5] + NET sample_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 758520 ) N ;
    - sample_in[6] + NET sample_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 764400 ) N ;
    - sample_in[7] + NET sample_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 770700 ) N ;
    - sample_in[8] + NET sample_in[8] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 776580 ) N ;
    - sample_in[9] + NET sample_in[9] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 782460 ) N ;
    - sample_in[10] + NET sample_in[10] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 788340 ) N ;
    - sample_in[11] + NET sample_in[11] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 794220 ) N ;
    - sample_in[12] + NET sample_in[12] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 800520 ) N ;
    - sample_out[12] + NET sample_out[12] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1565400 728700 ) N ;
    - sample_out[0] + NET sample_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1565400 734580 ) N ;
    - sample_out[1] + NET sample_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1565400 740880 ) N ;
    - sample_out[2] + NET sample_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1565400 746760 ) N ;
    - sample_out[3] + NET sample_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1565400 752640 ) N ;
    - sample_out[4] + NET sample_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1565400 758520 ) N ;
    - sample_out[5] + NET sample_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1565400 764400 ) N ;
    - sample_out[6] + NET sample_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1565400 770700 ) N ;
    - sample_out[7] + NET sample_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1565400 776580 ) N ;
    - sample_out[8] + NET sample_out[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1565400 782460 ) N ;
    - sample_out[9] + NET sample_out[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1565400 788340 ) N ;
    - sample_out[10] + NET sample_out[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1565400 794220 ) N ;
    - sample_out[11] + NET sample_out[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1565400 800520 ) N ;
END PINS
NETS 26 ;
    - sample_in[0] ( PIN sample_in[0] ) + USE SIGNAL ;
    - sample_in[1] ( PIN sample_in[1] ) + USE SIGNAL ;
    - sample_in[2] ( PIN sample_in[2] ) + USE SIGNAL ;
    - sample_in[3] ( PIN sample_in[3] ) + USE SIGNAL ;
    - sample_in[4] ( PIN sample_in[4] ) + USE SIGNAL ;
    - sample_in[5] ( PIN sample_in[5] ) + USE SIGNAL ;
    - sample_in[6] ( PIN sample_in[6] ) + USE SIGNAL ;
    - sample_in[7] ( PIN sample_in[7] ) + USE SIGNAL ;
    - sample_in[8] ( PIN sample_in[8] ) + USE SIGNAL ;
    - sample_in[9] ( PIN sample_in[9] ) + USE SIGNAL ;
    - sample_in[10] ( PIN sample_in[10] ) + USE SIGNAL ;
    - sample_in[11] ( PIN sample_in[11] ) + USE SIGNAL ;
    - sample_in[12] ( PIN sample_in[12] ) + USE SIGNAL ;
    - sample_out[0] ( PIN sample_out[0] ) + USE SIGNAL ;
    - sample_out[1] ( PIN sample_out[1] ) + USE SIGNAL ;
    - sample_out[2] ( PIN sample_out[2] ) + USE SIGNAL ;
    - sample_out[3] ( PIN sample_out[3] ) + USE SIGNAL ;
    - sample_out[4] ( PIN sample_out[4] ) + USE SIGNAL ;
    - sample_out[5] ( PIN sample_out[5] ) + USE SIGNAL ;
    - sample_out[6] ( PIN sample_out[6] ) + USE SIGNAL ;
    - sample_out[7] ( PIN sample_out[7] ) + USE SIGNAL ;
    - sample_out[8] ( PIN sample_out[8] ) + USE SIGNAL ;
    - sample_out[9] ( PIN sample_out[9] ) + USE SIGNAL ;
    - sample_out[10] ( PIN sample_out[10] ) + USE SIGNAL ;
    - sample_out[11] ( PIN sample_out[11] ) + USE SIGNAL ;
    - sample_out[12] ( PIN sample_out[12] ) + USE SIGNAL ;
END NETS
END DESIGN
