s/assign out_load = ~out_off_tvalid | out_off_tready;/assign out_load = 1'b1;/
