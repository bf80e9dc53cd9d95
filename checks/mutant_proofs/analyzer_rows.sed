s/^module corby_analyzer #(/module corby_analyzer_mutant #(/
s/if (add_row && (rr_count == 2'(k))) begin/if (1'b1 \&\& (rr_count == 2'(k))) begin/
