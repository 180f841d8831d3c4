# fails with: missing on one side
# the hand-off side loses its setup figure of rx_data[0] at the rising edge
/^rx_data\[0\] input setup_rise /d
