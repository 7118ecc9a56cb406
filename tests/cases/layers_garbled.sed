# the Metal2 line of a layer digest loses its shape count
s/^\(10\/0 Metal2\.drawing\) [0-9]* /\1 /
