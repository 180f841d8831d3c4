# fails with: nets with loads have no parasitics
# the net of the input port rx_data[0] loses its whole block of parasitics, and every other net
# stays as written. no change exits with 1.
$1 ~ /^\*[0-9]+$/ && $2 == "rx_data[0]" && NF == 2 && mapped == "" {
  mapped = $1
}

/^\*D_NET / && $2 == mapped {
  dropped = 1
  inside = 1
}

inside {
  if (/^\*END/) {
    inside = 0
  }
  next
}

{
  print
}

END {
  if (!dropped) {
    exit 1
  }
}
