# one clean flag for both mask rows
s/^    line\[l\]\.written_clean := false;/&\n    line[l].acked_clean := false;/
s/^    line\[l\]\.acked_clean := false;$/&\n    line[l].written_clean := false;/
