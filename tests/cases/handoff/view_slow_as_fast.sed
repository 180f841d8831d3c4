# fails with: in flat timing and
s/^library \(([a-z_]+)_slow\)/library (\1_fast)/
s/^( *nom_temperature :) 125\.0;/\1 -40.0;/
s/^( *nom_voltage :) 1\.08;/\1 1.32;/
s/^( *voltage_map\("VDD",) 1\.08\);/\1 1.32);/
