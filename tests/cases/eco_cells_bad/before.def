VERSION 5.8 ;
DESIGN qps ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_a.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_b.q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - scan_net ( u_b.q$_DFF_P_ QN ) ( u_a.q\[0\]$_DFF_P_ SI ) ;
END NETS
END DESIGN
