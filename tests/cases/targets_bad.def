VERSION 5.8 ;
DESIGN corby_ra ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - cell_2 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - cell_3 INVx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - cell_4 INVx1_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - cell_5 INVx1_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
    - cell_6 INVx1_ASAP7_75t_SL + PLACED ( 6000 0 ) N ;
    - cell_7 INVx1_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
    - cell_8 INVx1_ASAP7_75t_SL + PLACED ( 8000 0 ) N ;
    - cell_9 INVx1_ASAP7_75t_SL + PLACED ( 9000 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1000 270 ) N ;
END COMPONENTS
END DESIGN
