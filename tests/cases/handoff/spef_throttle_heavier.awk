# fails with: at or over the margin of [0-9.]* ns, the widest [0-9.]* ns at throttle
# the net of the throttle port gets 0.050 units more capacitance to ground at the port (56 fF in
# the slow corner's unit of 1.12 pF), in its total and in its own line, and every other net stays
# as written. no change exits with 1.
$1 ~ /^\*[0-9]+$/ && $2 == "throttle" && NF == 2 && mapped == "" {
  mapped = $1
}

/^\*D_NET / {
  inside = ($2 == mapped)
  capacitance = 0
  if (inside) {
    $3 = sprintf("%.7g", $3 + 0.050)
  }
}

inside && /^\*CAP/ {
  capacitance = 1
}

inside && /^\*(RES|END)/ {
  capacitance = 0
}

inside && capacitance && NF == 3 && $2 == "throttle" {
  $3 = sprintf("%.7g", $3 + 0.050)
  raised = 1
}

{
  print
}

END {
  if (!raised) {
    exit 1
  }
}
