/spare_000_flop_0 (/,/);/s/\.SCE(spare_000_tielo_0_net)/.SCE(scan_en)/
