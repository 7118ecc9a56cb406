s/^  change_gain_0 /  change_gain_missing_0 /
