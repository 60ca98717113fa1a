# deliberate fault: STOP in the arming cycle does not block the arming
# run: strong_beat
s/^      allowed = pull_limit_before > 0 \&\& enable \&\& auto_handoff \&\& !stop_now;$/      allowed = pull_limit_before > 0 \&\& enable \&\& auto_handoff;/
