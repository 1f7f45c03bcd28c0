# older line counted ready while it holds unissued bytes
s/^  return !line\[k\]\.pending & line\[k\]\.in_flight = 0/  return line[k].in_flight = 0/
