#!/bin/bash
# Flow through global placement for CI
set -eo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-4}

# Synthesize, floorplan and place
echo "ci_flow: synthesis, floorplan and placement of ${GRADE:-release} with $threads threads"
make THREADS="$threads" place

# Check the placed design
# The flow's checks fail on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply; the floorplan check holds the placement to the plan.
echo "ci_flow: checks of the placed design"
make THREADS="$threads" flow-checks check-floorplan

# Prove the placed netlist equal to the RTL
echo "ci_flow: equivalence of the placed netlist with the RTL"
make THREADS="$threads" equivalence

# Judge constraints and taps
echo "ci_flow: early sign-off checks on the placed DEF"
make THREADS="$threads" early
echo "ci_flow: passed"
