# deliberate fault: the 16-cycle limit ends the access without closing the crossing
/^rule "limit"/,/^end;/s/^    apb_hold := true;$/    -- crossing left open/
