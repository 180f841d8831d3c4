# fails with: arcs lost at fcmd_accept
# the setup arc of fcmd_accept is left out, and every other arc stays as written
/^ *pin\("/ {
  port = ($0 ~ /pin\("fcmd_accept"\)/)
}

port && /^ *timing\(\) *\{/ {
  group = $0 "\n"
  depth = 1
  while (depth > 0 && (getline line) > 0) {
    group = group line "\n"
    depth += gsub(/\{/, "{", line) - gsub(/\}/, "}", line)
  }
  if (group !~ /timing_type : setup_rising;/) {
    printf "%s", group
  }
  next
}

{
  print
}
