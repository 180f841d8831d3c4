# fails with: nets with loads and no driver
s/\.X\(clknet_leaf_0_[A-Za-z0-9_]*\)/.X()/
