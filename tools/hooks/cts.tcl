# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and its leaves aim
# at the libraries' slew. Both bounds keep the registers near the mean arrival that the port
# budgets count from, and the clock pins under sign-off's slew limit at the typical corner.
lappend cts_arguments -max_skew $tree_skew -max_slew 0.2
