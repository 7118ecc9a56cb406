# apb_addr[0] and apb_addr[1] trade places on the north edge, in the pin order and the DEF
s/^north,apb_addr\[0\],/north,apb_addr[1],/
t
s/^north,apb_addr\[1\],/north,apb_addr[0],/
s/^    - apb_addr\[0\] + NET apb_addr\[0\] /    - apb_addr[1] + NET apb_addr[1] /
t
s/^    - apb_addr\[1\] + NET apb_addr\[1\] /    - apb_addr[0] + NET apb_addr[0] /
