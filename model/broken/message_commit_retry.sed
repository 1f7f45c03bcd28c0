# resume leaves a failed commit in error
s/^      commit_state\[t\] := C_WAIT;/      commit_state[t] := C_ERROR;/
