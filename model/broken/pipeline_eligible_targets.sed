# the eligible vector keeps the lines that a beat still has to write
s/^                          & !line\[k\]\.has_older & !targeted(k);/                          \& !line[k].has_older;/
