# Bad input for the clock-branch driver test: the first release 1.1 rule,
# which copied whatever master drove a long branch.
proc branch_driver_copyable {master} {
  return 1
}
