# deliberate fault: PULL_LIMIT is taken as it is in the arming cycle, not the cycle before
# run: strong_beat
s/pull_count_before >= pull_limit_before) return 1;/pull_count_before >= pull_limit) return 1;/
