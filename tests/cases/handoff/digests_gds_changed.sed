# fails with: differs from
# the last digit of the GDS digest in the committed list becomes a letter that no digest holds
s/^([0-9a-f]{63})[0-9a-f](  kiruna_drs(_long)?\.gds)$/\1g\2/
