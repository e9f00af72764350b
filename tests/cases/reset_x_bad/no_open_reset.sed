0,/val_open <= 1'b0;/{/val_open <= 1'b0;/d}
