# the first horizontal power stripe runs on to x = 3000 um
0,/\(NEW Metal[0-9] [0-9]* + SHAPE STRIPE ( [0-9]* \([0-9]*\) ) ( \)[0-9]* \2 )/s//\13000000 \2 )/
