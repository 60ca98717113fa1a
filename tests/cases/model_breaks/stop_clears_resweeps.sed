# deliberate fault: STOP clears RESWEEPS as ACQ_START does
# run: strong_beat
s/^      if (start_now) begin$/      if (start_now || stop_now) begin/
