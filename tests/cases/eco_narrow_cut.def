VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kenema ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 6 ;
    - via1_narrow + VIARULE via1Array + CUTSIZE 160 160 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 250 250 + ENCLOSURE 50 125 5 50 + ROWCOL 1 10 ;
    - via2_stack + VIARULE via2Array + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 10 ;
    - via3_stack + VIARULE via3Array + CUTSIZE 190 190 + LAYERS Metal3 Via3 Metal4 + CUTSPACING 220 220 + ENCLOSURE 50 5 5 50 + ROWCOL 1 10 ;
    - via4_stack + VIARULE via4Array + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5 + CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 10 ;
    - via5_stack + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 100 100 530 420 + ROWCOL 1 4 ;
    - via6_crossing + VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 + CUTSPACING 1060 1060 + ENCLOSURE 570 500 500 570 + ROWCOL 2 2 ;
END VIAS
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 20000 0 ) ( 20000 100000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 70000 0 ) ( 70000 100000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 20000 ) ( 100000 20000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 70000 ) ( 100000 70000 )
      NEW Metal1 0 + SHAPE STRIPE ( 70000 10000 ) via1_narrow
      NEW Metal2 0 + SHAPE STRIPE ( 70000 10000 ) via2_stack
      NEW Metal3 0 + SHAPE STRIPE ( 70000 10000 ) via3_stack
      NEW Metal4 0 + SHAPE STRIPE ( 70000 10000 ) via4_stack
      NEW Metal5 0 + SHAPE STRIPE ( 70000 10000 ) via5_stack
      NEW TopMetal1 0 + SHAPE STRIPE ( 70000 70000 ) via6_crossing ;
    - VSS + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 50000 ) ( 100000 50000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 45000 0 ) ( 45000 100000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 95000 0 ) ( 95000 100000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 45000 ) ( 100000 45000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 95000 ) ( 100000 95000 ) ;
END SPECIALNETS
END DESIGN
