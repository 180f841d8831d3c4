# fails with: chain 5:
# the last flip-flop of chain 5 no longer reaches the output gate, which breaks the chain there
s/ \( scan_out_5_gate A \)//
