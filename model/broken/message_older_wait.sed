# newer line issues without waiting for the older line
s/^  return fully_acked(line\[l\]\.older);/  return true;/
