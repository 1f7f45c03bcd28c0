# a line with an older line may be released
s/^         & !line\[l\]\.has_older & !targeted(l);/         \& !targeted(l);/
