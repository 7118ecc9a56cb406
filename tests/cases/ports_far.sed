# fe_gain[0]'s register moved from the west edge to the middle of the die
/^    - u_window\.fe_gain\\\[0\\\]\$_DFFE_PP_ / s/ \(PLACED\|FIXED\) ( [0-9]* [0-9]* ) / \1 ( 1600320 1001700 ) /
