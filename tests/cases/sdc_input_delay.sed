/-max .*{adc_valid}/s/^set_input_delay 2\.400000 /set_input_delay 4.000000 /
