# resume keeps the issued record, so nothing is replayed
s/^      line\[l\]\.issued := acked_mask(l);/      line[l].issued := line[l].issued;/
