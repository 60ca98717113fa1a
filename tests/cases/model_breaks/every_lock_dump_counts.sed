# deliberate fault: every lock dump counts towards a held lock, the release 1.5 rule
# run: stop_apb
s/^        lock_dump_good = (size < (1 << 12));$/        lock_dump_good = 1;/
