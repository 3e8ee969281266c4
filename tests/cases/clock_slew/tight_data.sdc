# Below the slowest data pin of release 3.0's layout (1.774 ns at slow)
set_max_transition 1.5 [current_design]
