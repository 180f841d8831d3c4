# fails with: clock gates
# the GATE pin of the first clock gate is taken off its enable net and left open
0,/\( [^ ]+u_gate GATE \)/s/ \( [^ ]+u_gate GATE \)//
