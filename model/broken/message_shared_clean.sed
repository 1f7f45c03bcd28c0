# one clean flag for both rows, cleared by the allocating beat
s/^      written_row\[l\] := m;$/&\n      line[l].ack_clean := false;/
