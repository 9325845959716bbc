# Miter of the packetizer against its mutant

# read each version on its own
read_slang --top mtgp_packetizer mtgp_axis_skid.sv original.sv
hierarchy -top mtgp_packetizer
proc
flatten
rename mtgp_packetizer gold
design -stash gold

read_slang --top mtgp_packetizer mtgp_axis_skid.sv mutant.sv
hierarchy -top mtgp_packetizer
proc
flatten
rename mtgp_packetizer gate
design -stash gate

# compare every output in every cycle
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter

# Start both copies from zeros, and give undefined values (reads past the end of an array)
# the same constant in both, so that the two copies differ only by the mutation.
memory_map
opt -fast
techmap
opt -fast
setundef -zero -undriven -init
opt_clean
stat
write_rtlil miter.il
