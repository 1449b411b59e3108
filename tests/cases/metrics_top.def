VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 340000 420000 ) ;
ROW ROW_0 asap7sc7p5t 6000 10000 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_port0 frp_port + FIXED ( 6000 216000 ) N ;
    - u_port1 frp_port + FIXED ( 6000 10000 ) N ;
    - u_port4 frp_port + FIXED ( 172064 216000 ) FN ;
    - u_port5 frp_port + FIXED ( 172064 10000 ) FN ;
    - stage_a DFFHQNx1_ASAP7_75t_SL + PLACED ( 160000 20000 ) N ;
    - stage_b INVx1_ASAP7_75t_SL + PLACED ( 160000 30000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 162000 40000 ) N ;
    - logic_a NAND2x1_ASAP7_75t_R + PLACED ( 164000 50000 ) N ;
END COMPONENTS
END DESIGN
