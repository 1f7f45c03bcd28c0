# no forward of the allocation in the second lookup stage
/^  if merge_allocates() & merge\.addr = lookup\.addr then/,+2d
