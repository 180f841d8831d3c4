# fails with: fcmd_accept hold rise is
# both tables of the hold arc of fcmd_accept move by 0.030 ns, one and a half times the tolerance
# of the views check, and every other arc stays as written.
/^ *pin\("/ {
  port = ($0 ~ /pin\("fcmd_accept"\)/)
  arc = 0
}

/^ *timing\(\)/ {
  arc = 0
}

port && /timing_type : hold_rising;/ {
  arc = 1
}

arc && match($0, /"[-0-9.,]+"/) {
  count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
  shifted = sprintf("%.5f", values[1] + 0.030)
  for (i = 2; i <= count; i++) {
    shifted = shifted "," sprintf("%.5f", values[i] + 0.030)
  }
  $0 = substr($0, 1, RSTART) shifted substr($0, RSTART + RLENGTH - 1)
}

{
  print
}
