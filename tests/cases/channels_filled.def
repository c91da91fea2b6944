VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bisf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 815292 366390 ) ;
COMPONENTS 9 ;
    - u_slice_0 bisf_slice + FIXED ( 42000 223290 ) N ;
    - u_slice_1 bisf_slice + FIXED ( 237814 223290 ) N ;
    - u_slice_2 bisf_slice + FIXED ( 433628 223290 ) N ;
    - u_slice_3 bisf_slice + FIXED ( 629442 223290 ) N ;
    - u_slice_4 bisf_slice + FIXED ( 629442 0 ) FS ;
    - u_slice_5 bisf_slice + FIXED ( 433628 0 ) FS ;
    - u_slice_6 bisf_slice + FIXED ( 237814 0 ) FS ;
    - u_slice_7 bisf_slice + FIXED ( 42000 0 ) FS ;
    - spine_buffer BUFx2_ASAP7_75t_R + PLACED ( 229986 250110 ) N ;
END COMPONENTS
END DESIGN
