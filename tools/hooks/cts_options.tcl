# The router's tree builder spends skew on setup unless a limit bounds it.
lappend cts_options -max_skew 25
