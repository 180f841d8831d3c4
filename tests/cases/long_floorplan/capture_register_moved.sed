# fails with: capture registers within 30 um below their macros
s/(u_latency_buffer\\\/capture\\\[5\\\]\$_DFF_PP0_ sg13g2_sdfrbpq_1 \+ FIXED \( [0-9]+) [0-9]+ /\1 1800000 /
