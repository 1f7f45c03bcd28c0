# selection leaves the line open, so a rewrite merges into it
/^    line\[l\]\.open := false;$/d
