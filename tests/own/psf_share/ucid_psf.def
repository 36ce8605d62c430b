VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ucid_psf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 4000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 128 BY 1 STEP 54 0 ;
END DESIGN
