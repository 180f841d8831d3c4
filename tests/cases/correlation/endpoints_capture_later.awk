# fails with: more than 0.020 ns apart
# the setup rows of u_latency_buffer/capture[22] gain 0.030 ns of slack, one and a half times the
# tolerance, and every other row stays as written. no change exits with 1.
BEGIN {
  FS = OFS = "\t"
}

$1 == "slack" && $2 == "max" && $6 == "u_latency_buffer/capture[22]$_DFF_PP0_/D" {
  $5 = sprintf("%.6f", $5 + 0.030)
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
