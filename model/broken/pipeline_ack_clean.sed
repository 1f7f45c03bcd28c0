# the acknowledgment write ignores the clean flag of a reused line
s/^      if line\[l\]\.ack_clean then$/      if false then/
