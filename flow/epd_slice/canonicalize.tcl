# Register arrays as flops

# Map every register array to one flop per element before synthesis runs its
# memory passes. Those passes merge neighbouring elements into wider words and
# name the flops after the merged word (key_jobs[1][0] then holds element 2),
# so the sign-off comparison with the RTL pairs the wrong registers.
yosys proc
yosys opt_clean
yosys memory_collect
yosys memory_map
yosys opt_clean
