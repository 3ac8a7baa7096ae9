# Slice input budgets before hold repair

# Read the constraints again, so that the delays of the slice input budgets
# follow the wires and cells that setup repair left. They are worked out
# from the Liberty hold checks at the slice pins when the constraints are
# read.
read_sdc [setting SDC]
