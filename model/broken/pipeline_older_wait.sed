# the eligible vector ignores the link to the older line
s/^                          & !line\[k\]\.has_older & !targeted(k);/                          \& !targeted(k);/
