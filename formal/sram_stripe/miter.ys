# Miter of the tile buffer wrapper against its mutant

# Cut the macro out of each version. Its input pins become outputs of the
# wrapper and rd_out a free input, which the miter shares between the copies.
read_liberty -lib fakeram_256x64.lib
read_slang --top mtgp_sram_256x64 original.sv
hierarchy -top mtgp_sram_256x64
proc
flatten
expose -evert mtgp_sram_256x64/t:fakeram_256x64
select -assert-none mtgp_sram_256x64/t:fakeram_256x64
select -assert-count 1 mtgp_sram_256x64/i:u_macro.rd_out
select -assert-count 5 mtgp_sram_256x64/o:u_macro.*
rename mtgp_sram_256x64 gold
design -stash gold

read_liberty -lib fakeram_256x64.lib
read_slang --top mtgp_sram_256x64 mutant.sv
hierarchy -top mtgp_sram_256x64
proc
flatten
expose -evert mtgp_sram_256x64/t:fakeram_256x64
select -assert-none mtgp_sram_256x64/t:fakeram_256x64
rename mtgp_sram_256x64 gate
design -stash gate

# compare every output and macro pin in every cycle
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter

# start both copies from zeros
memory_map
opt -fast
techmap
opt -fast
setundef -zero -undriven -init
opt_clean
stat
write_rtlil miter.il
