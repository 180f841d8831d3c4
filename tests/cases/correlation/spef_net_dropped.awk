# fails with: have no parasitics in one file
# the first net of the estimate with more than one connection loses its whole block
/^\*D_NET / && !dropped {
  block = $0 "\n"
  holding = 1
  connections = 0
  next
}

holding {
  block = block $0 "\n"
  if (/^\*[IP] /) {
    connections++
  }
  if (/^\*END/) {
    holding = 0
    if (connections > 1) {
      dropped = 1
    } else {
      printf "%s", block
    }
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
