# No arming at a period start while 4 or more good lock dumps stand in a row
s/held_count < 16 && pull_count_before >= pull_limit_before/held_count < 4 \&\& pull_count_before >= pull_limit_before/
