# SIMULATOR FOR THE CHIP TESTBENCH
# Four states with the macros' timing blocks left out. Registers start at 0,
# because the RTL's immediate assertions would otherwise fail on the unknown
# register state in the clocks before the first reset, which the two-state
# sign-off simulation never has. The bench runs fill in {files} and {top}.
SIM_BENCH := poppy sim --seed 1 -nospecify --x-initial 0 --timescale 1ns/1ps --threads 4 --build-threads 4 -f {files} --top {top}
