VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u_logic_a sg13g2_inv_1 + PLACED ( 1000 1000 ) N ;
    - u_logic_b sg13g2_inv_1 + PLACED ( 3000 1000 ) N ;
    - spare_f0_nand0 sg13g2_nand2_1 + PLACED ( 5000 1000 ) N ;
    - spare_f0_lo2 sg13g2_tielo + PLACED ( 7000 1000 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 9000 1000 ) N ;
END COMPONENTS
NETS 2 ;
    - n_a ( u_logic_a Y ) ( u_logic_b A )
      + USE SIGNAL + ROUTED Metal2 ( 1000 1000 ) ( * 1500 ) ;
    - spare_f0_lo2_net ( spare_f0_lo2 L_LO ) ( spare_f0_nand0 A ) ( spare_f0_nand0 B )
      + USE SIGNAL + ROUTED Metal2 ( 5000 1000 ) ( * 1500 ) ;
END NETS
END DESIGN
