# SIMULATOR FOR THE OWN CHECKS
# Four states from an unknown start, with the cells' timing blocks left out.
# The checks fill in {files} and {top}.
SIM4 := poppy sim --seed 1 -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 -f {files} --top {top}
