# Spare check case: a block holding two copies of spare_case, one N and one FS
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 80000 ) ;
COMPONENTS 3 ;
    - u_partition0 spare_case + FIXED ( 100000 50000 ) N ;
    - u_partition1 spare_case + FIXED ( 100000 0 ) FS ;
    - u_partition0_clock_delay_0 BUFx2_ASAP7_75t_R + PLACED ( 80028 30240 ) N ;
END COMPONENTS
END DESIGN
