/^out_val_tlast .* M4 /{
h
d
}
/^out_val_tvalid .* M4 /G
