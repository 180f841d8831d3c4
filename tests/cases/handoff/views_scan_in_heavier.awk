# fails with: pin capacitance
# the input capacitance of scan_in[0] grows by 0.005 pF
/pin\("scan_in\[0\]"\)/ { inside = 1 }
inside && /^ *capacitance :/ {
  match($0, /[0-9.]+/)
  value = substr($0, RSTART, RLENGTH) + 0.005
  $0 = substr($0, 1, RSTART - 1) value substr($0, RSTART + RLENGTH)
  inside = 0
}
{ print }
