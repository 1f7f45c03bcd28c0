# a fault or data error also holds the commits
s/^  & !commit_error_stop & !commit_entry\.busy$/  \& !stopped() \& !commit_entry.busy/
