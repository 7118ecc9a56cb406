/^ *assign scan_out\[0\] = .*;$/d
s/(scan_out\[0\])/(scan_out_cut)/
/^endmodule/i\
 wire scan_out_cut;\
 assign scan_out[0] = \\u_corr.g_lag[0].u_lag.drain[0] ;
