s/"24.39 ns (at least 0), /"24.39ns, /
