# A lane floorplan that breaks its targets: the floorplan check must reject it.
# Use: python3 scripts/check_floorplan.py --level lane --config flow/lane/config.mk --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --floorplan tests/cases/floorplan_bad_lane.def --placed tests/cases/floorplan_bad_lane.def (exits 1)
# Faults: u_bank1 in R0 (pins away from the engine), a cell inside u_bank0's halo, bcast_ready
# on the west edge, mag_valid apart from the rest of mag_, no soft strips, no supply straps, and a core at 13%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rmi_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1400000 1700000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2875 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1680000 FS DO 2875 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
- u_bank0.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 10080 1491000 ) N ;
- u_bank1.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 10080 11340 ) N ;
- engine_reg sg13g2_dfrbpq_1 + PLACED ( 400000 1485000 ) N ;
- engine_gate sg13g2_nand2_1 + PLACED ( 900000 600000 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1399640 20000 ) N ;
- mag_valid + NET mag_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1399640 21680 ) N ;
- hyp_we + NET hyp_we + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1399640 23360 ) N ;
- mag_ready + NET mag_ready + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1399640 25040 ) N ;
- bcast_ready + NET bcast_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 30000 ) N ;
END PINS
END DESIGN
