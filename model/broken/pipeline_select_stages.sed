# selection may take the line in the data stage
/^         & !(data\.valid & data\.line = l)$/d
