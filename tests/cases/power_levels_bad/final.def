VERSION 5.8 ;
DESIGN gd_engine ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
