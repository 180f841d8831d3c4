# fails with: ns at throttle
# the first clock-to-output table of throttle arrives 0.15 ns later
/pin\("throttle"\)/ { inside = 1 }
inside && /cell_rise/ { table = 1 }
table && /values\(/ {
  match($0, /"[0-9.]+/)
  value = substr($0, RSTART + 1, RLENGTH - 1) + 0.15
  $0 = substr($0, 1, RSTART) value substr($0, RSTART + RLENGTH)
  table = 0
  inside = 0
}
{ print }
