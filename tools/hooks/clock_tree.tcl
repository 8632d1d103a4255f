# Before the clock tree is built: options of the layout tool's own tree builder

# The builder would spend skew on data paths unless a limit bounds it.
lappend cts_options -max_skew $cts_max_skew
