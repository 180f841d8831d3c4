# a row far above the core grows the core area that the layout states
/^DIEAREA /a ROW ROW_extra CoreSite 4800 3000000 N DO 1431 BY 1 STEP 480 0 ;
