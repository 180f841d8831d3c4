# fails with: frame buffers above the derandomizers' channels
s/(u_fb_sram\\\/u_macro RM_IHPSG13_2P_256x16_c2_bm_bist \+ FIXED \( )[0-9]+/\1784800/
