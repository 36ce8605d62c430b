VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ucid_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12500 ) ;
COMPONENTS 1 ;
    - u_polar.u_psf ucid_psf + FIXED ( 5000 3000 ) N ;
END COMPONENTS
END DESIGN
