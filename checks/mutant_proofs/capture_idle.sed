s/^module corby_capture #(/module corby_capture_mutant #(/
s/assign cap_idle = !region_open && (buffer_count == 2'd0);/assign cap_idle = 1'b1 \&\& (buffer_count == 2'd0);/
