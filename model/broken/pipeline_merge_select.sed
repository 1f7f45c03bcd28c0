# issue may select the line that the second lookup stage merges into
/^         & !(merge_hits() & merge\.line = l)/d
