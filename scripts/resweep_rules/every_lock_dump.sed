# Held rule of release 1.5: every lock dump counts, good or not
s/^\( *lock_dump_good = \)(size < (1 << 12));/\11;/
