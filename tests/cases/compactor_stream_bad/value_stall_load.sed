s/assign out_load = ~out_val_tvalid | out_val_tready;/assign out_load = 1'b1;/
