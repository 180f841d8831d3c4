# release 2.3's receive control exports its word phase
/^  logic                pair_enable;$/a\
  logic                word_phase_toggle;
