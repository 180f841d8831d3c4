# fails with: FAIL macro-power-case: build/macro_power/cases/cut_line.txt:
# the data toggles of the third latency-buffer macro cut short by one field
$1 == "toggles" && $2 == "u_latency_buffer/u_lb_sram2/u_macro" && $3 == "A_DIN" { NF -= 1 }
{ print }
