# SIMULATOR FOR THE UNIT BENCHES
# Two states, as the unit runs of the mutant review had. The control buffer
# starts unwritten, and in four states the first send reads an unknown
# header and the transmitter never finishes. The benches fill in {files},
# {top} and {folder} to build, and {folder} and {seed} to run.
UNIT_BUILD := poppy verilate --binary --timing -Wno-fatal --top-module {top} -f {files} --Mdir {folder} -o unit -j 4
UNIT_RUN := {folder}/unit +verilator+seed+{seed}
