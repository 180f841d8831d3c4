# fails with: u_lb_sram1/u_macro at (100.320
# the middle latency buffer one site west of release 1.2's place, which the other macro checks allow
s/(u_lb_sram1\\\/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED \( )100800 /\1100320 /
