# a line issues without waiting for its older line
s/^    line\[l\]\.valid & line\[l\]\.dirty & !line\[l\]\.in_flight & !line\[l\]\.has_older$/    line[l].valid \& line[l].dirty \& !line[l].in_flight/
