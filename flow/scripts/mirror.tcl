# MIRRORING
# optimize_mirroring orders the nets by a hash of their addresses and an
# unstable sort. Run in the clock tree session, after the tree builder and
# the repairs, it mirrored 14,609 cells of one placed partition in one run
# and 14,610 in another, and every later stage differed. On a freshly read
# database the order repeats, so it runs in a session of its own.
read_db $::env(INPUT)
optimize_mirroring
check_placement -verbose
write_db $::env(OUTPUT)
