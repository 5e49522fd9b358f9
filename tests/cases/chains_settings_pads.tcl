# Scan pads swapped, chains in at port_pwr_en and out at port_oc_n
# Expect: FAIL chain pads
set scan_in_pad u_pad_port_pwr_en_
set scan_out_pad u_pad_port_oc_n_
