# Post-route ECO settings

# Margins of the repair, in ps
# The stage's timing reads the same extraction as sign-off. On the layout of the whole sign-off pass it was never
# more than 0.1 ps more optimistic than sign-off on setup at SS, nor 0.8 ps on hold at FF, over every endpoint
# within 40 ps and 15 ps of failing. The margins cover that difference and nothing more, because the specification's
# uncertainty and on-chip variation are already in the constraints.
ECO_SETUP_MARGIN = 2
ECO_HOLD_MARGIN = 2

# Endpoints within this many ps of failing are listed in the reports before and after
ECO_REPORT_WINDOW = 15

# Start cells are locked around legalization, so that only the repair's new cells move (1), or free (0)
# A functional ECO sets 1, so that every cell of its start keeps its place.
ECO_LOCK_CELLS = 0
