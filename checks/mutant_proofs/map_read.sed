s/^module corby_sram_256x64 (/module corby_sram_256x64_mutant (/
s/\.ce_in  (ce),/.ce_in  (1'b1),/
s/^module corby_mem_collar #(/module corby_mem_collar_mutant #(/
s/corby_sram_256x64 u_sram (/corby_sram_256x64_mutant u_sram (/
