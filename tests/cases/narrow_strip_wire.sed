# the first routed signal wire starts at x = 3000 um
0,/\(+ ROUTED Metal[0-9] ( \)[0-9]* /s//\13000000 /
