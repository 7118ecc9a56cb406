# the results macro moved a long way east
/^    - u_results\.u_ram\.u_macro /s/FIXED ( \([0-9]*\) /FIXED ( 1\1 /
