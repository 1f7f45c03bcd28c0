# a translation fill is kept although it is older than the flush
s/^    if translation\[c\]\.epoch != flush_count | !wants_translation(c) then/    if !wants_translation(c) then/
