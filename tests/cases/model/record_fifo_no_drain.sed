# deliberate fault: the read half is cleared as soon as clk_smp is seen stopped
s/!(pay_sees_smp_stopped \& pay_drained)/!pay_sees_smp_stopped/
