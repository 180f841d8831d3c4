# fails with: insertion slow clk_rx
# every clk_rx sink of the estimate arrives 0.150 ns later, one and a half times the limit, and
# every other row stays as written. no change exits with 1.
BEGIN {
  FS = OFS = "\t"
}

$1 == "sink" && $2 == "clk_rx" {
  $4 = sprintf("%.6f", $4 + 0.150)
  changed = 1
}

{
  print
}

END {
  if (!changed) {
    exit 1
  }
}
