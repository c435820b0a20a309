# Cut the first chain's scan input off its pad
s/( u_pad_scan_in0 pad ) //
