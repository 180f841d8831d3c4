# fails with: the hold rows of func fast are not timed on fast.spef
s/^func fast: parasitics extracted, fast\.spef$/func fast: parasitics estimated from placement/
