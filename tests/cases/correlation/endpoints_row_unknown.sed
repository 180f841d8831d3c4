# fails with: unread line
# a line of a kind that the flow's table never holds
1i\
report	worst	0.656
