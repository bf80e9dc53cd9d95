s/^module corby_analyzer #(/module corby_analyzer_mutant #(/
s/assign clock_enable = rst || rec_start || (active \&\& (rec\[83\] || in_valid || cmp_valid));/assign clock_enable = rst || rec_start || (active \&\& (rec[83] || in_valid || 1'b0));/
