# a line the check cannot read, at the top of the nets
/^NETS [0-9]* ;$/a\    garbled
