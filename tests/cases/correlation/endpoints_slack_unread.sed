# fails with: is not a number
# one hold row of the flow carries no number where its slack stands
0,/^slack	min	hold	0	[0-9.]*	/s//slack	min	hold	0	INF	/
