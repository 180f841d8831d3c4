# fails with: the session holds the libraries
$a read_liberty [lindex $::env(SLOW_LIB_FILES) 0]
