# fails with: FAIL macro-power-case:known g_uplink[1].u_uplink_tx/u_fb_sram/u_macro B_CLK:
# one idle read-port edge of the second frame buffer with an unknown enable after the enables were known
$1 == "port" && $2 == "g_uplink[1].u_uplink_tx/u_fb_sram/u_macro" && $3 == "B_CLK" { $6 -= 1; $15 += 1 }
{ print }
