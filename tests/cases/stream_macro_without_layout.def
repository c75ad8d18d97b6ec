VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
COMPONENTS 2 ;
    - u_inverter INVx1_ASAP7_75t_L + PLACED ( 2160 2430 ) N ;
    - u_mem fakeram_256x64 + PLACED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
