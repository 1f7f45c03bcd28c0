# issue may select the line that the first lookup stage has matched
s/^         & lookup_line() != l/         \& true/
