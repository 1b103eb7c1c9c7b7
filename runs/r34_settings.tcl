# r34: the 120 MHz grade's constraints, with the tree builder's own tree
set layout_sdc constraints/wimble_chest_layout_120.sdc
set sdc_file constraints/wimble_chest_func_120.sdc
set threads 4
