# dpde paths between clocks (ps)

# clk, reg_clk and tck are asynchronous to each other. Every path between
# them goes through a two-stage synchronizer or is data held stable and
# qualified by one, so each is only bounded by one core clock period, and
# its hold check is dropped. The TAP talks to the core alone, so reg_clk and
# tck share no path.
set crossing_bound $clk_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# In scan shift clk and reg_clk come from one tester clock in phase, and the
# lockup latches carry the chains between them, so those paths keep their
# full setup and hold checks there. With scan_en free in shift, the
# functional paths between the two clocks are timed in phase too. The flow
# keeps their hold checks, whose worst case at its own clocks is the same
# edge alignment, so that repair meets them for shift.
if {$dpde_mode ne "shift"} {
  # register port to core and back, through the request/acknowledge
  # synchronizers and the data they qualify
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
}
if {$dpde_mode ni {shift flow}} {
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}
