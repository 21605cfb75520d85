VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bobbin_tpf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 169830 ) ( 100000 169830 ) ( 100000 92610 ) ( 586240 92610 ) ( 586240 0 ) ;
COMPONENTS 9 ;
    - u_lane0 tpf_lane + FIXED ( 8640 2160 ) N ;
    - u_lane1 tpf_lane + FIXED ( 81000 2160 ) N ;
    - u_lane2 tpf_lane + FIXED ( 153360 2160 ) N ;
    - u_lane3 tpf_lane + FIXED ( 225720 2160 ) N ;
    - u_lane4 tpf_lane + FIXED ( 298080 2160 ) N ;
    - u_lane5 tpf_lane + FIXED ( 375440 2160 ) N ;
    - u_lane6 tpf_lane + FIXED ( 442800 2160 ) N ;
    - u_lane7 tpf_lane + FIXED ( 515160 2160 ) N ;
    - u_band_buf BUFx2_ASAP7_75t_L + PLACED ( 300000 70000 ) N ;
END COMPONENTS
END DESIGN
