VERSION 5.8 ;
DESIGN cell_growth_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
END DESIGN
