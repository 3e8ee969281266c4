lassign $argv top library output
read_liberty $library
read_rtl -top $top {*}[lrange $argv 3 end]
set_thread_count 4

# The checker reads word-level cells in the golden only, so the candidate is
# the RTL as generic gates, written before the first optimisation.
synthesize -dump blast=$output -stop_after blast
