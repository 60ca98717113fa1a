# deliberate fault: PULL_LIMIT and C are compared in every cycle, not only at a period start
# run: strong_beat
s/if (period_start \&\& tracking \&\& held_count < 16/if (tracking \&\& held_count < 16/
