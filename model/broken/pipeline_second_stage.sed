# issue may select the line already in its second stage
/^         & !(issue\.valid & issue\.line = l)$/d
