# deliberate fault: a stop clears the write half alone, as the first plan did
s/^  if !pay_clear_n() then$/  if false then/
