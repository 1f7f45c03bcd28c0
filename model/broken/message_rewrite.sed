# a beat merges although it rewrites an issued byte
s/^         & forall b: byte_t do !(m\[b\] & line\[l\]\.issued\[b\]) end;/         \& true;/
