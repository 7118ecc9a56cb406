# north pin apb_addr[0] one Metal2 track east, in the pins of the DEF alone
/^    - apb_addr\[0\] + NET apb_addr\[0\] /,/ \(PLACED\|FIXED\) / s/ \(PLACED\|FIXED\) ( 2529120 2006820 ) / \1 ( 2529600 2006820 ) /
