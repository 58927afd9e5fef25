# Revision B's period is 37 ps shorter, so setup is repaired to a margin that its ECO can spend.
set setup_margin 40

# Flat timing in the cluster reads hold up to 6 ps worse than the partition alone. At 10 ps, repair put
# a buffer on 2,300 register paths that already met, and the ingress strip overflowed.
set hold_margin 6
