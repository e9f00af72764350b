s/assign emit = head_done & ~skid_full;/assign emit = head_done;/
