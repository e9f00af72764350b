# laypnr weighs area against period in every repair. At its default of
# 1.2% of area for 1% of period the compactor's repairs stopped with
# RSZ-9933 while setup still missed and the core had room to spare.
set_opt_config -area_per_period 20
