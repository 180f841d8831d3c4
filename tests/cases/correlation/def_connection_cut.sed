# fails with: unread net
# the first net of the layout loses the closing parenthesis of its first connection
0,/^    - _00001_ \( ([^ ]+) ([^ ]+) \)/s//    - _00001_ ( \1 \2/
