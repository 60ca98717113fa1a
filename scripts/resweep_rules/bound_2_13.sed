# A lock dump is good within +-2^13, the bound of the lock-loss rule
s/^\( *lock_dump_good = \)(size < (1 << 12));/\1(size < (1 << 13));/
