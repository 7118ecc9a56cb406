# nb_data[0] and nb_data[1] trade places on the east edge
s/^east,nb_data\[0\],/east,nb_data[1],/
t
s/^east,nb_data\[1\],/east,nb_data[0],/
s/^    - nb_data\[0\] + NET nb_data\[0\] /    - nb_data[1] + NET nb_data[1] /
t
s/^    - nb_data\[1\] + NET nb_data\[1\] /    - nb_data[0] + NET nb_data[0] /
