# A bad input for the flat timing script: 600 ps of setup uncertainty on core_clk
# leaves no register-to-register path in time, so the run must fail.
set_clock_uncertainty -setup 600 [get_clocks core_clk]
