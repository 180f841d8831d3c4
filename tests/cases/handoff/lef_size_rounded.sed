# fails with: the LEF size is
s/^( *SIZE [0-9.]+ BY [0-9]+\.[0-9]*)[0-9] ;/\1 ;/
