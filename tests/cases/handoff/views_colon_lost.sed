# fails with: unread tokens in
# the capacitance line of throttle loses its colon
/pin\("throttle"\)/,/^ *capacitance :/ s/^( *capacitance) :/\1/
