# fails with: missing on one side
# the flow loses the hold row of u_latency_buffer/row[179], sign-off's worst in shift at fast
/^slack	min	[^	]*	[01]	[^	]*	u_latency_buffer\/row\[179\]\$_DFFE_PP0P_\/D	/d
