s/^module corby_rf_64x64 (/module corby_rf_64x64_mutant (/
s/\.ren_in   (ren),/.ren_in   (1'b1),/
s/^module corby_mem_collar #(/module corby_mem_collar_mutant #(/
s/corby_rf_64x64 u_rf (/corby_rf_64x64_mutant u_rf (/
