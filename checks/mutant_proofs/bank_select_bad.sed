s/^module corby_bank_ctrl #(/module corby_bank_ctrl_mutant #(/
s/cap_select <= 4'b0001 << fill_ptr;/cap_select <= 4'b0010 << fill_ptr;/
s/^module corby_capture #(/module corby_capture_probed #(/
s/^  input  logic \[63:0\]           rf_q$/  input  logic [63:0]           rf_q,\n  output logic                  map_used,\n  output logic                  rf_used/
/^module corby_capture_probed/,/^endmodule/s/^endmodule/  assign map_used = m_valid \&\& m_use_map;\n  assign rf_used = m_valid \&\& m_use_rf;\n\nendmodule/
