# a pin order with its header only
/^\(west\|east\|north\|south\),/d
