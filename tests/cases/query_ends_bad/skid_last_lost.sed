s/out_last_inverted <= ~(skid_full ? skid_last : last_head);/out_last_inverted <= ~last_head;/
