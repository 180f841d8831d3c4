# fails with: FAIL macro-power-case:edges u_latency_buffer/u_lb_sram0/u_macro A_CLK:
# one write of the first latency-buffer macro lost
$1 == "port" && $2 == "u_latency_buffer/u_lb_sram0/u_macro" && $3 == "A_CLK" { $12 -= 1 }
{ print }
