# Limits far below what any tree of this size reaches, so the clock and crossing reports
# must refuse the real layout with them.
set clock_latency_max_clk 0.5
set clock_latency_max_divided 0.5
set clock_skew_max 0.001
set clock_crossing_max 0.001
