# fails with: 8 chains of
# the first scan input in the nets is cut, which leaves that flip-flop and the rest of its chain
# out. it names no instance, so it holds for a new netlist as well.
0,/ SCD \)/ s/ \( [^ ]+ SCD \)//
