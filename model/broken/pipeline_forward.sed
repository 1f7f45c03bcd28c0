# no forward of the target in lookup 2
s/^      next_lookup2\.forward := lookup2\.beat\.valid & lookup2\.beat\.addr = lookup1\.addr;/      next_lookup2.forward := false;/
