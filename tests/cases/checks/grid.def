VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30240 ) ;
VIAS 5 ;
    - via1_2_8000_440_1_2_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
    - via2_3_8000_440_1_2_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;
    - via3_4_8000_440_1_2_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 2  ;
    - via4_5_8000_440_1_2_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;
    - via5_6_8000_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 3370 420  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -4000 -15120 ) ( 4000 15120 )
        + FIXED ( 30000 15120 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 60000 7560 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 22680 ) ( 60000 22680 )
      NEW TopMetal1 8000 + SHAPE STRIPE ( 30000 0 ) ( 30000 30240 )
      NEW Metal1 0 + SHAPE STRIPE ( 30000 7560 ) via1_2_8000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 30000 7560 ) via2_3_8000_440_1_2_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 30000 7560 ) via3_4_8000_440_1_2_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 30000 7560 ) via4_5_8000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 30000 7560 ) via5_6_8000_440_1_2_840_840
      NEW Metal1 0 + SHAPE STRIPE ( 30000 22680 ) via1_2_8000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 30000 22680 ) via2_3_8000_440_1_2_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 30000 22680 ) via3_4_8000_440_1_2_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 30000 22680 ) via4_5_8000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 30000 22680 ) via5_6_8000_440_1_2_840_840 ;
END SPECIALNETS
END DESIGN
