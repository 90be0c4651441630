# A lane-level layout with broken scan chains: the chain check must reject it.
# Use: python3 scripts/check_chains.py --def tests/cases/scan_bad_lane.def --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --chains 5 (exits 1)
# Faults: two chains where five are due, chains of 3 and 2 flops (20% above the mean), a 290 um
# link from f0 to f1, a change from clk to cfg_clk between f1 and f2 with no lockup latch, a lockup
# latch on another clock than its launching flop, chain 1 leaving without a lockup latch, and
# f5 on no chain with its SCE unconnected.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_bad_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 8 ;
    - f0 sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) N ;
    - f1 sg13g2_sdfrbpq_1 + PLACED ( 300000 11340 ) N ;
    - f2 sg13g2_sdfrbpq_1 + PLACED ( 300000 30240 ) N ;
    - l0 sg13g2_dllrq_1 + PLACED ( 300000 49140 ) N ;
    - t0 sg13g2_tiehi + PLACED ( 310080 49140 ) N ;
    - f3 sg13g2_sdfrbpq_1 + PLACED ( 50400 49140 ) N ;
    - f4 sg13g2_sdfrbpq_1 + PLACED ( 60480 49140 ) N ;
    - f5 sg13g2_sdfrbpq_1 + PLACED ( 100320 98280 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 400000 10000 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 400000 12000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PLACED ( 400000 14000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 400000 16000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PLACED ( 400000 18000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 400000 20000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 400000 22000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 400000 380000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 400000 382000 ) N ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( l0 GATE_N ) ( f3 CLK ) ( f4 CLK ) ( f5 CLK ) + USE SIGNAL ;
    - cfg_clk ( PIN cfg_clk ) ( f2 CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( f0 RESET_B ) ( f1 RESET_B ) ( f2 RESET_B ) ( f3 RESET_B ) ( f4 RESET_B ) ( f5 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SCE ) ( f1 SCE ) ( f2 SCE ) ( f3 SCE ) ( f4 SCE ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SCD ) + USE SIGNAL ;
    - n0 ( f0 Q ) ( f1 SCD ) + USE SIGNAL ;
    - n1 ( f1 Q ) ( f2 SCD ) + USE SIGNAL ;
    - n2 ( f2 Q ) ( l0 D ) + USE SIGNAL ;
    - high ( t0 L_HI ) ( l0 RESET_B ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( l0 Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f3 SCD ) + USE SIGNAL ;
    - n3 ( f3 Q ) ( f4 SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( f4 Q ) + USE SIGNAL ;
    - n5 ( f5 Q ) + USE SIGNAL ;
END NETS
END DESIGN
