# a path report cut short: it ends at the second path's data arrival time, the third line
# that names it, so the second path has no required time and no slack, and every later
# path is gone
/data arrival time/{
  x
  s/^/x/
  /^xxx$/{
    x
    q
  }
  x
}
