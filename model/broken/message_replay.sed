# resume does not reissue the line that got an error
s/^      line\[l\]\.dirty := any(unacked(l));/      line[l].dirty := false;/
