# deliberate fault: the pull count is not cleared while tracking is idle
# run: strong_beat
s/^      if (held || !tracking) pull_count = 0;$/      if (held) pull_count = 0;/
