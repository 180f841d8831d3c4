# fails with: pins on the west edge differ from
/^    - rx_data\[0\] /,/FIXED/ s/(FIXED \( [0-9]+ )[0-9]+/\1900000/
