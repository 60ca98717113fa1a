# Lock has held after 12 good lock dumps in a row
s/^\( *\)held_count++;$/\1held_count = (held_count >= 11) ? 16 : held_count + 1;/
