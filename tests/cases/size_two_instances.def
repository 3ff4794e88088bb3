VERSION 5.8 ;
DESIGN tiny ;
COMPONENTS 2 ;
- a RM_IHPSG13_1P_64x64_c2_bm_bist + PLACED ( 0 0 ) N ;
- b sg13g2_inv_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
