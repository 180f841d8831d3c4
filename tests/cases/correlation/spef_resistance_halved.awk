# fails with: wires slow R
# every resistor of the estimate has half its value, and the capacitances stay as written
/^\*RES/ {
  inside = 1
  print
  next
}

/^\*END/ {
  inside = 0
}

inside && NF == 4 {
  $4 = sprintf("%g", $4 / 2)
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
