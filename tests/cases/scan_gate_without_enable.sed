# fails with: chain 3:
# the output gate of chain 3 loses its scan_en input, so scan_out[3] no longer follows the chain in shift
s/ \( scan_out_3_gate B \)//
