# release 2.0's scheduler has a scan_en port for its clock gates, held at 0 here as in the
# functional mode
/^  drs_link_scheduler u_scheduler \($/,/^  \);$/ s/^    \.rst_n\(core_reset_n\),$/&\n    .scan_en(1'b0),/
