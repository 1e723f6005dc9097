Trial 6: SRAM pins isolated in the routing ECO
==============================================

Trial 6 routed final 7's global-route database again (6 threads, while the
release build ran) with one step added to the ECO before its first repair:
each slew miss at an SRAM input gets a buffer beside the pin row that drives
the pin alone, and each capacitance miss at a driver gets a buffer beside the
driver for the farther half of its loads. After two rounds the flow's own
fill and report stages ran, and sign-off judged only the electrical and slack
groups (``signoff run --only electrical,slack``). It is not part of release
1.0, whose flow is that of final 7.

Cause
-----

Final 7 left two slew pins (``mom0/A_MEN`` and ``mom0/B_ADDR[0]``) and two
capacitance pins (``read_slot[1]`` and ``sb_lane.captured[16]``). Each net
runs round an SRAM strip, and ``repair_design`` judges it from a Steiner
estimate that crosses the strip, so it saw nothing to repair. The misses are
known by name only after extraction, so they are fixed by name in the ECO.

Result
------

::

   eco start: setup -0.261 ns, tns -0.36 ns, hold 0.009 ns, slew 2, capacitance 2
   eco: u_moment_bank.mom0.u_macro/A_MEN isolated
   eco: u_moment_bank.mom0.u_macro/B_ADDR[0] isolated
   eco: u_moment_bank.read_slot[1]$_DFF_PN0_/Q drives 3 of 4 loads through a buffer
   eco: u_moment_bank.sb_lane.captured[16]$_DFF_PN0_/Q drives 2 of 2 loads through a buffer
   eco routed_1: setup -0.063 ns, tns -0.26 ns, hold 0.013 ns, slew 0, capacitance 0
   eco routed_2: setup -0.009 ns, tns -0.01 ns, hold 0.013 ns, slew 0, capacitance 0

Sign-off on the result::

   pass slew/func/slow_1p08V_125C: 0 pins over; worst u_moment_bank.mom0.u_macro/A_ADDR[0] 0.576 ns (at most 0.5952)
   pass capacitance/func/slow_1p08V_125C: 0 pins over; worst u_back_end.u_stats.sum_a[18]$_DFF_PN0_/Q 297.5 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.009118 ns (at least 0), u_back_end.u_scorer.var_b[0]$_DFF_PN0_/Q to u_back_end.u_mult.b_q[22]$_DFF_PN0_/D; 1 of 10645 endpoints miss, by 0.009118 ns in all
   SIGNOFF FAIL dubbo_dca (not signed off): 0 passed; failed: slack, electrical

The electrical group failed only because the pending rows no longer covered
anything. Every slew and capacitance pin passes, with 19 ps and 2.5 fF to
spare on the worst. The setup miss of 9 ps is on the scorer-to-multiplier
path (finding C6), which the second round moved from -0.063 ns, so the ECO
now runs three rounds. The step and the third round were committed after
release 1.0, and no clean build has run them yet.
