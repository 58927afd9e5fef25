s/^  assign fabric_reset_starts = !fabric_rst_n && fabric_rst_before_n;$/  assign fabric_reset_starts = !fabric_rst_n;/
