s/ ( spare_000_flop_0 CLK )//
