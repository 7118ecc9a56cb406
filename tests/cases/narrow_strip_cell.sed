# the first placed cell moved to x = 3000 um
0,/^\(    - .* + PLACED ( \)[0-9]* /s//\13000000 /
