# Bad input for scripts/check_tm2_spacing.py --def tests/cases/final_tm2_bad.def: 16 um straps 4 um apart over 200 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 16000 + SHAPE STRIPE ( 50000 50000 ) ( 250000 50000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 16000 + SHAPE STRIPE ( 50000 70000 ) ( 250000 70000 )
      NEW TopMetal2 16000 + SHAPE STRIPE ( 50000 150000 ) ( 250000 150000 ) ;
END SPECIALNETS
END DESIGN
