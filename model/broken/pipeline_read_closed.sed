# lookup 2 may merge into the line in the read stage
s/^         & !(read\.valid & read\.line = t);/         ;/
