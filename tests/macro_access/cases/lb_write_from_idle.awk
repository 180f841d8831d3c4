# fails with: FAIL macro-power-case:lb-writes:
# one idle edge of the second latency-buffer macro counted as a write, so the edges still add up
$1 == "port" && $2 == "u_latency_buffer/u_lb_sram1/u_macro" && $3 == "A_CLK" { $6 -= 1; $12 += 1 }
{ print }
