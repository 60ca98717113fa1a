# deliberate fault: lock counts as held from the 15th good lock dump in a row
# run: strong_beat
s/^      held = (held_count == 16);$/      held = (held_count >= 15);/
s/period_start \&\& tracking \&\& held_count < 16 \&\&/period_start \&\& tracking \&\& held_count < 15 \&\&/
