s/^set clk_period 6\.0096$/set clk_period 5.5/
