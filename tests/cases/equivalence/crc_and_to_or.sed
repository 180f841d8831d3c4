# the first and gate on a bit of the uplink crc turned into an or
0,/^( sg13g2_)and2_1( [^ ]+ \(\.A\(\\u_link_scheduler\/crc\[)/s//\1or2_1\2/
