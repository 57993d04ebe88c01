# rfp top level, scan shift mode of the ECO revision

# Shift holds every port to the tester's 4 ns, so the moved install pins and
# the new row and result budgets change nothing here and the base mode is read whole.
source constraints/rfp_shift.sdc
