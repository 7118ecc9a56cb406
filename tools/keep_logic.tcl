# repairs size and buffer the synthesized logic, and rebuild, swap and copy nothing, so that the narrow
# revision, which starts from the base before repair, reaches the base's logic
set_opt_config -keep_logic 1 -copy_registers off
