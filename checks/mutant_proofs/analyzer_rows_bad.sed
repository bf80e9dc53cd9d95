s/^module corby_analyzer #(/module corby_analyzer_mutant #(/
s/rr_count <= rr_count + 2'(add_row);/rr_count <= rr_count + 2'(1'b1);/
