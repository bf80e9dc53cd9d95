read_rtlil miter.il
hierarchy -top miter
flatten
memory -nomap
memory_map
opt_clean
clk2fflogic
opt -full
techmap
opt -fast
simplemap
dffunmap
setundef -zero -init
setundef -zero
aigmap
opt_clean
stat
write_aiger -B -zinit -map miter.aim miter.aig
