# deliberate fault: a held lock leaves the pull count as it is
# run: strong_beat
s/^      if (held || !tracking) pull_count = 0;$/      if (!tracking) pull_count = 0;/
