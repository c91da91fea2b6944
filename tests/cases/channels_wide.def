VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bisf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 819292 366390 ) ;
COMPONENTS 8 ;
    - u_slice_0 bisf_slice + FIXED ( 42000 223290 ) N ;
    - u_slice_1 bisf_slice + FIXED ( 237814 223290 ) N ;
    - u_slice_2 bisf_slice + FIXED ( 437628 223290 ) N ;
    - u_slice_3 bisf_slice + FIXED ( 633442 223290 ) N ;
    - u_slice_4 bisf_slice + FIXED ( 633442 0 ) FS ;
    - u_slice_5 bisf_slice + FIXED ( 437628 0 ) FS ;
    - u_slice_6 bisf_slice + FIXED ( 237814 0 ) FS ;
    - u_slice_7 bisf_slice + FIXED ( 42000 0 ) FS ;
END COMPONENTS
END DESIGN
