# Below the slowest clock pin of release 3.0's tree (0.201 ns at slow)
set_max_transition -clock_path 0.15 [get_clocks ring_clk]
