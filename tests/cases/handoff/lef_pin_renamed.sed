# fails with: pins of the DEF missing from the LEF
/^  PIN throttle$/,/^  END throttle$/ s/throttle$/throttle_n/
