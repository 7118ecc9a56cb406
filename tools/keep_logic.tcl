# repairs of the narrow revision size and buffer the base's logic, and rebuild, swap and copy nothing
set_opt_config -keep_logic 1 -copy_registers off
