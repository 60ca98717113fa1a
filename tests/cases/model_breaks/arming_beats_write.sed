# deliberate fault: an automatic arming in the cycle of an ACQ_START write counts as automatic
# run: strong_beat
s/^      if (start_now) begin$/      if (start_now \&\& !auto_now) begin/
