# deliberate fault: the write strobe is under the domain's reset alone, as the first plan had it
/^procedure apply_crossing_reset/,/^end;/s/^    strobe := false;$/    -- strobe kept/
