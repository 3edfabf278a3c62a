# Bit 5 of the collocated fetch's held beat loads bit 6 of the read data
s/\.D(\\u_col_fetch\.r_data\[5\] )/.D(\\u_col_fetch.r_data[6] )/
