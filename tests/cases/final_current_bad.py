# Bad input for scripts/check_current_density.py: python3 tests/cases/final_current_bad.py DIR writes DIR/bad.def and DIR/VDD.current.csv, with one rail over its limit and one segment off the grid
import sys
from pathlib import Path

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

(folder / "bad.def").write_text("""VERSION 5.8 ;
DESIGN current_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 ) ;
END SPECIALNETS
END DESIGN
""")

# 1 mA along a 0.44 um rail is 2.3 mA/um against 1 mA/um; the last segment lies on no wire
(folder / "VDD.current.csv").write_text("""Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
Metal1,10.0000,10.0000,Metal1,20.0000,10.0000,1.000e-03
Metal2,50.0000,20.0000,Metal2,50.0000,30.0000,1.000e-05
Metal1,10.0000,30.0000,Metal1,20.0000,30.0000,1.000e-06
""")
print(f"wrote {folder}/bad.def and {folder}/VDD.current.csv")
