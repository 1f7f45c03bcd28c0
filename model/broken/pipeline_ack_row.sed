# every acknowledgment write replaces the whole row
s/^      if line\[l\]\.acked_clean then/      if true then/
