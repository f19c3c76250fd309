VERSION 5.8 ;
DESIGN rtmr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 170120 237600 ) ;
END DESIGN
