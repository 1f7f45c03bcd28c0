# a line with an older line may be released
s/^    & !line\[l\]\.failed & translation\[l\]\.state != TR_FAULT & !line\[l\]\.has_older$/    \& !line[l].failed \& translation[l].state != TR_FAULT/
